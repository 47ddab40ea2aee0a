#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# startup_unknowns.py   unknown control outputs after reset
# -----------------------------------------------------------------------------
"""Reads the log of the four-state start-up simulation and fails unless every
control output of the top and of each slice was watched from the release of
reset on and never read unknown, and no assertion of the RTL failed."""

import argparse
import re
import sys
from pathlib import Path

TOP_CONTROLS = ("trk_valid", "ring_out_valid")
SLICE_CONTROLS = ("rpt_valid", "ring_out_valid", "ring_out_rst_n")
SLICES = 6
WATCH = re.compile(r"^WATCH (\S+) (\S+) samples (\d+) unknown (\d+) first_ns (\S+)", re.M)
ASSERTION = re.compile(r"^(ERROR|FATAL)\b.*$", re.M)
END = re.compile(r"^STARTUP reset released at (\S+) ns, (\d+) ring edges, (\d+) ring bytes out, (\d+) core edges",
                 re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the start-up simulation")
    arguments = parser.parse_args()

    text = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    failures = []
    watched = {}
    for scope, name, samples, unknowns, first in WATCH.findall(text):
        # The watch stands in the bench for a top output, and inside each
        # slice instance for a slice output.
        parts = scope.split(".")[1:-1]
        owner = parts[-1] if parts[:1] == ["dut"] else "top"
        watched[(owner, name)] = (int(samples), int(unknowns), float(first))

    slices = sorted({owner for owner, _ in watched if owner != "top"})
    expected = [("top", name) for name in TOP_CONTROLS]
    expected += [(owner, name) for owner in slices for name in SLICE_CONTROLS]
    if len(slices) != SLICES:
        failures.append(f"the log holds {len(slices)} slices, not {SLICES}")

    for owner, name in expected:
        label = name if owner == "top" else f"{owner}.{name}"
        if (owner, name) not in watched:
            failures.append(f"{label} was not watched")
            continue
        samples, unknowns, first = watched[(owner, name)]
        print(f"{label:26s} {samples:6d} samples {unknowns:6d} unknown"
              + (f", first at {first:.3f} ns" if unknowns else ""))
        if samples == 0:
            failures.append(f"{label} was never sampled")
        elif unknowns:
            failures.append(f"{label} was unknown {unknowns} times from {first:.3f} ns")

    end = END.search(text)
    if end:
        print(f"reset released at {end.group(1)} ns, then {end.group(4)} core edges and {end.group(2)} ring edges,"
              f" {end.group(3)} ring bytes out")
    else:
        failures.append("the simulation did not reach its end")

    errors = ASSERTION.findall(text)
    if errors:
        first = ASSERTION.search(text).group(0)
        failures.append(f"{len(errors)} error lines in the simulation log, the first: {first}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("start-up unknowns: " + ("FAIL" if failures else f"PASS, {len(expected)} control outputs known"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
