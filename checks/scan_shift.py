#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py   shift simulation through every scan chain
# -----------------------------------------------------------------------------
"""Reads every scan chain of a level from its chain table and those of its
blocks, fails unless the table's order matches the netlist's connectivity
from scan_in[k] to scan_out[k] and each level's part of a chain keeps to
one clock, then shifts a random pattern through all chains at once in a
gate-level simulation with test_mode and scan_en high, and fails unless
each chain delivers the pattern at scan_out after exactly the table's
length, with the table's polarity."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from chain_table import SPARE_PREFIX, TableError, flatten, read_tables
from netlist import Netlist

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MODEL_SUFFIX = "_ASAP7_75t_R"
MACRO_OUTPUTS = {"fakeregfile_64x64": {"rdata_out"},
                 "fakeram_256x64": {"rd_out"},
                 "fakeram_256x128": {"rd_out"},
                 "rf_frontend": {"clk_out", "sample_i", "sample_q", "sample_strobe"}}
SAMPLE_OUTPUTS = ("sample_i[0]", "sample_i[1]", "sample_q[0]", "sample_q[1]", "sample_strobe")
PASS_THROUGH = ("BUF", "HB", "INV")
LATCHES = ("DLL", "DHL")
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 256


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.inversions = 0
        self.problem = None

    @property
    def length(self):
        return len(self.flops)

    def segments(self, level):
        """The flops of the level itself and of each block instance, in
        chain order, as {owner: [flop names]}."""
        parts = {}
        for flop in self.flops:
            owner, _, name = flop.rpartition("/")
            parts.setdefault(owner or level, []).append(name)
        return parts


def output_pin(design, name, pins):
    cell, connections = design.cells[name]
    for pin in pins:
        if pin in connections:
            return pin
    return None


def next_links(design, net, blocks, end_net):
    """Every scan element that a net reaches through buffers and inverters,
    with the inversions on the way."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_net:
            found.append(("end", None, None, inversions))
        for name, pin, index in design.sinks.get(net, []):
            if name == "assign":
                todo.append((pin, inversions))
                continue
            cell = design.cells[name][0]
            if cell in blocks:
                if pin == "scan_in":
                    found.append(("block", name, index, inversions))
            elif pin == "SI":
                found.append(("flop", name, None, inversions))
            elif pin == "D" and cell.startswith(LATCHES):
                found.append(("latch", name, None, inversions))
            elif pin == "A" and cell.startswith(PASS_THROUGH):
                for output in design.pin_nets(name, "Y"):
                    todo.append((output, inversions + (1 if cell.startswith("INV") else 0)))
    return found


def trace(design, index, blocks, prefix=""):
    """Chain `index` of one design from its scan_in port to its scan_out port.
    A block instance on the way is traced inside its own netlist."""
    chain = Chain(index)
    net = f"scan_in[{index}]"
    end_net = f"scan_out[{index}]"
    while True:
        links = next_links(design, net, blocks, end_net)
        if len(links) != 1:
            kinds = ", ".join(sorted(f"{kind} {name or ''}".strip() for kind, name, _, _ in links)) or "nothing"
            chain.problem = f"{prefix}{net} reaches {kinds}"
            return chain
        kind, name, bit, inversions = links[0]
        chain.inversions += inversions
        if kind == "end":
            return chain
        cell = design.cells[name][0]
        if kind == "flop":
            pin = output_pin(design, name, ("QN", "Q"))
            chain.flops.append(prefix + name)
            chain.inversions += 1 if pin == "QN" else 0
            nets = design.pin_nets(name, pin) if pin else []
        elif kind == "latch":
            chain.latches += 1
            nets = design.pin_nets(name, "Q")
        else:
            inner = trace(blocks[cell], bit, blocks, f"{prefix}{name}/")
            chain.flops.extend(inner.flops)
            chain.latches += inner.latches
            chain.inversions += inner.inversions
            if inner.problem:
                chain.problem = inner.problem
                return chain
            nets = design.pin_nets(name, "scan_out")[bit:bit + 1]
        if len(nets) != 1:
            chain.problem = f"{prefix}{name} has no output on the chain"
            return chain
        net = nets[0]


def clock_root(design, net, roots):
    """The port or cell output at the head of a clock net, traced back
    through buffers, inverters and clock gates."""
    path = []
    while net not in roots:
        path.append(net)
        drivers = design.drivers.get(net, [])
        if net in design.ports or len(drivers) != 1:
            roots[net] = net
            break
        name, pin, _ = drivers[0]
        cell = design.cells[name][0]
        inputs = design.pin_nets(name, "CLK" if cell.startswith("ICG") else "A")
        if not cell.startswith(PASS_THROUGH + ("ICG",)) or len(inputs) != 1:
            roots[net] = name
            break
        net = inputs[0]
    for step in path:
        roots[step] = roots[net]
    return roots[net]


def scan_flops(design, blocks, prefix=""):
    """Scan flops of every level, and the count of spare cells, which stay
    outside the chains."""
    flops = set()
    spares = 0
    for name, (cell, pins) in design.cells.items():
        if name.startswith(SPARE_PREFIX):
            spares += 1
        elif cell in blocks:
            inner, inner_spares = scan_flops(blocks[cell], blocks, f"{prefix}{name}/")
            flops |= inner
            spares += inner_spares
        elif "SI" in pins:
            flops.add(prefix + name)
    return flops, spares


def table_differences(chain, table_chain):
    """Where a chain of the table departs from the traced chain."""
    problems = []
    for position, (traced, listed) in enumerate(zip(chain.flops, table_chain.flops), 1):
        if traced != listed:
            problems.append(f"chain {chain.index} holds {traced} at position {position}, the table {listed}")
            break
    if chain.length != table_chain.length:
        problems.append(f"chain {chain.index} holds {chain.length} flops, the table {table_chain.length}")
    if chain.latches != table_chain.latches:
        problems.append(f"chain {chain.index} holds {chain.latches} lockup latches, the table {table_chain.latches}")
    if chain.inversions % 2 != table_chain.inversions:
        problems.append(f"chain {chain.index} is {'inverted' if chain.inversions % 2 else 'true'},"
                        f" the table says otherwise")
    return problems


def is_spare(name):
    return name.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)


# -----------------------------------------------------------------------------
# Simulation inputs
# -----------------------------------------------------------------------------

def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
    return match.group(1)


def cell_models(designs, work):
    """The kit's cell models are written for one threshold only, so each
    threshold that the netlists use gets a copy under its own suffix."""
    masters = {cell for design in designs for cell, _ in design.cells.values()}
    suffixes = {master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}
    text = "".join(model.read_text() for model in sorted(MODEL_DIR.glob("asap7sc7p5t_*.v")))

    # Without delays, a flop behind a clock gate or buffer is clocked a few
    # evaluation steps after the flop before it and may take that flop's new
    # value.  Flop and latch outputs of the copy change 10 ps after the edge,
    # later than any clock edge of a netlist without delays.
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"assign #0.01 \1 = \2;", text)
    text = "".join(text.replace(MODEL_SUFFIX, f"_ASAP7_75t_{suffix}") for suffix in sorted(suffixes))

    # Fillers and taps have no model and no signal pin.
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    for design in designs:
        for cell, pins in design.cells.values():
            if not pins and cell not in defined:
                text += f"module {cell};\nendmodule\n"
                defined.add(cell)
    path = work / "cell_models.v"
    path.write_text(text)
    return path


def frontend_of(design):
    """The front-end macro's instance, if the level holds one."""
    names = [name for name, (cell, _) in design.cells.items() if cell == "rf_frontend"]
    return names[0] if names else None


def bench(top, design, clocks, levels, width, cycles):
    """Bench: clocks together, test_mode and scan_en high, resets released,
    every other input low, one pattern word a cycle in and one scan_out word
    out.  A front-end macro sends random samples all through the shift, the
    changes of each of its sample outputs are counted, and its gain input is
    recorded once the inputs are driven, with every later change counted."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
             "  logic shift_clock = 1'b0;", "  integer cycle;", "  integer record;"]
    frontend = frontend_of(design)
    samples = ""
    if frontend:
        lines.append(f"  integer sample_changes [0:{len(SAMPLE_OUTPUTS) - 1}] = '{{default: 0}};")
        for index, output in enumerate(SAMPLE_OUTPUTS):
            lines.append(f"  always @(dut.{frontend}.{output}) if ($time > 0) sample_changes[{index}]++;")
        # The model records the gain that it takes at each of its edges,
        # which are counted from the first shift edge on.
        lines.append("  integer gain_changes = 0;")
        lines.append("  integer gain_edges = 0;")
        lines.append("  logic [5:0] gain_first;")
        lines.append("  logic [5:0] gain_last;")
        lines.append("  always @(frontend_pkg::edge_count) if ($time >= 2) begin\n"
                     "    if (gain_edges == 0) gain_first = frontend_pkg::gain_observed;\n"
                     "    else if (frontend_pkg::gain_observed !== gain_last) gain_changes++;\n"
                     "    gain_last = frontend_pkg::gain_observed;\n"
                     "    gain_edges++;\n"
                     "  end")
        samples = f"""
    for (cycle = 0; cycle < {cycles}; cycle++) frontend_pkg::sample_codes[cycle] = $urandom;
    frontend_pkg::sample_count = {cycles};
    frontend_pkg::sample_run   = 1'b1;"""
        counts = " ".join("%0d" for _ in SAMPLE_OUTPUTS)
        arguments = ", ".join(f"sample_changes[{index}]" for index in range(len(SAMPLE_OUTPUTS)))
        closing = f"""
    record = $fopen("sample_changes.txt", "w");
    $fwrite(record, "{counts}\\n", {arguments});
    $fclose(record);
    record = $fopen("gain.txt", "w");
    $fwrite(record, "%b %b %0d %0d\\n", gain_first, gain_last, gain_changes, gain_edges);
    $fclose(record);"""
    else:
        closing = ""
    connections = []
    for port, direction in design.ports.items():
        size = design.widths.get(port, 1)
        declaration = f"  logic [{size - 1}:0] {port};" if size > 1 else f"  logic {port};"
        lines.append(declaration)
        connections.append(f"    .{port}({port})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    drive = []
    for port, direction in design.ports.items():
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        drive.append(f"    {port} = '{levels.get(port, 0)};")
    half = SHIFT_PERIOD_NS // 2
    lines.append("  initial begin\n" + "\n".join(drive) + samples + f"""
    $readmemb("pattern.txt", pattern);
    record = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #2 shift_clock = 1'b1;
      #{half} shift_clock = 1'b0;
      #{SHIFT_PERIOD_NS - half - 2} $fwrite(record, "%b\\n", scan_out);
    end
    $fclose(record);{closing}
    $finish;
  end""")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def received_bits(words, bit):
    """scan_out bit `bit` of every cycle as a value and a mask of known bits."""
    value = 0
    known = 0
    for cycle, word in enumerate(words):
        level = word[-1 - bit] if len(word) > bit else "x"
        known |= (level in "01") << cycle
        value |= (level == "1") << cycle
    return value, known


def wrong_bits(sent, received, cycles, lag, inverted):
    """Bits that fail to arrive as sent `lag` edges later: the bit presented
    before edge c is read after edge c + lag - 1."""
    value, known = received
    window = ((1 << cycles) - 1) ^ ((1 << (lag - 1)) - 1)
    expected = (sent << (lag - 1)) ^ (window if inverted else 0)
    wrong = ((expected ^ value) | ~known) & window
    return bin(wrong).count("1"), bin(window).count("1")


def best_lag(sent, received, cycles):
    fits = []
    for lag in range(1, cycles - 31):
        for inverted in (0, 1):
            wrong, total = wrong_bits(sent, received, cycles, lag, inverted)
            fits.append((wrong / total, lag, inverted))
    return min(fits)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def gain_failures(record, expected):
    """The gain that the front-end takes at its clock edges must read
    `expected` from the first edge of the shift to the last, with no change
    in between."""
    fields = record.read_text().split() if record.exists() else []
    if len(fields) != 4:
        return ["the simulation wrote no record of the front-end's gain"]
    first, last, changes, edges = fields
    print(f"front-end gain during the shift: {first} at the first of {edges} edges, {last} at the last,"
          f" {changes} changes")
    failures = []
    if int(edges) < 2:
        failures.append(f"the front-end took its gain at {edges} edges during the shift")
    if expected is None:
        failures.append("no gain in test mode was given (--gain-in-test) for a level with a front-end")
        return failures
    wanted = format(expected, "06b")
    for moment, value in (("first", first), ("last", last)):
        if value != wanted:
            failures.append(f"the front-end's gain reads {value} at the {moment} edge of the shift, not {wanted}")
    if int(changes):
        failures.append(f"the front-end's gain changed {changes} times during the shift")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--design", required=True, help="design description with the level's clock ports")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain table of the level or of a block that it instantiates")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs {top} from the file list {files}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gain-in-test", type=int,
                        help="value that the front-end's gain input must hold in test mode")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlists
    blocks = {}
    for path in arguments.block:
        block = Netlist(path, MACRO_OUTPUTS)
        blocks[module_name(path)] = block
    outputs_of = dict(MACRO_OUTPUTS)
    for name, block in blocks.items():
        outputs_of[name] = {port for port, direction in block.ports.items() if direction == "output"}
    design = Netlist(arguments.netlist, outputs_of)
    top = module_name(arguments.netlist)
    description = json.loads(Path(arguments.design).read_text())
    clocks = [clock["port"] for clock in description["clocks"] if clock["port"] in design.ports]
    levels = {"test_mode": 1, "scan_en": 1}
    resets = [description["reset"]] if "reset" in description else []
    for reset in resets + description.get("more_resets", []):
        levels[reset["port"]] = 1 if reset["active"] == "low" else 0

    # chains
    failures = []
    width = design.widths.get("scan_in", 0)
    if width == 0 or design.widths.get("scan_out") != width:
        failures.append("the netlist has no scan_in and scan_out buses of one width")
    chains = [trace(design, index, blocks) for index in range(width)]
    try:
        tables = read_tables(arguments.chains)
        if top not in tables:
            raise TableError(f"no chain table of {top} among {', '.join(arguments.chains)}")
        table_chains = flatten(tables, top)
    except (TableError, OSError) as error:
        failures.append(f"chain table: {error}")
        table_chains = []
    if table_chains and len(table_chains) != width:
        failures.append(f"the chain table holds {len(table_chains)} chains, the netlist {width}")
    for chain, table_chain in zip(chains, table_chains):
        if not chain.problem:
            failures.extend(table_differences(chain, table_chain))
    chained = set()
    for chain in chains:
        if chain.problem:
            failures.append(f"chain {chain.index} is broken: {chain.problem}")
        elif chain.length == 0:
            failures.append(f"chain {chain.index} holds no flop")
        if chained & set(chain.flops):
            failures.append(f"chain {chain.index} shares flops with another chain")
        chained |= set(chain.flops)
    # clock of each segment
    roots = {}
    clocks_of = {}
    for chain in chains:
        clocks_of[chain.index] = []
        for owner, names in chain.segments(top).items():
            level = design
            for part in ([] if owner == top else owner.split("/")):
                level = blocks[level.cells[part][0]]
            cache = roots.setdefault(id(level), {})
            heads = sorted({clock_root(level, level.pin_nets(name, "CLK")[0], cache) for name in names})
            clocks_of[chain.index].append(f"{owner} {len(names)} on {' '.join(heads)}")
            if len(heads) > 1:
                failures.append(f"chain {chain.index} changes clock inside {owner}: {', '.join(heads)}")

    flops, spares = scan_flops(design, blocks)
    unchained = flops - chained
    if unchained:
        failures.append(f"{len(unchained)} of {len(flops)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    stitched = sorted(name for name in chained if is_spare(name))
    if stitched:
        failures.append(f"{len(stitched)} spare flops stand on a chain, such as {stitched[0]}")
    print(f"{top}: {len(flops)} scan flops, {len(chained)} on {width} chains, clocks {' '.join(clocks)},"
          f" {spares} spare cells passed over")
    traced = time.time()

    # simulation
    results = {}
    if not failures:
        cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
        generator = random.Random(arguments.seed)
        sent = [generator.getrandbits(cycles) for _ in chains]
        (work / "pattern.txt").write_text("".join(
            "".join(str(sent[index] >> cycle & 1) for index in reversed(range(width))) + "\n"
            for cycle in range(cycles)))
        (work / "scan_shift_tb.sv").write_text(bench(top, design, clocks, levels, width, cycles))
        sources = [cell_models([design, *blocks.values()], work), *arguments.model,
                   *arguments.block, arguments.netlist, work / "scan_shift_tb.sv"]
        (work / "files.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
        (work / "scan_out.txt").unlink(missing_ok=True)
        (work / "sample_changes.txt").unlink(missing_ok=True)
        (work / "gain.txt").unlink(missing_ok=True)
        command = arguments.simulator.format(files="files.f", top="scan_shift_tb")
        run = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True)
        (work / "simulation.log").write_text(run.stdout + run.stderr)
        words = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
        if run.returncode or len(words) != cycles:
            failures.append(f"the simulation stopped after {len(words)} of {cycles} cycles,"
                            f" see {work / 'simulation.log'}")
        else:
            if frontend_of(design):
                changes = (work / "sample_changes.txt").read_text().split() \
                    if (work / "sample_changes.txt").exists() else []
                if len(changes) != len(SAMPLE_OUTPUTS):
                    failures.append("the simulation wrote no count of the front-end's sample changes")
                else:
                    print("front-end sample changes during the shift: " +
                          ", ".join(f"{output} {count}" for output, count in zip(SAMPLE_OUTPUTS, changes)))
                    for output, count in zip(SAMPLE_OUTPUTS, changes):
                        if int(count) == 0:
                            failures.append(f"the front-end's {output} never changed during the shift")
                failures.extend(gain_failures(work / "gain.txt", arguments.gain_in_test))
            for chain in table_chains:
                received = received_bits(words, chain.index)
                wrong, total = wrong_bits(sent[chain.index], received, cycles, chain.length, chain.inversions)
                results[chain.index] = (total - wrong, total)
                if wrong:
                    share, lag, inverted = best_lag(sent[chain.index], received, cycles)
                    fit = f"{100 * (1 - share):.0f}% fit at {lag} cycles{', inverted' if inverted else ''}"
                    failures.append(f"chain {chain.index}: {wrong} of {total} bits wrong, best {fit}")

    # report
    for chain in chains:
        good, total = results.get(chain.index, (0, 0))
        polarity = "inverted" if chain.inversions % 2 else "true"
        print(f"chain {chain.index}: {chain.length:5d} flops {chain.latches:2d} latches, {polarity:8s}"
              f" {good:5d} of {total:5d} bits on time")
        print(f"    {', '.join(clocks_of[chain.index])}")
    print(f"trace {traced - started:.1f} s, simulation {time.time() - traced:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift {top}: " + ("FAIL" if failures else f"PASS, {width} chains of "
                                   f"{min(c.length for c in chains)} to {max(c.length for c in chains)} flops"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
