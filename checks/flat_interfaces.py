#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_interfaces.py   interface summary from the flat timing run
# -----------------------------------------------------------------------------
"""Reads the interface reports of every mode and corner of the flat timing
run and writes one summary of the block's interfaces.  It fails on a report
that is missing, cut short or unreadable, on a missing section or row, on a
row that timed nothing where the mode uses it, and on a negative slack."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SLICES = tuple(f"u_slice{index}" for index in range(6))
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# Rows of each section, by mode.
ROWS = {
    "frontend": {mode: ("samples", "gain") for mode in MODES},
    "broadcast": {mode: SLICES for mode in MODES},
    "merge": {mode: SLICES for mode in MODES},
    "link": {mode: ("trk_out", "trk_ready", "tmark") for mode in MODES},
    "ring": {mode: ("ring_in",) + SLICES + ("ring_out",) for mode in MODES},
    "scan": {"shift": ("scan_in",) + tuple(f"{name}_in" for name in SLICES)
             + tuple(f"{name}_out" for name in SLICES) + ("scan_out",)},
    "slice_ports": {"func": ("core_in", "core_out", "chain_in", "chain_out", "ring_in", "ring_out"),
                    "shift": ("chain_in", "chain_out", "data_in", "data_out")},
}

# Fields after setup_ps, hold_ps and endpoints, as required and optional.
FIELDS = {
    "frontend": (("latest_ps", "earliest_ps", "clock_early_ps", "clock_late_ps"), ()),
    "broadcast": ((), ()),
    "merge": ((), ()),
    "ring": ((), ()),
    "scan": ((), ()),
    "slice_ports": (("budget_ps",), ()),
    "link": (("budget_ps", "sdc_setup_ps", "sdc_hold_ps"),
             ("valid_ps", "change_ps", "clock_early_ps", "clock_late_ps", "port_setup_ps", "port_hold_ps")),
}
SLACKS = ("setup_ps", "hold_ps", "sdc_setup_ps", "sdc_hold_ps")

# Checks that a mode leaves untimed: in shift the macro runs on a clock of
# its own, the link and time mark are idle and the ring ports keep no hold.
UNTIMED = {
    ("shift", "frontend", "samples"): ("setup_ps", "hold_ps"),
    ("shift", "frontend", "gain"): ("setup_ps", "hold_ps"),
    ("shift", "link", "trk_out"): ("setup_ps", "hold_ps", "sdc_hold_ps"),
    ("shift", "link", "trk_ready"): ("setup_ps", "hold_ps", "sdc_hold_ps"),
    ("shift", "link", "tmark"): ("setup_ps", "hold_ps", "sdc_hold_ps"),
    ("shift", "ring", "ring_in"): ("hold_ps",),
    ("shift", "ring", "ring_out"): ("hold_ps",),
}


# -----------------------------------------------------------------------------
# One report
# -----------------------------------------------------------------------------

def parse_row(section, words):
    pairs = words[2:]
    if len(pairs) % 2:
        raise ValueError("odd number of words")
    keys = pairs[0::2]
    required, optional = FIELDS[section]
    if tuple(keys[:3]) != ("setup_ps", "hold_ps", "endpoints") or tuple(keys[3:3 + len(required)]) != required:
        raise ValueError("fields out of order")
    extra = keys[3 + len(required):]
    if any(key not in optional for key in extra) or len(set(extra)) != len(extra):
        raise ValueError("unknown field")

    values = {}
    for key, text in zip(keys, pairs[1::2]):
        if key == "endpoints":
            if not text.isdigit():
                raise ValueError(f"endpoints {text!r}")
            values[key] = int(text)
        elif text == "none":
            values[key] = None
        elif NUMBER.match(text):
            values[key] = float(text)
        else:
            raise ValueError(f"{key} {text!r}")
    if (values["setup_ps"] is None) != (values["endpoints"] == 0):
        raise ValueError("setup slack and endpoints disagree")
    return values


def read_report(path, mode, corner):
    """Rows of one report as {(section, row): values}, and the faults."""
    name = f"{mode}/{corner}"
    failures = []
    rows = {}
    try:
        lines = path.read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        return rows, [f"{name}: missing report {path} ({error.__class__.__name__})"]
    if lines and lines[-1] == "":
        lines.pop()

    header = f"flat_interfaces mode {mode} corner {corner}"
    if not lines or lines[0] != header:
        failures.append(f"{name}: first line is not '{header}'")
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"{path.name}:{number}"
        if ended:
            failures.append(f"{name}: line after the end at {where}: {line!r}")
        elif words == ["end"]:
            ended = True
        elif len(words) >= 2 and words[0] in ROWS and words[1] in ROWS[words[0]].get(mode, ()):
            key = (words[0], words[1])
            if key in rows:
                failures.append(f"{name}: row {words[0]} {words[1]} twice, at {where}")
                continue
            try:
                rows[key] = parse_row(words[0], words)
            except ValueError as error:
                failures.append(f"{name}: cannot parse {where} ({error}): {line!r}")
        else:
            failures.append(f"{name}: cannot parse {where}: {line!r}")
    if not ended:
        failures.append(f"{name}: report has no end line, the run stopped early")

    for section, by_mode in ROWS.items():
        expected = by_mode.get(mode, ())
        if expected and not any(key[0] == section for key in rows):
            failures.append(f"{name}: section {section} missing")
            continue
        for row in expected:
            values = rows.get((section, row))
            if values is None:
                failures.append(f"{name}: row {section} {row} missing")
                continue
            untimed = UNTIMED.get((mode, section, row), ())
            for field in SLACKS:
                if field not in values:
                    continue
                slack = values[field]
                if slack is None and field not in untimed:
                    failures.append(f"{name}: {section} {row} timed no path for {field}")
                elif slack is not None and slack < 0:
                    failures.append(f"{name}: {section} {row} {field} {slack:.2f} ps")
    return rows, failures


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

TITLES = {
    "frontend": "Front-end macro pins",
    "broadcast": "Broadcast into the slices",
    "merge": "Merge onto the link",
    "link": "Link and time mark at the ports",
    "ring": "Register ring",
    "scan": "Scan hops between the levels",
    "slice_ports": "Slice port budgets",
}

INTRODUCTIONS = {
    "frontend": "The samples run from the macro pins into the capture registers and the gain "
                "word from its registers into the macro.  Arrivals are from the ideal edge at "
                "clk_out, and the clock figures are the interface branch's insertion at the "
                "capture registers (samples) and at the gain registers (gain).",
    "broadcast": "Each row holds the paths from the spine's column registers through one "
                 "slice's bc_* pins.",
    "merge": "Each row holds the paths through one slice's rpt_* pins, into the merge queue "
             "and back on rpt_ready.",
    "link": "The first slacks are those of the constraints, against the mean core clock "
            "arrival.  The others move the same budgets onto link_clk and mark_clk at the "
            "ports.  An output must be valid no later than the period less its budget and "
            "the 30 ps setup uncertainty after the forwarded edge, and change no earlier "
            "than the 10 ps hold uncertainty after it.  An input needs the port setup and "
            "hold shown, against the period less its budget and 0 ps.  In shift the ports "
            "are idle and keep only their bound.  The clock insertion is that of link_clk at "
            "the output ports.",
    "ring": "Rows run from the ring input ports into the top's node, from one node into "
            "the next slice, and from slice 5 to the output ports.",
    "scan": "Rows run from the scan inputs into the top's segment, into and out of each "
            "slice's chain pins, and to the scan outputs.",
    "slice_ports": "Each row holds every slice's pins of one port group and gives the "
                   "worst flat slack over the six slices beside the group's budget, the "
                   "share of the period that the slice's constraints give the outside.",
}

LABELS = {
    "setup_ps": "setup slack (ps)",
    "hold_ps": "hold slack (ps)",
    "endpoints": "endpoints",
    "latest_ps": "latest arrival (ps)",
    "earliest_ps": "earliest arrival (ps)",
    "clock_early_ps": "clock insertion, early (ps)",
    "clock_late_ps": "clock insertion, late (ps)",
    "budget_ps": "budget (ps)",
    "sdc_setup_ps": "setup slack, mean arrival (ps)",
    "sdc_hold_ps": "hold slack, mean arrival (ps)",
    "valid_ps": "valid after the edge (ps)",
    "change_ps": "changes after the edge (ps)",
    "port_setup_ps": "setup at the port (ps)",
    "port_hold_ps": "hold at the port (ps)",
}


def text(value):
    if value is None:
        return "untimed"
    return str(value) if isinstance(value, int) else f"{value:.2f}"


def table(header, lines):
    widths = [max(len(item) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def summary(results, folder):
    runs = list(results)
    columns = [f"{mode} {corner.upper()}" for mode, corner in runs]
    out = ["Lindyhop-ACQ flat interface timing", "=" * 34, "",
           f"The figures come from the flat timing run in {folder}, with both routed "
           "levels and their parasitics, at every mode and corner listed.", ""]
    for number, section in enumerate(ROWS, start=1):
        title = f"{number}. {TITLES[section]}"
        out += [title, "-" * len(title), "", INTRODUCTIONS[section], ""]
        lines = []
        for row in dict.fromkeys(row for rows in ROWS[section].values() for row in rows):
            fields = []
            for run in runs:
                fields += [key for key in results[run].get((section, row), {}) if key not in fields]
            for field in fields:
                values = [results[run].get((section, row)) for run in runs]
                lines.append([row, LABELS[field]] + [text(value[field]) if value and field in value else "-"
                                                     for value in values])
        out += table(["row", "figure"] + columns, lines) + [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the reports interfaces_MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--out", type=Path, help="summary to write, by default FOLDER/interfaces.rst")
    arguments = parser.parse_args()
    out = arguments.out or arguments.folder / "interfaces.rst"

    results = {}
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.folder / f"interfaces_{mode}_{corner}.rpt"
            results[(mode, corner)], found = read_report(path, mode, corner)
            failures.extend(found)

    # A summary is left only for a clean run.
    if failures:
        out.unlink(missing_ok=True)
    else:
        out.write_text(summary(results, arguments.folder.resolve()))
        print(f"wrote {out}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat interfaces: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
