#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spares.py   spare cell groups of a routed level against their plan
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from layout import overlap, placed_box, read_def, read_lef

PREFIX = "spare_"
TIE_CELLS = {"TIELOx1": "L", "TIEHIx1": "H"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CELL_LIBRARY = "_ASAP7_75t_"
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUP_SPREAD_UM = 10.0
FRONTEND = "rf_frontend"

LEVELS = {
    "slice": {"reach_um": 30.0, "area_share_pct": 3.0, "cells": "all", "keepout_um": None, "merge_regions": ()},
    "top":   {"reach_um": 60.0, "area_share_pct": None, "cells": "registers", "keepout_um": 10.0,
              "merge_regions": ("spine_0", "spine_1", "spine_2", "link")},
}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def planned_mix(settings):
    """Kind and master of each cell of a group, tie cells first."""
    for key in ("spare_cells", "spare_vt"):
        if key not in settings:
            sys.exit(f"the settings hold no {key}")
    tag = VT_TAGS[settings["spare_vt"][0]]
    pairs = ["tielo", "TIELOx1", "tiehi", "TIEHIx1"] + settings["spare_cells"]
    return {kind: f"{cell}{CELL_LIBRARY}{tag}" for kind, cell in zip(pairs[::2], pairs[1::2])}


def read_plan(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["group", "site_x", "site_y", "instance", "master"]:
        sys.exit(f"{path}: unexpected header")
    groups = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: unread line")
        group, _, _, instance, master = fields
        groups.setdefault(group, {})[instance] = master
    if not groups:
        sys.exit(f"{path}: no spare group")
    return groups


def read_regions(path):
    text = Path(path).read_text()
    start = re.search(r"^REGIONS \d+ ;", text, re.M)
    regions = {}
    if start:
        body = text[start.end():text.index("\nEND REGIONS", start.end())]
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", body):
            numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
            boxes = regions.setdefault(match.group(1), [])
            for index in range(0, len(numbers) - 3, 4):
                boxes.append(tuple(number / 1000.0 for number in numbers[index:index + 4]))
    return regions


# -----------------------------------------------------------------------------
# Spares against the plan
# -----------------------------------------------------------------------------

def check_plan(plan, mix, failures):
    for group, members in sorted(plan.items()):
        expected = {f"{group}_{kind}": master for kind, master in mix.items()}
        if members != expected:
            failures.append(f"{group} is planned with {len(members)} cells that differ from the settings' mix")


def check_present(design, plan, failures):
    present = 0
    for group, members in sorted(plan.items()):
        for name, master in sorted(members.items()):
            component = design.components.get(name)
            if component is None:
                failures.append(f"{name} ({master}) was removed")
            elif component["master"] != master:
                failures.append(f"{name} was resized from {master} to {component['master']}")
            else:
                present += 1
    planned = {name for members in plan.values() for name in members}
    extra = sorted(name for name in design.components if name.startswith(PREFIX) and name not in planned)
    if extra:
        failures.append(f"{len(extra)} spare cells are not in the plan, such as {extra[0]}")
    return present


def pin_nets(design):
    nets = {}
    for net, data in design.nets.items():
        for instance, pin in data["connections"]:
            nets[(instance, pin)] = net
    return nets


def check_pins(design, masters, plan, failures):
    nets = pin_nets(design)
    tied = 0
    for group, members in sorted(plan.items()):
        for name in sorted(members):
            component = design.components.get(name)
            if component is None or component["master"] not in masters:
                continue
            master = masters[component["master"]]
            cell = component["master"].split(CELL_LIBRARY)[0]
            for pin, direction in sorted(master.directions.items()):
                if master.uses.get(pin, "SIGNAL") in ("POWER", "GROUND"):
                    continue
                net = nets.get((name, pin))
                others = [] if net is None else [(instance, other) for instance, other
                                                 in design.nets[net]["connections"] if (instance, other) != (name, pin)]
                if direction == "INPUT":
                    drivers = [instance for instance, other in others
                               if instance in design.components
                               and TIE_CELLS.get(design.components[instance]["master"].split(CELL_LIBRARY)[0]) == other]
                    if net is None or not others:
                        failures.append(f"{name} input {pin} floats")
                    elif not drivers:
                        source = ", ".join(f"{instance}/{other}" for instance, other in others[:2])
                        if cell.startswith("SDF"):
                            failures.append(f"spare flop {name} is on a scan chain or logic: {pin} on {net} ({source})")
                        else:
                            failures.append(f"{name} input {pin} is not tied: on {net} ({source})")
                    else:
                        tied += 1
                elif direction == "OUTPUT" and cell not in TIE_CELLS and others:
                    sink = ", ".join(f"{instance}/{other}" for instance, other in others[:2])
                    if cell.startswith("SDF"):
                        failures.append(f"spare flop {name} is on a scan chain or logic: {pin} drives {sink}")
                    else:
                        failures.append(f"{name} output {pin} is not open: drives {sink}")
    return tied


# -----------------------------------------------------------------------------
# Reach and area
# -----------------------------------------------------------------------------

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def group_centres(design, masters, plan, failures):
    centres = {}
    for group, members in sorted(plan.items()):
        points = [centre(placed_box(design, masters, name)) for name in members
                  if name in design.components and design.components[name]["place"]
                  and design.components[name]["master"] in masters]
        if not points:
            continue
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(abs(x - middle[0]) + abs(y - middle[1]) for x, y in points)
        if spread > GROUP_SPREAD_UM:
            failures.append(f"{group} is spread over {spread:.1f} um from its middle, more than {GROUP_SPREAD_UM:.0f}")
        centres[group] = middle
    return centres


def check_reach(design, masters, centres, level, failures):
    targets = LEVELS[level]
    judged = []
    for name, component in design.components.items():
        cell = component["master"]
        if name.startswith(PREFIX) or CELL_LIBRARY not in cell or PHYSICAL.match(cell) or not component["place"]:
            continue
        if targets["cells"] == "registers" and not REGISTER.match(cell):
            continue
        if cell not in masters:
            failures.append(f"no LEF for {cell}")
            return
        judged.append(name)
    kind = "registers" if targets["cells"] == "registers" else "standard cells"
    if not judged:
        failures.append(f"the DEF holds no {kind} to judge")
        return
    if not centres:
        failures.append("the DEF holds no spare group")
        return
    worst, worst_name, far = 0.0, None, []
    for name in judged:
        x, y = centre(placed_box(design, masters, name))
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in centres.values())
        if distance > worst:
            worst, worst_name = distance, name
        if distance > targets["reach_um"]:
            far.append(name)
    print(f"reach: {len(judged)} {kind}, farthest {worst:.1f} um from a group ({worst_name}),"
          f" limit {targets['reach_um']:.0f} um")
    if far:
        failures.append(f"{len(far)} {kind} lie more than {targets['reach_um']:.0f} um from a spare group,"
                        f" such as {far[0]}")


def area_of(design, masters, names):
    return sum(masters[design.components[name]["master"]].size[0] * masters[design.components[name]["master"]].size[1]
               for name in names)


def check_area(design, masters, level, failures):
    share_limit = LEVELS[level]["area_share_pct"]
    cells = [name for name, component in design.components.items()
             if CELL_LIBRARY in component["master"] and not PHYSICAL.match(component["master"])
             and component["master"] in masters]
    spares = [name for name in cells if name.startswith(PREFIX)]
    total = area_of(design, masters, cells)
    spare = area_of(design, masters, spares)
    share = 100 * spare / total if total else 0.0
    print(f"area: {len(spares)} spare cells of {spare:.2f} um2, {share:.2f}% of {total:.1f} um2 of standard cells")
    if share_limit is not None and share > share_limit:
        failures.append(f"the spares take {share:.2f}% of the cell area, more than {share_limit:.0f}%")


# -----------------------------------------------------------------------------
# Top: keep-out and spine
# -----------------------------------------------------------------------------

def check_keepout(design, masters, plan, level, failures):
    margin = LEVELS[level]["keepout_um"]
    if margin is None:
        return
    macros = [name for name, component in design.components.items() if component["master"] == FRONTEND]
    if len(macros) != 1:
        failures.append(f"found {len(macros)} front-end macros")
        return
    box = placed_box(design, masters, macros[0])
    keepout = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    inside = [name for members in plan.values() for name in members
              if name in design.components and overlap(placed_box(design, masters, name), keepout) > 0]
    print(f"keep-out: {len(inside)} spare cells in {' '.join(f'{value:.1f}' for value in keepout)}")
    if inside:
        failures.append(f"{len(inside)} spare cells stand in the keep-out, such as {inside[0]}")


def check_merge_regions(def_file, centres, level, failures):
    names = LEVELS[level]["merge_regions"]
    if not names:
        return
    regions = read_regions(def_file)
    for name in names:
        boxes = regions.get(name)
        if not boxes:
            failures.append(f"the DEF has no region {name}")
            continue
        held = [group for group, (x, y) in centres.items()
                if any(box[0] - GROUP_SPREAD_UM <= x <= box[2] + GROUP_SPREAD_UM
                       and box[1] - GROUP_SPREAD_UM <= y <= box[3] + GROUP_SPREAD_UM for box in boxes)]
        print(f"spine: region {name} holds {', '.join(held) if held else 'no group'}")
        if not held:
            failures.append(f"merge region {name} holds no spare group")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a level's spare groups to their plan and reach.")
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro or slice LEF")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--plan", required=True, help="spares.tsv of the level's spares stage")
    parser.add_argument("--settings", help="the level's settings.tcl")
    arguments = parser.parse_args()
    settings_file = arguments.settings or Path(__file__).resolve().parents[1] / "flow" / arguments.level / "settings.tcl"

    masters, _, _ = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    plan = read_plan(arguments.plan)
    mix = planned_mix(read_settings(settings_file))

    failures = []
    check_plan(plan, mix, failures)
    missing = {design.components[name]["master"] for members in plan.values() for name in members
               if name in design.components} - set(masters)
    if missing:
        failures.append(f"no LEF for {', '.join(sorted(missing)[:5])}")
    else:
        planned = sum(len(members) for members in plan.values())
        present = check_present(design, plan, failures)
        tied = check_pins(design, masters, plan, failures)
        print(f"spares: {len(plan)} groups of {len(mix)} cells, {present} of {planned} present as planned,"
              f" {tied} inputs tied")
        centres = group_centres(design, masters, plan, failures)
        check_reach(design, masters, centres, arguments.level, failures)
        check_area(design, masters, arguments.level, failures)
        check_keepout(design, masters, plan, arguments.level, failures)
        check_merge_regions(arguments.def_file, centres, arguments.level, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{arguments.level} spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
