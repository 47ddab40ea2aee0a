#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_total.py   static IR drop of the top and a slice together
# -----------------------------------------------------------------------------
"""Adds the top's worst drop where it feeds the slices to the slice's own
worst drop on each rail, and fails when the sum exceeds the limit."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SLICE_INSTANCE   = re.compile(r"u_slice\d+")
VOLTAGE_COLUMNS  = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
CURRENT_COLUMNS  = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
MARGIN_UM        = 2.0

# A copy whose pins can take less than a quarter of the slice's own current
# was given no power at the top; the quarter leaves room for a lighter
# workload there.
LEAST_LOAD_SHARE = 0.25


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def table(path, columns):
    """Line number and the fields of each row of a CSV, in the order of
    columns."""
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in columns if name not in header]
        if missing:
            raise CheckError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in columns]
        if index != list(range(len(columns))) or len(header) != len(columns):
            for fields in reader:
                if len(fields) != len(header):
                    raise CheckError(f"{path}:{reader.line_num}: {len(fields)} fields, {len(header)} expected")
                yield reader.line_num, [fields[i] for i in index]
            return
        for fields in reader:
            if len(fields) != len(header):
                raise CheckError(f"{path}:{reader.line_num}: {len(fields)} fields, {len(header)} expected")
            yield reader.line_num, fields


def nodes(path):
    """Instance, x, y and voltage of each row of a voltage CSV."""
    for line, fields in table(path, VOLTAGE_COLUMNS):
        try:
            x = float(fields[3])
            y = float(fields[4])
            volts = float(fields[5])
        except ValueError:
            raise CheckError(f"{path}:{line}: can't read '{','.join(fields)}'") from None
        if not math.isfinite(x + y + volts):
            raise CheckError(f"{path}:{line}: can't read '{','.join(fields)}'")
        yield fields[0], x, y, volts


def segments(path):
    """Both ends and the current of each row of a current CSV."""
    for line, fields in table(path, CURRENT_COLUMNS):
        try:
            x0 = float(fields[1])
            y0 = float(fields[2])
            x1 = float(fields[4])
            y1 = float(fields[5])
            current = float(fields[6])
        except ValueError:
            raise CheckError(f"{path}:{line}: can't read '{','.join(fields)}'") from None
        if not math.isfinite(x0 + y0 + x1 + y1 + current):
            raise CheckError(f"{path}:{line}: can't read '{','.join(fields)}'")
        yield fields[0], x0, y0, fields[3], x1, y1, current


def layer_rank(name):
    match = re.search(r"(\d+)$", name)
    if not match:
        raise CheckError(f"layer {name} has no number to order it by")
    return int(match.group(1))


# A hard macro, a slice copy at the top included, has one row per supply
# terminal, reported on M1 at the centre of that terminal's pin shapes.  Its
# current enters each pin shape at the node on the line through that centre
# (mid-length of each M6 strap of a slice), and the top's straps reach those
# shapes from M7 through vias.  While the block draws current, the row is the
# lowest voltage (for a ground, the highest) on the shapes that feed it.
def read_voltages(path):
    """Lowest and highest node, and the rows of the slice copies."""
    lowest = None
    highest = None
    copies = []
    for node in nodes(path):
        if lowest is None or node[3] < lowest[3]:
            lowest = node
        if highest is None or node[3] > highest[3]:
            highest = node
        if SLICE_INSTANCE.fullmatch(node[0]):
            copies.append(node)
    if lowest is None:
        raise CheckError(f"{path} has no rows")
    return lowest, highest, copies


def read_slice_grid(path):
    """The slice's pin layer (its grid's highest), the extent of the nodes on
    it, and the current through the vias below it, which is all the current
    the slice draws, since the pins are its ideal sources."""
    extents = {}
    via_current = {}
    for layer0, x0, y0, layer1, x1, y1, current in segments(path):
        for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
            box = extents.setdefault(layer, [x, x, y, y])
            box[0] = min(box[0], x)
            box[1] = max(box[1], x)
            box[2] = min(box[2], y)
            box[3] = max(box[3], y)
        if layer0 != layer1:
            via_current[layer0] = via_current.get(layer0, 0.0) + current
            via_current[layer1] = via_current.get(layer1, 0.0) + current
    if not extents:
        raise CheckError(f"{path} has no rows")
    pin_layer = max(extents, key=layer_rank)
    return pin_layer, extents[pin_layer], via_current.get(pin_layer, 0.0)


def inside(box, x, y):
    return box[0] <= x <= box[1] and box[2] <= y <= box[3]


def read_copy_current(path, pin_layer, footprints):
    """Most current that can reach each copy's pin shapes at the top: every
    via onto the pin layer inside the copy's footprint, and every wire on
    that layer that crosses its edge.  Currents are magnitudes, so this is a
    bound, not a measure."""
    totals = dict.fromkeys(footprints, 0.0)
    for layer0, x0, y0, layer1, x1, y1, current in segments(path):
        if pin_layer not in (layer0, layer1):
            continue
        for name, box in footprints.items():
            first = layer0 == pin_layer and inside(box, x0, y0)
            second = layer1 == pin_layer and inside(box, x1, y1)
            if layer0 != layer1 and (first or second):
                totals[name] += current
            elif layer0 == layer1 and first != second:
                totals[name] += current
    return totals


# -----------------------------------------------------------------------------
# One rail
# -----------------------------------------------------------------------------

def check_net(net, top_ir, slice_ir, supply):
    paths = {
        "top voltage":   top_ir / f"{net}.voltage.csv",
        "top current":   top_ir / f"{net}.current.csv",
        "slice voltage": slice_ir / f"{net}.voltage.csv",
        "slice current": slice_ir / f"{net}.current.csv",
    }
    for path in paths.values():
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    # Slice level
    pin_layer, extent, slice_load = read_slice_grid(paths["slice current"])
    if slice_load <= 0.0:
        raise CheckError(f"{paths['slice current']} shows no current through the vias below {pin_layer}")
    slice_low, slice_high, _ = read_voltages(paths["slice voltage"])

    # Top level
    top_low, top_high, copies = read_voltages(paths["top voltage"])
    if not copies:
        raise CheckError(f"{paths['top voltage']} has no row for a slice copy (u_slice*)")

    # Rail kind from the voltages themselves
    ground = top_high[3] < supply / 2
    if (slice_high[3] < supply / 2) != ground:
        raise CheckError(f"{net} is a ground at one level and a supply at the other")

    def drop(node):
        return node[3] if ground else supply - node[3]

    top_worst = top_high if ground else top_low
    slice_worst = slice_high if ground else slice_low
    feed = max(copies, key=drop)

    # Footprint of each copy around the centre of its pin shapes
    half_width = (extent[1] - extent[0]) / 2 + MARGIN_UM
    half_height = (extent[3] - extent[2]) / 2 + MARGIN_UM
    footprints = {node[0]: (node[1] - half_width, node[1] + half_width,
                            node[2] - half_height, node[2] + half_height) for node in copies}
    copy_load = read_copy_current(paths["top current"], pin_layer, footprints)
    least_copy = min(copy_load, key=copy_load.get)

    return {
        "net":        net,
        "feed":       (feed, drop(feed)),
        "slice":      (slice_worst, drop(slice_worst)),
        "top":        (top_worst, drop(top_worst)),
        "total":      drop(feed) + drop(slice_worst),
        "slice_load": slice_load,
        "copy_load":  (least_copy, copy_load[least_copy]),
    }


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def place(node):
    return f"{node[0]} ({node[1]:.3f}, {node[2]:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-out", type=Path, required=True, help="sign-off out folder of the top")
    parser.add_argument("--slice-out", type=Path, required=True, help="sign-off out folder of the slice")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the sum, in percent of the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets that feed the slices")
    arguments = parser.parse_args()

    failures = []
    results = []
    for folder in (arguments.top_out, arguments.slice_out):
        if not (folder / "ir").is_dir():
            failures.append(f"{folder / 'ir'} is missing")
    if not failures:
        for net in arguments.nets:
            try:
                results.append(check_net(net, arguments.top_out / "ir", arguments.slice_out / "ir",
                                         arguments.supply))
            except (CheckError, OSError, csv.Error) as error:
                failures.append(f"{net}: {error}")

    def percent(volts):
        return 100.0 * volts / arguments.supply

    if results:
        print(f"{'net':5s} {'part':14s} {'drop_mv':>8s} {'drop_pct':>9s}  worst at")
    for result in results:
        net = result["net"]
        rows = (("top at slice", result["feed"]), ("slice", result["slice"]))
        for part, (node, volts) in rows:
            print(f"{net:5s} {part:14s} {1e3 * volts:8.3f} {percent(volts):9.4f}  {place(node)}")
        print(f"{net:5s} {'total':14s} {1e3 * result['total']:8.3f} {percent(result['total']):9.4f}"
              f"  limit {arguments.limit_pct:.2f}")
        node, volts = result["top"]
        print(f"{net:5s} {'top anywhere':14s} {1e3 * volts:8.3f} {percent(volts):9.4f}  {place(node)}")
    if results:
        print()
        print(f"{'net':5s} {'slice_ma':>9s} {'copy_bound_ma':>14s}  copy")
    for result in results:
        name, current = result["copy_load"]
        print(f"{result['net']:5s} {1e3 * result['slice_load']:9.3f} {1e3 * current:14.3f}  {name}")

    for result in results:
        net = result["net"]
        if percent(result["total"]) > arguments.limit_pct:
            failures.append(f"{net}: top {percent(result['feed'][1]):.4f}% at {result['feed'][0][0]}"
                            f" plus slice {percent(result['slice'][1]):.4f}% is {percent(result['total']):.4f}%,"
                            f" over {arguments.limit_pct:g}%")

        # A top run that gave the slice copies no power shows almost no drop
        # at them, which would pass here for the wrong reason.
        name, current = result["copy_load"]
        if current < LEAST_LOAD_SHARE * result["slice_load"]:
            failures.append(f"{net}: at most {1e3 * current:.3f} mA reaches {name}'s pins in the top's analysis,"
                            f" against {1e3 * result['slice_load']:.3f} mA in the slice's own run,"
                            f" so the top's drop leaves out the slice's load")

    for failure in failures:
        print(f"FAIL {failure}")
    print("ir total: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
