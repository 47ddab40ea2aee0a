#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import layout
from pin_table import (PinTableError, compare_pin_list, compare_pins, off_track_pins, planned_pins, read_pin_groups,
                       read_pin_list, read_tracks)

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section = words[0].lower()
        elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                read_statement(design, section, statement)
                statement = ""
    return design


def read_statement(design, section, statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    if section == "components":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "place": (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None,
        }
    elif section == "pins":
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "place": (float(place.group(2)), float(place.group(3))) if place else None,
            "layers": layers,
        }
    elif section == "nets":
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]


# ============================================================================
# Checks
# ============================================================================

def check_outline(design, settings, sizes, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    margin = float(settings["core_margin"])
    core_width = x1 - x0 - 2 * margin
    core_height = y1 - y0 - 2 * margin

    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    aspect = max(core_width, core_height) / min(core_width, core_height)

    target = float(settings["core_utilization"])
    print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%, aspect {aspect:.3f}")
    if abs(utilization - target) > 2.0:
        failures.append(f"utilization {utilization:.1f}% is not within 2 points of {target:.0f}%")
    if aspect > float(settings["max_aspect"]):
        failures.append(f"aspect {aspect:.3f} is over {settings['max_aspect']}")
    if core_height < core_width:
        failures.append("the long sides are not west and east")


def check_pins(design, settings, failures):
    dbu = design["dbu"]
    north = design["die"][3]
    top_layer = int(settings["max_routing_layer"].lstrip("M"))
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = set(pin["layers"])
            if layers != {settings["supply_pin_layer"]}:
                failures.append(f"supply pin {name} is on {sorted(layers)}")
            continue
        if pin["place"] is None or abs(pin["place"][1] - north) > 0.5 * dbu:
            failures.append(f"pin {name} is not on the north edge")
        for layer in pin["layers"]:
            if int(layer.lstrip("M")) > top_layer:
                failures.append(f"pin {name} is on {layer}")


def check_pin_places(def_file, lef_dir, floorplan, pin_list, failures):
    design = layout.read_def(def_file)
    tech_lefs = sorted(str(lef) for lef in Path(lef_dir).glob("*tech*.lef"))
    if not tech_lefs:
        failures.append(f"no technology LEF in {lef_dir}")
        return
    _, widths, _ = layout.read_lef(tech_lefs)
    actual = {name: layout.pin_shapes(pin) for name, pin in design.pins.items()
              if pin["use"] not in ("POWER", "GROUND")}
    try:
        pitch, depth, groups = read_pin_groups(floorplan)
        planned = planned_pins(groups, pitch, depth, widths, actual, design.die)
        reference = read_pin_list(pin_list)
        tracks = read_tracks(def_file)
    except PinTableError as error:
        failures.append(str(error))
        return
    misplaced = compare_pins(planned, actual)
    moved = compare_pin_list(reference, actual)
    off_track = off_track_pins(actual, tracks)
    failures.extend(misplaced + moved + off_track)
    print(f"pin places: {len(planned) - len(misplaced)} of {len(planned)} pins at the places of the pin table, "
          f"{len(reference) - len(moved)} of {len(reference)} at their reference places, {len(off_track)} off track")


def check_macros(design, sizes, failures):
    dbu = design["dbu"]
    x0, _, x1, _ = [value / dbu for value in design["die"]]
    centre = (x0 + x1) / 2
    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith(("fakeram", "fakeregfile"))}
    counts = {}
    middle = []
    for name, macro in sorted(macros.items()):
        x, y, orient = macro["place"]
        width, height = sizes[macro["master"]]
        left = x / dbu
        right = left + width
        if left - x0 < 2.0:
            column, facing = "west", "MY"
        elif x1 - right < 2.0:
            column, facing = "east", "R0"
        elif right <= centre + 0.1:
            column, facing = "middle", "R0"
        else:
            column, facing = "middle", "MY"
        if DEF_ORIENT.get(orient) != facing:
            failures.append(f"{name} in the {column} column is {DEF_ORIENT.get(orient, orient)}, not {facing}")
        counts[(column, macro["master"])] = counts.get((column, macro["master"]), 0) + 1
        if column == "middle":
            middle.append((y / dbu + height, macro["master"]))

    planned = {("west", "fakeram_256x128"): 2, ("east", "fakeram_256x128"): 2,
               ("middle", "fakeram_256x128"): 1, ("middle", "fakeram_256x64"): 3,
               ("middle", "fakeregfile_64x64"): 1}
    if counts != planned:
        failures.append(f"SRAM columns hold {counts}")
    if middle and max(middle)[1] != "fakeregfile_64x64":
        failures.append("the 64x64 is not the middle column's northmost SRAM")


def check_layers(settings, failures):
    low = int(settings["min_routing_layer"].lstrip("M"))
    high = int(settings["max_routing_layer"].lstrip("M"))
    if low < 1 or high > 6:
        failures.append(f"routing layers M{low}-M{high} leave M1-M6")
    for key in ("supply_pin_layer",):
        if int(settings[key].lstrip("M")) > 6:
            failures.append(f"{key} {settings[key]} is above M6")


def check_chains(design, settings, failures):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain_flops = {name for name, component in components.items() if component["master"].startswith("DFF")}
    for name in plain_flops:
        if "sync_stage1" not in name:
            failures.append(f"{name} is not a scan flop")
    for name in scan_flops:
        if "sync_stage1" in name:
            failures.append(f"{name} is a synchronizer's first stage in a chain")

    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN":
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    # The next link of a chain: the scan input or the port that a net reaches
    # through buffers and inverters alone.
    def next_link(net, port):
        found = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", port) in design["nets"][net]:
                found.append(("PIN", port))
            for instance, pin in loads.get(net, []):
                master = components[instance]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((instance, "QN"))
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    output = net_of.get((instance, "Y"))
                    if output:
                        todo.append(output)
        return found

    chains = int(settings["core_chains"]) + int(settings["ring_chains"])
    stitched = set()
    for index in range(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while net is not None:
            links = next_link(net, f"scan_out[{index}]")
            if len(links) != 1:
                net = None
            elif links[0][0] == "PIN":
                break
            else:
                stitched.add(links[0][0])
                length += 1
                net = net_of.get(links[0])
        if net is None:
            failures.append(f"chain {index} does not reach scan_out[{index}] in one line")
        print(f"chain {index}: {length} flops")
    missing = scan_flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed slice to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed slice DEF")
    parser.add_argument("--settings", default=Path(__file__).parent / "slice" / "settings.tcl")
    parser.add_argument("--floorplan", default=Path(__file__).parent / "slice" / "floorplan.tcl",
                        help="floorplan script whose pin table places the pins")
    parser.add_argument("--pin-list", default=Path(__file__).resolve().parents[1] / "checks" / "pins" / "acq_slice.tsv",
                        help="reference place of every pin")
    parser.add_argument("--lef-dir", default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "lef")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)

    failures = []
    check_outline(design, settings, sizes, failures)
    check_pins(design, settings, failures)
    check_pin_places(arguments.def_file, arguments.lef_dir, arguments.floorplan, arguments.pin_list, failures)
    check_macros(design, sizes, failures)
    check_layers(settings, failures)
    check_chains(design, settings, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
