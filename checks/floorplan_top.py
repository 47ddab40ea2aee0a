#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_top.py   placed or routed top against its floorplan targets
# -----------------------------------------------------------------------------
"""Holds the top's DEF to the floorplan targets: outline, front-end macro and
its keep-out, the analog supply, slice rows and channels, pin sides and
routing layers.  Wires are judged where the DEF has them; a placed DEF is
judged by the blockages and abstracts that will bound its routing."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from layout import (DEF_NAMES, clip, inside, layer_number, net_shapes, overlap, pin_shapes, placed_box,
                    placed_shapes, read_def, read_lef)
from pin_table import (PinTableError, compare_pin_list, compare_pins, off_track_pins, planned_pins, read_pin_groups,
                       read_pin_list, read_tracks)

TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.15
MACRO_INSET_UM = 10.0
KEEPOUT_UM = 10.0
CHANNEL_UM = 12.0
TOP_SIGNAL_LAYER = 7
CROSSING_LAYER = "M7"
ANALOG_NETS = ("AVDD", "AVSS")
ANALOG_BUMPS = 4
CORRIDOR_CLEARANCE_UM = 0.1
PIN_REACH_UM = 0.2
FRONTEND = "rf_frontend"
SLICE = "acq_slice"
TOP_ROW = {"orient": "FS", "order": (0, 1, 2)}
BOTTOM_ROW = {"orient": "N", "order": (5, 4, 3)}
EAST_PINS = ("trk_*", "link_clk")
NORTH_PINS = ("ring_*", "tmark", "mark_clk", "core_rst_n", "test_mode", "scan_*")


# -----------------------------------------------------------------------------
# Geometry and names
# -----------------------------------------------------------------------------

def instances_of(design, master):
    return sorted(name for name, component in design.components.items() if component["master"] == master)


def uncovered(area, covers):
    """Parts of a rectangle that no cover reaches, as grid cells."""
    xs = sorted({area[0], area[2], *(value for box in covers for value in (box[0], box[2])
                                     if area[0] < value < area[2])})
    ys = sorted({area[1], area[3], *(value for box in covers for value in (box[1], box[3])
                                     if area[1] < value < area[3])})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in covers):
                cells.append((x0, y0, x1, y1))
    return cells


def frontend_signal_pins(design, masters, name):
    shapes = [shape for pin, shapes_of_pin in masters[FRONTEND].pins.items()
              if masters[FRONTEND].uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK") for shape in shapes_of_pin]
    return placed_shapes(design, masters, name, shapes)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


# -----------------------------------------------------------------------------
# Outline and front-end macro
# -----------------------------------------------------------------------------

def check_outline(design, failures):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    error = abs(aspect / TARGET_ASPECT - 1)
    print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} ({100 * error:.1f}% from {TARGET_ASPECT})")
    if error > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.3f} is not within {100 * ASPECT_TOLERANCE:.0f}% of {TARGET_ASPECT}")


def check_frontend(design, masters, failures):
    frontends = instances_of(design, FRONTEND)
    if len(frontends) != 1:
        failures.append(f"found {len(frontends)} front-end macros")
        return None
    name = frontends[0]
    box = placed_box(design, masters, name)
    orient = design.components[name]["place"][2]
    inset = (box[0] - design.die[0], box[1] - design.die[1])
    keepout = (box[0] - KEEPOUT_UM, box[1] - KEEPOUT_UM, box[2] + KEEPOUT_UM, box[3] + KEEPOUT_UM)
    print(f"{name} {DEF_NAMES[orient]} at {inset[0]:.3f}, {inset[1]:.3f} um from the southwest corner,"
          f" keep-out {keepout[0]:.1f} {keepout[1]:.1f} {keepout[2]:.1f} {keepout[3]:.1f}")
    if any(abs(value - MACRO_INSET_UM) > 1e-3 for value in inset):
        failures.append(f"{name} is not {MACRO_INSET_UM:.0f} um inside the southwest corner")
    if not inside(keepout, design.die):
        failures.append(f"the keep-out of {name} leaves the die")

    # The macro's signal pins must still face east, towards the logic.
    for layer, pin in frontend_signal_pins(design, masters, name):
        if abs(pin[2] - box[2]) > 1e-3:
            failures.append(f"{name} in {DEF_NAMES[orient]} has a signal pin off its east edge")
            break
    return name, box, keepout


# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

def check_keepout(design, masters, widths, frontend, signal_layers, failures):
    name, box, keepout = frontend

    # cells
    cells = [other for other in design.components
             if other != name and overlap(placed_box(design, masters, other), keepout) > 0]
    print(f"keep-out: {len(cells)} cells")
    if cells:
        failures.append(f"{len(cells)} cells stand in the keep-out, such as {cells[0]}")

    # core supply
    core_nets = [net for net, data in design.special.items()
                 if data["use"] in ("POWER", "GROUND") and net not in ANALOG_NETS]
    supply = 0
    for net in core_nets:
        for layer, shape in net_shapes(design.special[net], widths, design.vias):
            supply += overlap(shape, keepout) > 0
        for layer, shape in pin_shapes(design.pins.get(net, {"ports": []})):
            supply += overlap(shape, keepout) > 0
    print(f"keep-out: {supply} shapes of {', '.join(core_nets)}")
    if supply:
        failures.append(f"{supply} core supply straps, vias or bumps enter the keep-out")
    if not core_nets:
        failures.append("the DEF has no core supply grid")

    # signal wires
    own_nets = {net for net, data in design.nets.items()
                if any(instance == name for instance, _ in data["connections"])}
    routed = 0
    intruders = []
    west_crossings = []
    for net, data in design.nets.items():
        for layer, shape in net_shapes(data, widths, design.vias):
            routed += 1
            if overlap(shape, keepout) == 0:
                continue
            if net not in own_nets:
                intruders.append(net)
            elif shape[0] < box[2] - 1e-3 and overlap(shape, box) == 0:
                west_crossings.append(net)
    print(f"keep-out: {len(set(intruders))} foreign nets among {routed} signal shapes,"
          f" {len(own_nets)} nets of {name}")
    if intruders:
        failures.append(f"{len(set(intruders))} top nets are routed in the keep-out, such as {intruders[0]}")
    if west_crossings:
        failures.append(f"{len(set(west_crossings))} nets of {name} enter the keep-out other than from the east")

    # routing bounds: blockages close the ring around the macro on every
    # signal layer but for a corridor at each macro pin, and the macro's
    # own abstract closes its area
    pins = frontend_signal_pins(design, masters, name)
    open_area = 0.0
    for layer in signal_layers:
        covers = [shape for shape_layer, shape in design.blockages if shape_layer == layer] + [box]
        for cell in uncovered(keepout, covers):
            corridor = any(pin_layer == layer and cell[0] >= box[2] - 1e-3
                           and cell[1] >= pin[1] - CORRIDOR_CLEARANCE_UM and cell[3] <= pin[3] + CORRIDOR_CLEARANCE_UM
                           for pin_layer, pin in pins)
            if not corridor:
                open_area += (cell[2] - cell[0]) * (cell[3] - cell[1])
    print(f"keep-out: {open_area:.2f} um2 of the ring open to routing outside the macro pin corridors on"
          f" {signal_layers[0]}-{signal_layers[-1]}")
    if open_area > 0:
        failures.append(f"{open_area:.2f} um2 of the keep-out ring are open to top routing")


def check_analog(design, masters, frontend, failures):
    name = frontend[0]
    bumps = []
    for net in ANALOG_NETS:
        pin = design.pins.get(net)
        macro_pins = placed_shapes(design, masters, name, masters[FRONTEND].pins.get(net, []))
        shapes = pin_shapes(pin) if pin else []
        bumps.extend(shapes)
        for layer, shape in shapes:
            if not any(layer == pin_layer and inside(shape, pin_shape) for pin_layer, pin_shape in macro_pins):
                failures.append(f"{net} has a pin off the macro's own {net} bumps")
        special = design.special.get(net)
        if special is None:
            failures.append(f"{net} has no supply net")
            continue
        for instance, _ in special["connections"]:
            if instance not in ("PIN", "*", name):
                failures.append(f"{net} reaches {instance}")
        for layer, shape in net_shapes(special, {}, design.vias):
            if not any(layer == pin_layer and inside(shape, pin_shape) for pin_layer, pin_shape in shapes):
                failures.append(f"{net} is routed outside its bump pins on {layer}")
                break
    print(f"analog supply: {len(bumps)} bump pins of {' and '.join(ANALOG_NETS)}")
    if len(bumps) != ANALOG_BUMPS:
        failures.append(f"{' and '.join(ANALOG_NETS)} have {len(bumps)} bump pins, not {ANALOG_BUMPS}")


# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

def check_slices(design, masters, failures):
    names = instances_of(design, SLICE)
    slices = {}
    for name in names:
        match = re.search(r"(\d+)$", name)
        slices[int(match.group(1))] = name
    if sorted(slices) != list(range(6)):
        failures.append(f"the slices are {names}, not six numbered 0 to 5")
        return []
    boxes = {index: placed_box(design, masters, name) for index, name in slices.items()}

    for row, label in ((TOP_ROW, "north"), (BOTTOM_ROW, "south")):
        order = row["order"]
        for index in order:
            orient = design.components[slices[index]]["place"][2]
            if orient != row["orient"]:
                failures.append(f"{slices[index]} in the {label} row is {DEF_NAMES[orient]},"
                                f" not {DEF_NAMES[row['orient']]}")
        if len({round(boxes[index][1], 3) for index in order}) != 1:
            failures.append(f"the {label} row's slices do not share one row")
        if any(boxes[a][2] > boxes[b][0] + 1e-3 for a, b in zip(order, order[1:])):
            failures.append(f"the {label} row is not slices {', '.join(map(str, row['order']))} from west to east")
    north = [boxes[index] for index in TOP_ROW["order"]]
    south = [boxes[index] for index in BOTTOM_ROW["order"]]
    for upper, lower in zip(north, south):
        if abs(upper[0] - lower[0]) > 1e-3:
            failures.append("the slice columns do not line up between the rows")
            break

    spine = min(box[1] for box in north) - max(box[3] for box in south)
    channels = [b[0] - a[2] for a, b in zip(north, north[1:])] + [b[0] - a[2] for a, b in zip(south, south[1:])]
    print(f"slices: north row {' '.join(slices[i] for i in TOP_ROW['order'])} {DEF_NAMES[TOP_ROW['orient']]},"
          f" south row {' '.join(slices[i] for i in BOTTOM_ROW['order'])} {DEF_NAMES[BOTTOM_ROW['orient']]}"
          f" (west to east)")
    print(f"slices: spine {spine:.3f} um, channels {' '.join(f'{value:.3f}' for value in channels)} um")
    for label, value in [("spine", spine)] + [("channel", value) for value in channels]:
        if value <= 0 or value > CHANNEL_UM:
            failures.append(f"the {label} between slices is {value:.3f} um, not within 0 to {CHANNEL_UM:.0f} um")
    return [boxes[index] for index in sorted(boxes)]


# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

def check_pins(design, failures):
    x0, y0, x1, y1 = design.die
    sides = {"east": 0, "north": 0}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(pin)
        if any(fnmatch(name, pattern) for pattern in EAST_PINS):
            side, on_edge = "east", all(abs(shape[2] - x1) < 1e-3 for _, shape in shapes)
        elif any(fnmatch(name, pattern) for pattern in NORTH_PINS):
            side, on_edge = "north", all(abs(shape[3] - y1) < 1e-3 for _, shape in shapes)
        else:
            failures.append(f"pin {name} belongs to no pin group")
            continue
        if not shapes or not on_edge:
            failures.append(f"pin {name} is not on the {side} edge")
        for layer, _ in shapes:
            if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER:
                failures.append(f"pin {name} is on {layer}")
        sides[side] += 1
    print(f"pins: {sides['east']} on the east edge, {sides['north']} on the north edge")


def check_pin_places(def_file, design, widths, floorplan, pin_list, failures):
    actual = {name: pin_shapes(pin) for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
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


def check_routing(design, masters, widths, slice_boxes, settings, failures):
    top = layer_number(settings["max_routing_layer"][0])
    layers = settings["signal_layers"]
    print(f"settings: signal routing {settings['min_routing_layer'][0]}-{settings['max_routing_layer'][0]},"
          f" signal layers {' '.join(layers)}")
    if top > TOP_SIGNAL_LAYER or any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers):
        failures.append(f"the flow routes signals above M{TOP_SIGNAL_LAYER}")

    # wires
    high = []
    over_slice = []
    slices = instances_of(design, SLICE)
    # A wire or via that lands on a slice pin may reach a little past it.
    slice_pins = []
    for name in slices:
        shapes = [shape for pin in masters[SLICE].pins.values() for shape in pin]
        for layer, box in placed_shapes(design, masters, name, shapes):
            slice_pins.append((layer, (box[0] - PIN_REACH_UM, box[1] - PIN_REACH_UM,
                                       box[2] + PIN_REACH_UM, box[3] + PIN_REACH_UM)))
    wired = 0
    for net, data in design.nets.items():
        for layer, shape in net_shapes(data, widths, design.vias):
            wired += 1
            number = layer_number(layer)
            if number is None:
                continue
            if number > TOP_SIGNAL_LAYER:
                high.append(net)
            if layer == CROSSING_LAYER or not layer.startswith("M"):
                continue
            for box in slice_boxes:
                part = clip(shape, box)
                if overlap(shape, box) > 0 and not any(
                        pin_layer == layer and inside(part, pin) for pin_layer, pin in slice_pins):
                    over_slice.append(net)
    print(f"routing: {wired} signal shapes, {len(set(high))} nets above M{TOP_SIGNAL_LAYER},"
          f" {len(set(over_slice))} nets off {CROSSING_LAYER} over a slice")
    if high:
        failures.append(f"{len(set(high))} nets are routed above M{TOP_SIGNAL_LAYER}, such as {high[0]}")
    if over_slice:
        failures.append(f"{len(set(over_slice))} nets cross a slice off {CROSSING_LAYER}, such as {over_slice[0]}")

    # abstract: the slice must close every layer below the crossing layer
    if SLICE in masters:
        width, height = masters[SLICE].size
        closed = {layer for layer, box in masters[SLICE].obstructions if inside((0, 0, width, height), box)}
        needed = {f"M{number}" for number in range(1, layer_number(CROSSING_LAYER))}
        print(f"slice abstract: obstructs {' '.join(sorted(closed & needed))} over its whole outline")
        if needed - closed:
            failures.append(f"the slice abstract leaves {' '.join(sorted(needed - closed))} open over the slice")
        if CROSSING_LAYER in closed:
            failures.append(f"the slice abstract closes {CROSSING_LAYER}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro or slice LEF")
    parser.add_argument("--settings", default=Path(__file__).resolve().parents[1] / "flow" / "top" / "settings.tcl")
    parser.add_argument("--floorplan", default=Path(__file__).resolve().parents[1] / "flow" / "top" / "floorplan.tcl",
                        help="floorplan script whose pin table places the pins")
    parser.add_argument("--pin-list", default=Path(__file__).resolve().parent / "pins" / "lindyhop_acq.tsv",
                        help="reference place of every pin")
    arguments = parser.parse_args()

    masters, widths, vias = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    for name, shapes in vias.items():
        design.vias.setdefault(name, shapes)
    settings = read_settings(arguments.settings)
    signal_layers = [layer for layer in settings["signal_layers"] if layer_number(layer)]

    failures = []
    missing = {component["master"] for component in design.components.values()} - set(masters)
    if missing:
        failures.append(f"no LEF for {', '.join(sorted(missing)[:5])}")
    else:
        check_outline(design, failures)
        frontend = check_frontend(design, masters, failures)
        if frontend:
            check_keepout(design, masters, widths, frontend, signal_layers, failures)
            check_analog(design, masters, frontend, failures)
        slice_boxes = check_slices(design, masters, failures)
        check_pins(design, failures)
        check_pin_places(arguments.def_file, design, widths, arguments.floorplan, arguments.pin_list, failures)
        check_routing(design, masters, widths, slice_boxes, settings, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("top floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
