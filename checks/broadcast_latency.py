#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# broadcast_latency.py   equal sample latency to every slice
# -----------------------------------------------------------------------------
"""Counts the register stages from the front-end macro's sample pins to each
slice's input register in the netlists and fails unless every slice sees the
same count, at most the requirement's six cycles."""

import argparse
import sys
from collections import deque

from netlist import Netlist

LIMIT_CYCLES = 6
DEPTH_CUTOFF = 10
SLICE_OUTPUTS = {"rpt_valid", "rpt_data", "ring_out_data", "ring_out_valid",
                 "ring_out_rst_n", "scan_out"}
FRONTEND_OUTPUTS = {"clk_out", "sample_i", "sample_q", "sample_strobe"}
TRACED = {"sample_i": "bc_i", "sample_q": "bc_q", "sample_strobe": "bc_valid"}


# -----------------------------------------------------------------------------
# Top level: register stages from the macro pins to the slice pins
# -----------------------------------------------------------------------------

def top_depths(top, frontend, source_pin):
    outputs_of = {"rf_frontend": FRONTEND_OUTPUTS, "acq_slice": SLICE_OUTPUTS}
    reached = {}
    queue = deque((net, 0) for net in top.pin_nets(frontend, source_pin))
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if (net, depth) in seen or depth > DEPTH_CUTOFF:
            continue
        seen.add((net, depth))
        for name, pin, index in top.sinks.get(net, []):
            if name == "assign":
                queue.append((pin, depth))
                continue
            cell = top.cells[name][0]
            if cell == "acq_slice":
                reached.setdefault((name, pin, index), set()).add(depth)
            elif cell in outputs_of:
                continue
            elif top.is_register(name):
                if pin == "D":
                    for out in top.output_nets(name):
                        queue.append((out, depth + 1))
            else:
                for out in top.output_nets(name):
                    queue.append((out, depth))
    return reached


# -----------------------------------------------------------------------------
# Slice: stages from the broadcast ports to the input register
# -----------------------------------------------------------------------------

def slice_stages(block, port):
    stages = set()
    width = block.widths.get(port, 1)
    start = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
    queue = deque(start)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, _ in block.sinks.get(net, []):
            if name == "assign":
                queue.append(pin)
            elif block.is_register(name):
                stages.add(1 if pin == "D" else 0)
            else:
                queue.extend(block.output_nets(name))
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="netlist of lindyhop_acq")
    parser.add_argument("slice", help="netlist of acq_slice")
    arguments = parser.parse_args()

    top = Netlist(arguments.top, {"rf_frontend": FRONTEND_OUTPUTS, "acq_slice": SLICE_OUTPUTS})
    block = Netlist(arguments.slice)
    frontends = [name for name, (cell, _) in top.cells.items() if cell == "rf_frontend"]
    slices = sorted(name for name, (cell, _) in top.cells.items() if cell == "acq_slice")
    failures = []
    if len(frontends) != 1 or len(slices) != 6:
        failures.append(f"found {len(frontends)} front-end macros and {len(slices)} slices")

    latencies = {}
    for source, port in TRACED.items():
        inner = slice_stages(block, port)
        if inner != {1}:
            failures.append(f"slice port {port} reaches {sorted(inner)} register stages, not exactly 1")
        reached = top_depths(top, frontends[0], source) if frontends else {}
        for name in slices:
            depths = set()
            for (instance, pin, _), found in reached.items():
                if instance == name and pin == port:
                    depths |= found
            if len(depths) != 1:
                failures.append(f"{name}/{port} is reached at {sorted(depths)} stages from {source}")
                continue
            latencies[(name, port)] = depths.pop() + 1

    values = set(latencies.values())
    for (name, port), cycles in sorted(latencies.items()):
        print(f"{name:10s} {port:9s} {cycles} cycles")
    if len(values) > 1:
        failures.append(f"latencies differ: {sorted(values)}")
    if values and max(values) > LIMIT_CYCLES:
        failures.append(f"latency {max(values)} exceeds {LIMIT_CYCLES} cycles")
    for failure in failures:
        print(f"FAIL {failure}")
    print("broadcast latency: " + ("FAIL" if failures or not values else f"PASS, {values.pop()} cycles to every slice"))
    return 1 if failures or not latencies else 0


if __name__ == "__main__":
    sys.exit(main())
