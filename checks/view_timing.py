#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_timing.py   Liberty interface arcs against the routed block
# -----------------------------------------------------------------------------
"""Compares the setup, hold and clock-to-output arcs of a block's Liberty
view with the port timing that flow/interface_timing.tcl measured on the
routed block at the same corner, and writes the differences as a report.

Each comparison is given as VIEW.lib=TABLE.txt.  The check fails when an arc
lies further apart than the tolerance (in ps, or as a share of the block's
figure where that is larger), when the block times a port against a
clock input that the view names nowhere for that port, and when a file is
missing or unreadable.  Arcs against a clock that leaves the block at an
output port (a forwarded clock) are listed apart, since a Liberty view
cannot hold them.

The view's clock-to-output arcs carry no derate, and the level that reads
the view puts its late cell derate on them, so they are compared after
that derate (--derate).  Setup and hold arcs already hold the derates.

An output pin's capacitance in the view is the block's own wire from the
port buffer to the pin, and the tables count it in their load.  A timer
that reads the view adds it to the load outside, so each clock-to-output
arc is read at --load plus that capacitance."""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

KINDS = ("setup", "hold", "clock_to_output")
LIBERTY_KINDS = {"setup_rising": "setup", "hold_rising": "hold",
                 "rising_edge": "clock_to_output", "falling_edge": "clock_to_output"}
TABLE_KINDS = {"setup": "setup", "hold": "hold", "output_max": "clock_to_output"}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def groups(text, start):
    """Yields (head, body) of the groups directly inside text[start:]."""
    depth = 0
    head_start = start
    body_start = None
    position = start
    while position < len(text):
        character = text[position]
        if character == "{":
            if depth == 0:
                body_start = position + 1
                head = text[head_start:position].strip()
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                return
            if depth == 0:
                yield head, text[body_start:position]
                head_start = position + 1
        elif character == ";" and depth == 0:
            head_start = position + 1
        position += 1


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.sub(r"[\"\\\s]", "", text).split(",") if value]


def interpolate(indices, values, point):
    """Linear in each variable; outside the index the end segment is extended."""
    if not indices:
        return values[0]
    index = indices[0]
    stride = len(values) // len(index)
    rows = [values[row * stride:(row + 1) * stride] for row in range(len(index))]
    if len(index) == 1:
        return interpolate(indices[1:], rows[0], point[1:])
    upper = min(max(bisect_right(index, point[0]), 1), len(index) - 1)
    lower = upper - 1
    weight = (point[0] - index[lower]) / (index[upper] - index[lower])
    low = interpolate(indices[1:], rows[lower], point[1:])
    high = interpolate(indices[1:], rows[upper], point[1:])
    return low + weight * (high - low)


def read_liberty(path, load, derate):
    """{(pin, clock, kind, edge): ps} at zero transitions and the given
    load, to which each output adds its own capacitance."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        raise ValueError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    library = next(groups(text, 0), None)
    if library is None or not library[0].startswith("library"):
        raise ValueError(f"{path}: no library group")

    templates = {}
    cells = []
    for head, body in groups(library[1], 0):
        name = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", head)
        if not name:
            continue
        if name.group(1) == "lu_table_template":
            variables = [attribute(body, f"variable_{number}") for number in (1, 2, 3)]
            indices = [numbers(match) for match in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
            templates[name.group(2)] = list(zip(variables, indices))
        elif name.group(1) == "cell":
            cells.append(body)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")

    def value(head, body, pin_load):
        template = re.match(r"\w+\s*\(\s*(\w+)\s*\)", head).group(1)
        table = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
        if template == "scalar":
            return table[0] * scale
        axes = templates[template]
        point = [pin_load if variable == "total_output_net_capacitance" else 0.0 for variable, _ in axes]
        return interpolate([index for _, index in axes], table, point) * scale

    arcs = {}
    pins = []
    for head, body in groups(cells[0], 0):
        if head.startswith("pin"):
            pins.append((head, body))
        elif head.startswith("bus"):
            pins += [(inner_head, inner_body) for inner_head, inner_body in groups(body, 0)
                     if inner_head.startswith("pin")]
    for head, body in pins:
        pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", head).group(1)
        own = attribute(re.sub(r"\{.*\}", "", body, flags=re.S), "capacitance")
        pin_load = load + (float(own) if own else 0.0)
        for timing_head, timing in groups(body, 0):
            if not timing_head.startswith("timing"):
                continue
            timing_type = attribute(timing, "timing_type")
            if timing_type not in LIBERTY_KINDS:
                continue
            kind = LIBERTY_KINDS[timing_type]
            clock = attribute(timing, "related_pin")
            wanted = ("rise_constraint", "fall_constraint") if kind != "clock_to_output" else ("cell_rise", "cell_fall")
            figures = [value(table_head, table, pin_load) for table_head, table in groups(timing, 0)
                       if table_head.split("(")[0].strip() in wanted]
            if not figures:
                raise ValueError(f"{path}: {pin} {timing_type} has no table")
            if kind == "clock_to_output":
                figures = [figure * derate for figure in figures]
            key = (pin, clock, kind, EDGES.get(timing_type, "rise"))
            arcs[key] = max(figures + ([arcs[key]] if key in arcs else []))
    return arcs


# -----------------------------------------------------------------------------
# Measured port timing
# -----------------------------------------------------------------------------

def read_table(path):
    """{(pin, clock, kind, edge): ps} of the routed block."""
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: expected five fields")
        pin, clock, kind, edge, figure = words
        if kind == "output_min":
            continue
        if kind not in TABLE_KINDS or edge not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: unknown kind or edge")
        arcs[(pin, clock, TABLE_KINDS[kind], edge)] = float(figure)
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return arcs


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(view, block, clock_inputs, tolerance, tolerance_pct=0.0):
    """Report lines and the count of faults of one view."""
    lines = []
    faults = 0
    shared = sorted(set(view) & set(block))

    lines.append("Arcs timed in both, Liberty minus routed block, ps:")
    lines.append("")
    lines.append(f"  {'kind':<16} {'arcs':>5} {'mean':>8} {'least':>8} {'most':>8}  worst arc")
    for kind in KINDS:
        keys = [key for key in shared if key[2] == kind]
        if not keys:
            lines.append(f"  {kind:<16} {0:>5}")
            continue
        differences = [view[key] - block[key] for key in keys]
        worst = max(keys, key=lambda key: abs(view[key] - block[key]))
        lines.append(f"  {kind:<16} {len(keys):>5} {sum(differences) / len(keys):>8.2f} "
                     f"{min(differences):>8.2f} {max(differences):>8.2f}  "
                     f"{worst[0]} / {worst[1]} ({view[worst]:.2f} against {block[worst]:.2f})")
    lines.append("")

    for key in shared:
        limit = max(tolerance, tolerance_pct / 100.0 * abs(block[key]))
        if abs(view[key] - block[key]) > limit:
            faults += 1
            lines.append(f"FAIL {key[2]} {key[0]} / {key[1]} {key[3]}: Liberty {view[key]:.2f}, "
                         f"block {block[key]:.2f}, beyond {limit:.1f} ps")

    forwarded = sorted(key for key in set(block) - set(view) if key[1] not in clock_inputs)
    missing = sorted(key for key in set(block) - set(view) if key[1] in clock_inputs)
    extra = sorted(set(view) - set(block))
    for key in missing:
        faults += 1
        lines.append(f"FAIL {key[2]} {key[0]} / {key[1]} {key[3]}: timed in the block "
                     f"({block[key]:.2f}), missing from the view")
    for title, keys in (("Arcs against forwarded clocks, not in the view", forwarded),
                        ("Arcs in the view that the block times under an exception only", extra)):
        if keys:
            clocks = sorted({key[1] for key in keys})
            lines.append(f"{title}: {len(keys)} (clocks {', '.join(clocks)})")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("comparisons", nargs="+", metavar="VIEW.lib=TABLE.txt")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, as the SDC sets it")
    parser.add_argument("--derate", type=float, default=1.05, help="late cell derate of the reading level")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--tolerance-pct", type=float, default=0.0,
                        help="largest difference as a percentage of the block's figure, where larger")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    lines = []
    faults = 0
    for comparison in arguments.comparisons:
        if comparison.count("=") != 1:
            parser.error(f"{comparison}: expected VIEW.lib=TABLE.txt")
        view_path, table_path = comparison.split("=")
        lines.append(f"{Path(view_path).name} against {Path(table_path).name}")
        lines.append("")
        try:
            view = read_liberty(view_path, arguments.load, arguments.derate)
            block = read_table(table_path)
        except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
            faults += 1
            lines += [f"FAIL unreadable: {error}", ""]
            continue
        clock_inputs = {key[1] for key in view}
        view_lines, view_faults = compare(view, block, clock_inputs, arguments.tolerance,
                                          arguments.tolerance_pct)
        lines += view_lines + [""]
        faults += view_faults

    lines.append(f"view_timing: {faults} fault(s), tolerance {arguments.tolerance:.1f} ps "
                 f"or {arguments.tolerance_pct:.1f}%, "
                 f"load {arguments.load:.1f} fF, clock-to-output derate {arguments.derate:.2f}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
