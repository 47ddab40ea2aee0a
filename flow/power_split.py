#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py   a partition's sign-off power split by part
# ----------------------------------------------------------------------------
#
# Reads the power folder of a sign-off run (power/instances.tsv, the power of
# each leaf instance, and activity/activity.tcl, the toggle rate and high
# share of each pin that the power was computed with) and prints, as a
# reStructuredText table, the power of each SRAM with its chip enable's duty
# and its clock pin's rising edges per core cycle, then the spare cells, the
# flip-flops, the clock tree, the clock gates, the other buffers and inverters
# and the other logic.
# The assumed SRAM power of the limits file ([power] macro_mw), which the
# sign-off configuration adds to each instance, is listed as its own row, so
# that the rows add up to the run's power_mw.  A level whose limits assume
# no SRAM power, the top, has no SRAM table, and its hard blocks form a part
# of their own, at the power of their views.
#
#   power_split.py RUN_DIR LIMITS_TOML PERIOD_NS
#
# Fails on a missing file, an unread line, a RAM without activity, or a
# level that assumes SRAM power but has no SRAM.

import re
import sys
import tomllib
from pathlib import Path

SRAM_PREFIX  = ("fakeram", "fakeregfile")
SPARE        = re.compile(r"^spare_")
CLOCK_TREE   = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|ring_clock_delay_)")
FLIP_FLOP    = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE   = re.compile(r"^ICG")
BUFFER       = re.compile(r"^(BUF|INV|HB)")
CELL_LIBRARY = "_ASAP7_75t_"
ACTIVITY     = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unread line: {line[:80]}")
        pin = match.group(1).replace("\\", "")
        activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_split.py RUN_DIR LIMITS_TOML PERIOD_NS")
    run_dir = Path(sys.argv[1])
    limits  = tomllib.loads(Path(sys.argv[2]).read_text())
    period  = float(sys.argv[3]) * 1e-9
    assumed = limits.get("power", {}).get("macro_mw", {})

    table    = run_dir / "power" / "instances.tsv"
    activity = read_activity(run_dir / "activity" / "activity.tcl")
    lines    = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                             "leakage_w", "total_w"]:
        sys.exit(f"{table}: unexpected header")

    parts = {name: 0.0 for name in ("spare cells", "flip-flops", "clock tree", "clock gates",
                                    "other buffers and inverters", "other logic, fill and taps")}
    if not assumed:
        parts["hard blocks, from their views"] = 0.0
    counts = dict.fromkeys(parts, 0)
    srams  = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{table}:{number}: unread line")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (float(value) for value in fields[2:])
        if cell.startswith(SRAM_PREFIX):
            enable = activity.get(f"{name}.ce_in")
            clocks = [activity.get(f"{name}.{pin}") for pin in ("clk", "rclk", "wclk")]
            clocks = [value for value in clocks if value is not None]
            if not clocks:
                sys.exit(f"{name}: no clock pin activity")
            edges = max(rate for rate, _ in clocks) * period / 2.0
            duty  = enable[1] if enable else None
            srams.append((name, cell, internal, switching, leakage, total, duty, edges))
            continue
        if not assumed and CELL_LIBRARY not in cell:
            part = "hard blocks, from their views"
        elif SPARE.match(name):
            part = "spare cells"
        elif CLOCK_TREE.match(name):
            part = "clock tree"
        elif CLOCK_GATE.match(cell):
            part = "clock gates"
        elif FLIP_FLOP.match(cell):
            part = "flip-flops"
        elif BUFFER.match(cell):
            part = "other buffers and inverters"
        else:
            part = "other logic, fill and taps"
        parts[part] += total
        counts[part] += 1

    if assumed and not srams:
        sys.exit(f"{table}: no SRAM instance")

    rows = []
    for name, cell, internal, switching, leakage, total, duty, edges in sorted(srams):
        duty_text = "-" if duty is None else f"{100 * duty:.2f}%"
        rows.append((name, cell, f"{1e3 * internal:.3f}", f"{1e3 * leakage:.3f}",
                     f"{1e3 * total:.3f}", duty_text, f"{edges:.4f}"))
    assumed_total = 0.0
    for name, cell, *_ in srams:
        if cell not in assumed:
            sys.exit(f"{cell}: no [power] macro_mw entry")
        assumed_total += assumed[cell]
    sram_total = sum(entry[5] for entry in srams)
    grand = sram_total + sum(parts.values()) + assumed_total / 1e3

    if srams:
        header = ("Instance", "Cell", "Internal mW", "Leakage mW", "Total mW",
                  "Enable duty", "Edges/cycle")
        widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(7)]
        rule   = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()

    summary = [("SRAMs, from their views", f"{1e3 * sram_total:.4f}", str(len(srams)))] if srams else []
    summary += [(part, f"{1e3 * value:.4f}", str(counts[part])) for part, value in parts.items()]
    if srams:
        summary.append(("SRAMs, assumed (macro_mw)", f"{assumed_total:.4f}", str(len(srams))))
    summary.append(("total", f"{1e3 * grand:.4f}", ""))
    header = ("Part", "mW", "Instances")
    widths = [max(len(row[index]) for row in summary + [header]) for index in range(3)]
    rule   = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in summary:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
