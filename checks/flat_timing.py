#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py   slack of every group across both levels
# -----------------------------------------------------------------------------
"""Reads the flat timing report of every mode and corner and fails on a
negative slack, a group without endpoints, a slice exception that matched
nothing, and a report that is missing, cut short or unreadable.  In shift
mode the front-end group must time no hold check, since the macro's clock
runs apart from the scan clock and its gain pins are held; its samples keep
a setup bound."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("overall", "frontend", "broadcast", "merge", "scan", "slices")
CHECKS = ("setup", "hold")
FIELDS = tuple(f"{check}_{item}" for check in CHECKS for item in ("ps", "failing", "endpoints"))
OUTCOMES = ("applied", "unmatched", "unsupported", "error")
UNTIMED = {("shift", "frontend", "hold")}


# -----------------------------------------------------------------------------
# One report
# -----------------------------------------------------------------------------

def parse_number(field, text):
    if field.endswith("_ps"):
        return None if text == "none" else float(text)
    value = int(text)
    if value < 0:
        raise ValueError(text)
    return value


def parse_group(words):
    if len(words) != 2 + 2 * len(FIELDS):
        raise ValueError("wrong number of fields")
    keys = words[2::2]
    if tuple(keys) != FIELDS:
        raise ValueError("fields out of order")
    values = {key: parse_number(key, text) for key, text in zip(keys, words[3::2])}
    for check in CHECKS:
        slack = values[f"{check}_ps"]
        endpoints = values[f"{check}_endpoints"]
        failing = values[f"{check}_failing"]
        if (slack is None) != (endpoints == 0) or failing > endpoints:
            raise ValueError(f"{check} figures disagree")
        if slack is not None and (failing > 0) != (slack < 0):
            raise ValueError(f"{check} slack and failing count disagree")
    return values


def read_report(path, mode, corner):
    """Groups of one report and the faults found in it."""
    name = f"{mode}/{corner}"
    failures = []
    groups = {}
    try:
        lines = path.read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        return groups, [f"{name}: missing report {path} ({error.__class__.__name__})"]
    if lines and lines[-1] == "":
        lines.pop()

    header = f"flat_timing mode {mode} corner {corner}"
    if not lines or lines[0] != header:
        failures.append(f"{name}: first line is not '{header}'")
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"{path.name}:{number}"
        if ended:
            failures.append(f"{name}: line after the end at {where}: {line!r}")
            continue
        if words == ["end"]:
            ended = True
        elif len(words) == 4 and words[0] == "exception" and words[3] in OUTCOMES:
            if words[3] != "applied":
                failures.append(f"{name}: slice exception {words[2]} in {words[1]} {words[3]}")
        elif len(words) >= 2 and words[0] == "group" and words[1] in GROUPS:
            if words[1] in groups:
                failures.append(f"{name}: group {words[1]} twice, at {where}")
                continue
            try:
                groups[words[1]] = parse_group(words)
            except ValueError as error:
                failures.append(f"{name}: cannot parse {where} ({error}): {line!r}")
        else:
            failures.append(f"{name}: cannot parse {where}: {line!r}")
    if not ended:
        failures.append(f"{name}: report has no end line, the run stopped early")

    for group in GROUPS:
        if group not in groups:
            failures.append(f"{name}: group {group} missing")
            continue
        values = groups[group]
        for check in CHECKS:
            slack = values[f"{check}_ps"]
            if (mode, group, check) in UNTIMED:
                if values[f"{check}_endpoints"]:
                    failures.append(f"{name}: group {group} timed {values[f'{check}_endpoints']} {check} "
                                    f"endpoints, where it should time none")
            elif values[f"{check}_endpoints"] == 0:
                failures.append(f"{name}: group {group} timed no {check} endpoint")
            elif slack < 0:
                failures.append(f"{name}: group {group} {check} slack {slack:.2f} ps, "
                                f"{values[f'{check}_failing']} failing endpoints")
    return groups, failures


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def cell(value):
    return "-" if value is None else f"{value:.2f}" if isinstance(value, float) else str(value)


def print_table(results):
    columns = ("mode", "corner", "group", "setup_ps", "failing", "endpoints", "hold_ps", "failing", "endpoints")
    print("{:6s} {:6s} {:10s} {:>9s} {:>8s} {:>10s} {:>9s} {:>8s} {:>10s}".format(*columns))
    for (mode, corner), groups in results.items():
        for group in GROUPS:
            values = groups.get(group)
            figures = [cell(values[field]) if values else "-" for field in FIELDS]
            print("{:6s} {:6s} {:10s} {:>9s} {:>8s} {:>10s} {:>9s} {:>8s} {:>10s}".format(
                mode, corner, group, *figures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the reports MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()

    results = {}
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.folder / f"{mode}_{corner}.rpt"
            results[(mode, corner)], found = read_report(path, mode, corner)
            failures.extend(found)

    print_table(results)
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat timing: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
