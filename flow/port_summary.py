#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_summary.py   output port traces grouped by bus
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["port", "kind", "clock", "x_um", "y_um", "setup_ps", "worst_start", "worst_path",
           "cone_cells", "startpoints", "reset_sources", "far_sources", "reset_nets"]


class TraceError(Exception):
    pass


def split_list(field):
    return [] if field == "-" else [item.strip() for item in field.split(";")]


def short_cell(ref):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", ref)


def pattern(name):
    return re.sub(r"\d+", "*", name)


def common_name(names):
    """The names with each number that differs between them as a star."""
    pieces = [re.split(r"(\d+)", name) for name in names]
    if len({len(piece) for piece in pieces}) != 1:
        return " or ".join(sorted(set(names)))
    parts = []
    for column in zip(*pieces):
        parts.append(column[0] if len(set(column)) == 1 else "*")
    return "".join(parts)


def sources_by_name(rows, kind):
    """Reset or far sources of a group, each with its largest distance and
    smallest slack over the group's ports."""
    found = {}
    for row in rows:
        sources = joined(row) if kind == "reset" else row["far"]
        for position, (name, far, slack) in enumerate(sources):
            found.setdefault(position, []).append((name, far, slack))
    text = []
    for entries in found.values():
        name = common_name([entry[0] for entry in entries])
        far = max(entry[1] for entry in entries)
        timed = [float(entry[2]) for entry in entries if entry[2] != "-"]
        slack = f"{min(timed):.1f} ps" if timed else "untimed"
        text.append(f"{kind} {name} at {far:.0f} um ({slack})")
    return text


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TraceError(f"{path}: header is not the port trace's")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TraceError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("x_um", "y_um"):
            float(row[key])
        if row["setup_ps"] not in ("-", "unconstrained"):
            row["slack"] = float(row["setup_ps"])
        else:
            row["slack"] = None
        row["cells"] = []
        for item in split_list(row["worst_path"]):
            match = re.fullmatch(r"(.+)\((\S+)\)@([0-9.]+)", item)
            if not match:
                raise TraceError(f"{path}:{number}: cannot read path item '{item}'")
            row["cells"].append((match[1], short_cell(match[2]), float(match[3])))
        row["resets"] = [parse_source(path, number, item) for item in split_list(row["reset_sources"])]
        row["far"] = [parse_source(path, number, item) for item in split_list(row["far_sources"])]
        row["starts"] = split_list(row["startpoints"])
        rows.append(row)
    if not rows:
        raise TraceError(f"{path}: no port rows")
    return rows


def parse_source(path, number, item):
    match = re.fullmatch(r"(.+)@([0-9.]+)/(\S+)", item)
    if not match:
        raise TraceError(f"{path}:{number}: cannot read source '{item}'")
    return match[1], float(match[2]), match[3]


def read_signoff(path):
    """Worst setup slack of each output port in a sign-off timing table, ps."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max":
            port = fields[5]
            value = float(fields[4]) * 1000.0
            slacks[port] = min(value, slacks.get(port, value))
    if not slacks:
        raise TraceError(f"{path}: no setup slack rows")
    return slacks


def joined(row):
    """A reset that meets the data on a gate, or enters at a port, rather
    than launching the port from its own register."""
    own = len(row["starts"]) == 1
    return [source for source in row["resets"] if not own or "/" not in source[0] and "$" not in source[0]]


def signature(row):
    return (row["kind"], row["clock"], pattern(row["worst_start"]),
            tuple(sorted(pattern(name) for name, _, _ in row["resets"])),
            tuple(sorted(pattern(name) for name, _, _ in row["far"])))


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def group_rows(rows):
    groups = []
    for row in sorted(rows, key=lambda row: (bus_of(row["port"])[0], bus_of(row["port"])[1] or 0)):
        bus, bit = bus_of(row["port"])
        last = groups[-1] if groups else None
        if last and last["bus"] == bus and bit is not None and last["high"] == bit - 1 \
                and last["signature"] == signature(row):
            last["rows"].append(row)
            last["high"] = bit
        else:
            groups.append({"bus": bus, "low": bit, "high": bit, "signature": signature(row), "rows": [row]})
    return groups


def group_name(group):
    if group["low"] is None:
        return group["bus"]
    if group["low"] == group["high"]:
        return f"{group['bus']}[{group['low']}]"
    return f"{group['bus']}[{group['high']}:{group['low']}]"


def span(values, digits=1):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.05 else f"{low:.{digits}f} to {high:.{digits}f}"


def describe(group, signoff):
    rows = group["rows"]
    worst = min(rows, key=lambda row: row["slack"] if row["slack"] is not None else float("inf"))
    if worst["kind"] == "forwarded clock":
        launch = "forwarded clock"
    elif worst["kind"].startswith("constant"):
        launch = f"tied to {worst['kind'].split()[1]}"
    elif worst["kind"] == "untraced":
        launch = "no driver traced"
    else:
        launch = common_name([row["worst_start"] for row in rows])
    cells = ", ".join(f"{ref} {far:.0f}" for _, ref, far in worst["cells"]) or "-"
    sources = sources_by_name(rows, "reset") + sources_by_name(rows, "far")
    official = [signoff.get(row["port"]) for row in rows] if signoff is not None else []
    return {
        "ports": group_name(group),
        "launch": launch,
        "cells": cells,
        "sources": "; ".join(sources) or "-",
        "setup": span([row["slack"] for row in rows]),
        "signoff": span(official) if signoff is not None else "-",
        "flagged": bool(joined(worst) or worst["far"]),
    }


def summary_text(level, rows, signoff):
    groups = [describe(group, signoff) for group in group_rows(rows)]
    lines = [f"{level}: {len(rows)} output ports in {len(groups)} groups, "
             f"{sum(1 for group in groups if group['flagged'])} groups with a reset or far source", ""]
    header = ["Ports", "Launch", "Cells to the pin (um from it)", "Reset or far sources (slack)", "Setup ps", "Sign-off ps"]
    keys = ["ports", "launch", "cells", "sources", "setup", "signoff"]
    widths = [max(len(header[index]), *(len(group[key]) for group in groups)) for index, key in enumerate(keys)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for group in groups:
        lines.append("  ".join(group[key].ljust(width) for key, width in zip(keys, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Group the port trace tables by bus.")
    parser.add_argument("--table", action="append", required=True, metavar="LEVEL=TSV")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=TSV")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        signoff = {}
        for item in arguments.signoff:
            level, _, path = item.partition("=")
            signoff[level] = read_signoff(path)
        text = []
        for item in arguments.table:
            level, _, path = item.partition("=")
            if not path:
                raise TraceError(f"'{item}' is not LEVEL=TSV")
            text.append(summary_text(level, read_table(path), signoff.get(level)))
    except (OSError, ValueError, TraceError) as error:
        print(f"port summary: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).write_text("\n".join(text))
    print("\n".join(text), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
