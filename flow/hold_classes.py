#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py   hold ends before repair by clock relation
# ----------------------------------------------------------------------------
#
#   hold_classes.py TSV [MARGIN]
#
# Reads the table that the slice's tree stage writes before hold repair
# (hold_before_repair_CORNER.tsv) and prints the ends by slack band and by
# the clock drivers of their two registers.  Fails on an unread line.

import csv
import re
import sys
from collections import Counter
from pathlib import Path

DELAY_TAP = re.compile(r"\.delay_(re|im)\[")
SRAM_PIN  = re.compile(r"/(wd_in|addr_in|ce_in|we_in|w_mask_in|rd_in|wr_in|.*_in)(\[\d+\])?$")


def driver_kind(name):
    if name == "-":
        return "port or SRAM"
    if name.startswith("clockgate"):
        return "built gate"
    if name.endswith("u_icg"):
        return "RTL gate"
    return "tree"


def end_kind(row):
    end = row["end"]
    if row["end_clock"] == "-":
        return "SRAM input" if SRAM_PIN.search(end) else "output port"
    if end.endswith("/SI"):
        return "scan input"
    if DELAY_TAP.search(end):
        return "delay-line tap"
    return "register data"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: hold_classes.py TSV [MARGIN]")
    margin = float(sys.argv[2]) if len(sys.argv) == 3 else 12.0
    path = Path(sys.argv[1])
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no ends")
    bands = [("below 0", lambda s: s < 0), (f"0 to {margin:g}", lambda s: 0 <= s < margin),
             (f"{margin:g} and over", lambda s: s >= margin)]
    table = Counter()
    for number, row in enumerate(rows, 2):
        try:
            slack = float(row["slack_ps"])
        except (TypeError, ValueError):
            sys.exit(f"{path}:{number}: unread line")
        start, end = row["start_clock"], row["end_clock"]
        if end == "-":
            relation = "-"
        elif start == end:
            relation = "same clock net"
        else:
            relation = f"{driver_kind(start)} to {driver_kind(end)}"
        band = next(title for title, test in bands if test(slack))
        table[(end_kind(row), relation, band)] += 1

    groups = sorted({key[:2] for key in table}, key=lambda key: -sum(table[key + (b,)] for b, _ in bands[:2]))
    print(f"{'=' * 16}  {'=' * 26}  " + "  ".join("=" * 12 for _ in bands))
    print(f"{'Hold end':16}  {'Clocks of the two ends':26}  " + "  ".join(f"{title:>12}" for title, _ in bands))
    print(f"{'=' * 16}  {'=' * 26}  " + "  ".join("=" * 12 for _ in bands))
    for group in groups:
        print(f"{group[0]:16}  {group[1]:26}  " + "  ".join(f"{table[group + (title,)]:12d}" for title, _ in bands))
    totals = [sum(count for key, count in table.items() if key[2] == title) for title, _ in bands]
    print(f"{'total':16}  {'':26}  " + "  ".join(f"{total:12d}" for total in totals))
    print(f"{'=' * 16}  {'=' * 26}  " + "  ".join("=" * 12 for _ in bands))


if __name__ == "__main__":
    main()
