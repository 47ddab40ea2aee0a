#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py   SLVT share of cells at each level
# -----------------------------------------------------------------------------
"""Counts the standard cells of each threshold in the netlists or DEFs of the
top and its blocks, each block once for every instance in the top, and fails
when SLVT cells exceed the specification's 28% at any level or overall."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(SL|L|R)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def masters(path):
    """Master of every instance: the cell lines of a netlist, or the
    COMPONENTS section of a DEF."""
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    body = text[text.index(";") + 1:]
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M)


def design_name(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*(?:module|DESIGN)\s+(\w+)", text, re.M)
    return match.group(1)


def count(path):
    thresholds = Counter()
    others = Counter()
    for master in masters(path):
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            thresholds[THRESHOLDS[match.group(2)]] += 1
        elif not match:
            others[master] += 1
    return thresholds, others


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="netlist or DEF of the top level")
    parser.add_argument("blocks", nargs="+", help="netlist or DEF of each hardened block")
    arguments = parser.parse_args()

    failures = []
    levels = []
    top_counts, top_others = count(arguments.top)
    levels.append((design_name(arguments.top), 1, top_counts))
    for path in arguments.blocks:
        name = design_name(path)
        copies = top_others.get(name, 0)
        if copies == 0:
            failures.append(f"the top holds no instance of {name}")
        levels.append((name, copies, count(path)[0]))

    overall = Counter()
    print(f"{'level':14s} {'copies':>6s} {'cells':>7s} {'SLVT':>7s} {'LVT':>7s} {'RVT':>7s} {'SLVT %':>7s}")
    for name, copies, counts in levels:
        cells = sum(counts.values())
        print(f"{name:14s} {copies:6d} {cells:7d} {counts['SLVT']:7d} {counts['LVT']:7d} {counts['RVT']:7d}"
              f" {share(counts):7.1f}")
        if cells == 0:
            failures.append(f"{name} has no standard cell")
        elif share(counts) > LIMIT_PCT:
            failures.append(f"{name} has {share(counts):.1f}% SLVT cells")
        for threshold, number in counts.items():
            overall[threshold] += copies * number
    print(f"{'overall':14s} {'':6s} {sum(overall.values()):7d} {overall['SLVT']:7d} {overall['LVT']:7d}"
          f" {overall['RVT']:7d} {share(overall):7.1f}")
    if share(overall) > LIMIT_PCT:
        failures.append(f"{share(overall):.1f}% of all cells are SLVT")

    for failure in failures:
        print(f"FAIL {failure}")
    print("slvt share: " + ("FAIL" if failures else f"PASS, {share(overall):.1f}% overall, limit {LIMIT_PCT:.0f}%"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
