#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_capture.py   capture simulation through the scan chains
# -----------------------------------------------------------------------------

import argparse
import json
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from chain_table import SPARE_PREFIX, TableError, flatten, read_tables
from netlist import OUTPUT_PINS, REGISTER_PREFIXES, Netlist
from scan_shift import (MACRO_OUTPUTS, PASS_THROUGH, SHIFT_PERIOD_NS, cell_models,
                        frontend_of, module_name, table_differences, trace)

BUILT_GATE_PREFIX = "clockgate"
SRAM_REASON = "loads from SRAM read data"
UNCHAINED_REASON = "loads from a register outside the chains"
REASONS = (SRAM_REASON, UNCHAINED_REASON)

sys.setrecursionlimit(200000)


# -----------------------------------------------------------------------------
# Reference netlist
# -----------------------------------------------------------------------------

REFERENCE_MODELS = """
module capture_flop (input [31:0] INDEX, output QN, input D, input CLK);
  logic state;
  assign QN = ~state;
  always @(capture_pkg::load_count) state = capture_pkg::loaded[INDEX];
  always @(capture_pkg::dump_count) capture_pkg::captured[INDEX] = state;
  // A rise to an unknown clock, behind a gate with an unknown enable, may
  // or may not load D.
  always @(posedge CLK) state <= (CLK === 1'b1) ? D : ((state === D) ? state : 1'bx);
endmodule

// A register outside the chains holds a state that the reference cannot know.
module capture_unknown (output QN, input D, input CLK, input RESETN, input SETN);
  assign QN = 1'bx;
endmodule

module capture_gate (input [31:0] INDEX, output GCLK, input CLK, input ENA, input SE);
  logic open_latch;
  always @(CLK or ENA or SE)
    if (CLK !== 1'b1)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
  always @(posedge CLK)
    if (capture_pkg::capturing) begin
      if (open_latch === 1'b1)
        capture_pkg::gate_open[INDEX]++;
      else if (open_latch === 1'b0)
        capture_pkg::gate_shut[INDEX]++;
      else
        capture_pkg::gate_unknown[INDEX]++;
    end
endmodule
"""

PORT = re.compile(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(\[[^\]]+\])?\s*(\w+)")


def model_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{module}\b(.*?)\);", text, re.M | re.S)
    if not match:
        return None
    return PORT.findall(match.group(1))


def macro_stub(path, module):
    """A macro of the reference without state, whose outputs the bench
    forces to those of the same instance in the routed level."""
    ports = model_ports(path, module)
    declarations = ",\n".join(f"  {direction} logic {width} {name}".replace("  ", " ").rstrip()
                              for direction, width, name in ports)
    lines = [f"module reference_{module} (\n{declarations}\n);"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  assign {name} = 'x;")
    lines.append("endmodule\n")
    return "\n".join(lines)


class Reference:
    """The synthesized netlists, rewritten so that each chained register
    and each clock gate takes an index into the capture package."""

    def __init__(self, netlists, blocks, chained):
        self.netlists = netlists
        self.blocks = blocks
        self.flop_index = {}
        self.gate_index = {}
        self.flops = {}
        self.gates = {}
        local = {}
        for module, design in netlists.items():
            flops = [name for name in sorted(design.cells) if name in chained.get(module, ())]
            gates = [name for name in sorted(design.cells) if design.cells[name][0].startswith("ICG")]
            local[module] = (flops, gates)
        self.local = local

    def place(self, module, prefix="", flop_base=0, gate_base=0):
        """Global indices of every register and gate below one instance."""
        flops, gates = self.local[module]
        for offset, name in enumerate(flops):
            self.flops[prefix + name] = flop_base + offset
        for offset, name in enumerate(gates):
            self.gates[prefix + name] = gate_base + offset
        flop_base += len(flops)
        gate_base += len(gates)
        bases = {}
        design = self.netlists[module]
        for name in sorted(design.cells):
            cell = design.cells[name][0]
            if cell in self.netlists:
                bases[name] = (flop_base, gate_base)
                flop_base, gate_base = self.place(cell, f"{prefix}{name}/", flop_base, gate_base)
        if not prefix:
            self.bases = bases
        return flop_base, gate_base

    def rewrite(self, path, module, stubs):
        text = Path(path).read_text()
        flops, gates = self.local[module]
        flop_offsets = {name: offset for offset, name in enumerate(flops)}
        gate_offsets = {name: offset for offset, name in enumerate(gates)}
        bases = self.bases if module == self.top else {}

        def instance(match):
            cell, token = match.group(1), match.group(2)
            name = token.lstrip("\\")
            indent = match.group(0)[:len(match.group(0)) - len(match.group(0).lstrip())]
            if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
                return match.group(0)
            index = ""
            if name in flop_offsets:
                replacement = "capture_flop"
                index = f".INDEX(capture_flop_base + 32'd{flop_offsets[name]}), "
            elif name in gate_offsets:
                replacement = "capture_gate"
                index = f".INDEX(capture_gate_base + 32'd{gate_offsets[name]}), "
            elif cell.startswith(REGISTER_PREFIXES):
                replacement = "capture_unknown"
            elif cell in self.netlists:
                flop_base, gate_base = bases[name]
                replacement = f"reference_{cell}"
                index = f".capture_flop_base(32'd{flop_base}), .capture_gate_base(32'd{gate_base}), "
            elif cell in stubs:
                replacement = f"reference_{cell}"
            else:
                return match.group(0)
            return f"{indent}{replacement} {token}{' ' if token.startswith(chr(92)) else ''}({index}"

        # Each flop and gate takes its index on a port, not a parameter,
        # so that the simulator compiles one module for all of them.
        header = re.compile(rf"^module\s+{module}\s*\((.*?)\);", re.M | re.S)
        if not header.search(text):
            raise ValueError(f"{path} holds no module {module}")
        text = header.sub(lambda match: f"module reference_{module} (capture_flop_base, capture_gate_base,"
                                        f"{match.group(1)});\n input [31:0] capture_flop_base;\n"
                                        f" input [31:0] capture_gate_base;", text, count=1)
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
        return pattern.sub(instance, text)


# -----------------------------------------------------------------------------
# Causes of unknown reference values
# -----------------------------------------------------------------------------

class Causes:
    """For each net of each level, which of the known causes of an unknown
    reference value lie in its fan-in up to the registers, through gates,
    clock gates and the level's ports."""

    def __init__(self, netlists, top, chained, outputs_of):
        self.netlists = netlists
        self.top = top
        self.chained = chained
        self.outputs_of = outputs_of
        self.memo = {}
        self.assigned = {}
        for module, netlist in netlists.items():
            self.assigned[module] = defaultdict(list)
            for right, sinks in netlist.sinks.items():
                for name, left, _ in sinks:
                    if name == "assign":
                        self.assigned[module][left].append(right)

    def instance_of(self, prefix):
        """The netlist of the level that `prefix` names, and the parent's
        prefix, instance name and netlist."""
        if not prefix:
            return self.netlists[self.top], None
        parent_prefix, _, name = prefix[:-1].rpartition("/")
        parent_prefix = parent_prefix + "/" if parent_prefix else ""
        parent, _ = self.instance_of(parent_prefix)
        return self.netlists[parent.cells[name][0]], (parent_prefix, name, parent)

    def of_net(self, prefix, net):
        key = (prefix, net)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = frozenset()
        design, parent = self.instance_of(prefix)
        found = set()
        if net in design.ports and design.ports[net] == "input" and parent:
            parent_prefix, name, parent_design = parent
            port, _, bit = net.partition("[")
            bits = parent_design.pin_nets(name, port)
            index = int(bit[:-1]) if bit else 0
            if index < len(bits) and bits[index] != "const":
                found |= self.of_net(parent_prefix, bits[index])
        for name, pin, index in design.drivers.get(net, []):
            cell, pins = design.cells[name]
            if cell in self.netlists:
                inner = f"{pin}[{index}]" if len(pins[pin]) > 1 else pin
                found |= self.of_net(f"{prefix}{name}/", inner)
            elif cell in self.outputs_of:
                if cell != "rf_frontend":
                    found.add(SRAM_REASON)
            elif cell.startswith(REGISTER_PREFIXES):
                if name not in self.chained.get(design.module, ()):
                    found.add(UNCHAINED_REASON)
            else:
                for input_pin, bits in pins.items():
                    if input_pin in OUTPUT_PINS:
                        continue
                    for bit in bits:
                        if bit != "const":
                            found |= self.of_net(prefix, bit)
        for right in self.assigned[design.module].get(net, []):
            found |= self.of_net(prefix, right)
        self.memo[key] = frozenset(found)
        return self.memo[key]

    def of_flop(self, flat_name):
        prefix, _, name = flat_name.rpartition("/")
        prefix = prefix + "/" if prefix else ""
        design, _ = self.instance_of(prefix)
        found = set()
        for pin in ("D", "CLK"):
            for net in design.pin_nets(name, pin):
                found |= self.of_net(prefix, net)
        return found


# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

def gate_kinds(design, prefix=""):
    """Each clock gate of a netlist with its kind and the registers that it
    clocks through buffers, as {name: (kind, registers)}."""
    gates = {}
    gated = Counter()
    for name, (cell, pins) in design.cells.items():
        if not cell.startswith(REGISTER_PREFIXES):
            continue
        net = pins.get("CLK", [None])[0]
        while net:
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver, _, _ = drivers[0]
            driver_cell = design.cells[driver][0]
            if driver_cell.startswith("ICG"):
                gated[driver] += 1
                break
            if not driver_cell.startswith(PASS_THROUGH):
                break
            net = design.pin_nets(driver, "A")[0]
    for name, (cell, pins) in design.cells.items():
        if not cell.startswith("ICG"):
            continue
        if not name.startswith(BUILT_GATE_PREFIX):
            kind = "gate of the RTL, test enable on test_mode"
        else:
            net = pins["CLK"][0]
            kind = None
            while kind is None:
                drivers = design.drivers.get(net, [])
                if net in design.ports:
                    kind = f"built, on {net}"
                elif len(drivers) != 1:
                    kind = f"built, on {net}"
                else:
                    driver, _, _ = drivers[0]
                    driver_cell = design.cells[driver][0]
                    if driver_cell.startswith("ICG"):
                        kind = "built, behind a gate of the RTL"
                    elif driver_cell.startswith(PASS_THROUGH):
                        net = design.pin_nets(driver, "A")[0]
                    else:
                        kind = f"built, behind {driver_cell}"
        gates[prefix + name] = (kind, gated[name])
    return gates


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

def hierarchical(path):
    """A path of instance names in Verilog, escaping those that need it."""
    parts = []
    for name in path.split("/"):
        parts.append(name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} ")
    return ".".join(parts)


def macro_instances(netlists, module, prefix=""):
    for name, (cell, _) in netlists[module].cells.items():
        if cell in netlists:
            yield from macro_instances(netlists, cell, f"{prefix}{name}/")
        elif cell in MACRO_OUTPUTS:
            yield prefix + name, cell


def bench(top, design, reference_ports, clocks, levels, free_inputs, width, cycles, patterns, flops, gates,
          frontend, mirrors):
    lines = ["`timescale 1ns/1ps",
             "package capture_pkg;",
             f"  logic loaded [0:{flops - 1}];",
             f"  logic captured [0:{flops - 1}];",
             f"  int gate_open [0:{max(gates, 1) - 1}] = '{{default: 0}};",
             f"  int gate_shut [0:{max(gates, 1) - 1}] = '{{default: 0}};",
             f"  int gate_unknown [0:{max(gates, 1) - 1}] = '{{default: 0}};",
             "  int load_count = 0;",
             "  int dump_count = 0;",
             "  bit capturing = 1'b0;",
             "endpackage",
             "",
             "module scan_capture_tb;",
             f"  logic [{width - 1}:0] load_words [0:{cycles * (patterns + 1) - 1}];",
             f"  logic [{max(len(free_inputs), 1) - 1}:0] input_words [0:{patterns - 1}];",
             "  logic shift_clock = 1'b0;",
             "  integer cycle;",
             "  integer pattern;",
             "  integer gate;",
             "  integer record;"]
    connections = []
    reference_connections = []
    for port, direction in design.ports.items():
        size = design.widths.get(port, 1)
        vector = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"  logic {vector}{port};")
        connections.append(f"    .{port}({port})")
        if port not in reference_ports:
            continue
        if direction == "input" and port in clocks:
            lines.append(f"  logic reference_{port};")
            reference_connections.append(f"    .{port}(reference_{port})")
        elif direction == "input":
            reference_connections.append(f"    .{port}({port})")
        else:
            lines.append(f"  logic {vector}reference_{port};")
            reference_connections.append(f"    .{port}(reference_{port})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    reference_connections[:0] = ["    .capture_flop_base(32'd0)", "    .capture_gate_base(32'd0)"]
    lines.append(f"  reference_{top} reference (\n" + ",\n".join(reference_connections) + "\n  );")
    # The reference is clocked at capture only, so it stays as loaded
    # through the shift.
    lines.append("  logic capture_clock = 1'b0;")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
        lines.append(f"  assign reference_{clock} = capture_clock;")

    # Each macro of the reference reads as its twin in the routed level, so
    # registers that load from an SRAM's read data are predicted too.
    lines.append("  initial begin\n" + "".join(f"    force reference.{mirror} = dut.{mirror};\n"
                                                for mirror in mirrors) + "  end")
    drive = [f"    {port} = '{levels.get(port, 0)};" for port, direction in design.ports.items()
             if direction == "input" and port not in clocks and port != "scan_in"]
    hold = "\n".join(f"      {port} = '0;" for port in free_inputs)
    apply = ""
    if free_inputs:
        apply = f"      {{{', '.join(free_inputs)}}} = input_words[pattern];"
    samples = ""
    if frontend:
        samples = f"""
    for (cycle = 0; cycle < {cycles * (patterns + 1)}; cycle++) frontend_pkg::sample_codes[cycle] = $urandom;
    frontend_pkg::sample_count = {cycles * (patterns + 1)};
    frontend_pkg::sample_run   = 1'b1;"""
    half = SHIFT_PERIOD_NS // 2
    lines.append("  initial begin\n" + "\n".join(drive) + samples + f"""
    $readmemb("load_words.txt", load_words);
    $readmemb("input_words.txt", input_words);
    record = $fopen("scan_out.txt", "w");
    for (pattern = 0; pattern <= {patterns}; pattern++) begin
      scan_en = 1'b1;
{hold}
      for (cycle = 0; cycle < {cycles}; cycle++) begin
        scan_in = load_words[pattern * {cycles} + cycle];
        #1 $fwrite(record, "%b\\n", scan_out);
        #1 shift_clock = 1'b1;
        #{half} shift_clock = 1'b0;
        #{SHIFT_PERIOD_NS - half - 2};
      end
      if (pattern == {patterns}) break;
      scan_en = 1'b0;
{apply}
      $readmemb($sformatf("loaded_%0d.txt", pattern), capture_pkg::loaded);
      capture_pkg::load_count++;
      #2 capture_pkg::capturing = 1'b1;
      shift_clock = 1'b1;
      capture_clock = 1'b1;
      #{half} shift_clock = 1'b0;
      capture_clock = 1'b0;
      capture_pkg::capturing = 1'b0;
      #{SHIFT_PERIOD_NS - half - 2};
      capture_pkg::dump_count++;
      #1 $writememb($sformatf("captured_%0d.txt", pattern), capture_pkg::captured);
    end
    $fclose(record);
    record = $fopen("gates.txt", "w");
    for (gate = 0; gate < {gates}; gate++)
      $fwrite(record, "%0d %0d %0d\\n", capture_pkg::gate_open[gate], capture_pkg::gate_shut[gate],
              capture_pkg::gate_unknown[gate]);
    $fclose(record);
    $finish;
  end""")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def read_values(path, count):
    values = []
    if path.exists():
        for line in path.read_text().split():
            if not line.startswith("//"):
                values.append(line.lower())
    return values if len(values) == count else None


def main():
    parser = argparse.ArgumentParser(description="Capture simulation of a routed level through its scan chains.")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="routed netlist of a block of the level")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the level")
    parser.add_argument("--reference-block", action="append", default=[],
                        help="synthesized netlist of a block of the level")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain table of the level or of a block that it instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--design", required=True, help="design description with the level's clock ports")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs {top} from the file list {files}")
    parser.add_argument("--patterns", type=int, default=4, help="states shifted in, one capture each")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []

    # routed netlists and chain tables
    blocks = {}
    for path in arguments.block:
        blocks[module_name(path)] = Netlist(path, MACRO_OUTPUTS)
    outputs_of = dict(MACRO_OUTPUTS)
    for name, block in blocks.items():
        outputs_of[name] = {port for port, direction in block.ports.items() if direction == "output"}
    design = Netlist(arguments.netlist, outputs_of)
    top = module_name(arguments.netlist)
    width = design.widths.get("scan_in", 0)
    if width == 0 or design.widths.get("scan_out") != width:
        failures.append("the netlist has no scan_in and scan_out buses of one width")
    try:
        tables = read_tables(arguments.chains)
        if top not in tables:
            raise TableError(f"no chain table of {top} among {', '.join(arguments.chains)}")
        chains = flatten(tables, top)
    except (TableError, OSError) as error:
        print(f"FAIL chain table: {error}")
        print(f"scan capture {top}: FAIL")
        return 1
    if len(chains) != width:
        failures.append(f"the chain table holds {len(chains)} chains, the netlist {width}")

    # the table is checked against the netlist, but the simulation runs on
    # the table's order whatever the outcome
    for chain in chains:
        traced = trace(design, chain.index, blocks)
        if traced.problem:
            failures.append(f"chain {chain.index} is broken: {traced.problem}")
        else:
            failures.extend(table_differences(traced, chain))
    spares = sum(name.startswith(SPARE_PREFIX) for level in (design, *blocks.values()) for name in level.cells)

    # reference netlists
    references = {module_name(path): Netlist(path, MACRO_OUTPUTS) for path in arguments.reference_block}
    reference_top = Netlist(arguments.reference, {**MACRO_OUTPUTS, **outputs_of})
    references[top] = reference_top
    for name, netlist in references.items():
        netlist.module = name
    chained = defaultdict(set)
    for chain in chains:
        for flop in chain.flops:
            owner, _, name = flop.rpartition("/")
            if owner:
                owner_cell = design.cells[owner.split("/")[0]][0]
                for part in owner.split("/")[1:]:
                    owner_cell = blocks[owner_cell].cells[part][0]
            else:
                owner_cell = top
            chained[owner_cell].add(name)
    reference = Reference(references, blocks, chained)
    reference.top = top
    flop_count, gate_count = reference.place(top)
    flat_flops = [flop for chain in chains for flop in chain.flops]
    missing = [flop for flop in flat_flops if flop not in reference.flops]
    if missing:
        failures.append(f"{len(missing)} chained flops have no register of that name in the reference,"
                        f" such as {missing[0]}")
    for module, netlist in references.items():
        for name in chained[module]:
            if name in netlist.cells and set(netlist.cells[name][1]) != {"QN", "D", "CLK"}:
                failures.append(f"reference register {module}/{name} is a {netlist.cells[name][0]},"
                                f" not a plain flop")

    # unchained registers of the routed level, which the reference runs as is
    unchained = []
    for level_name, level in ((top, design), *blocks.items()):
        for name, (cell, pins) in level.cells.items():
            if cell.startswith(REGISTER_PREFIXES) and not name.startswith(SPARE_PREFIX) \
                    and name not in chained[level_name]:
                unchained.append(f"{level_name}/{name}")

    prepared = time.time()
    results = {}
    if not failures or all(failure.startswith("chain ") for failure in failures):
        # stubs for macros
        stubs = {}
        stub_outputs = {}
        frontend = frontend_of(design)
        for model in arguments.model:
            for macro in MACRO_OUTPUTS:
                if model_ports(model, macro):
                    stubs[macro] = macro_stub(model, macro)
                    stub_outputs[macro] = [name for direction, _, name in model_ports(model, macro)
                                           if direction == "output"]
        missing_models = {cell for level in references.values() for cell, _ in level.cells.values()
                          if cell in MACRO_OUTPUTS and cell not in stubs}
        if missing_models:
            failures.append(f"no model given for {', '.join(sorted(missing_models))}")

        reference_path = work / "reference.v"
        text = [REFERENCE_MODELS, *stubs.values()]
        for path in arguments.reference_block:
            text.append(reference.rewrite(path, module_name(path), stubs))
        text.append(reference.rewrite(arguments.reference, top, stubs))
        reference_path.write_text("\n".join(text))

        # states, inputs and the words shifted in
        description = json.loads(Path(arguments.design).read_text())
        clocks = [clock["port"] for clock in description["clocks"] if clock["port"] in design.ports]
        levels = {"test_mode": 1, "scan_en": 1}
        resets = [description["reset"]] if "reset" in description else []
        for reset in resets + description.get("more_resets", []):
            levels[reset["port"]] = 1 if reset["active"] == "low" else 0
        free_inputs = [port for port, direction in design.ports.items()
                       if direction == "input" and port not in clocks and port not in levels and port != "scan_in"]
        free_width = sum(design.widths.get(port, 1) for port in free_inputs)
        generator = random.Random(arguments.seed)
        cycles = max(chain.length for chain in chains)
        states = [[generator.getrandbits(1) for _ in range(flop_count)] for _ in range(arguments.patterns)]
        inputs = [generator.getrandbits(max(free_width, 1)) for _ in range(arguments.patterns)]
        words = []
        for pattern in range(arguments.patterns + 1):
            for cycle in range(cycles):
                word = 0
                for chain in chains:
                    position = cycles - 1 - cycle
                    if pattern < arguments.patterns and position < chain.length:
                        index = reference.flops.get(chain.flops[position])
                        bit = states[pattern][index] if index is not None else 0
                        word |= (bit ^ chain.before[position]) << chain.index
                words.append(format(word, f"0{width}b"))
        (work / "load_words.txt").write_text("\n".join(words) + "\n")
        (work / "input_words.txt").write_text(
            "".join(format(word, f"0{max(free_width, 1)}b") + "\n" for word in inputs))
        for pattern in range(arguments.patterns):
            (work / f"loaded_{pattern}.txt").write_text("".join(f"{bit}\n" for bit in states[pattern]))
            (work / f"captured_{pattern}.txt").unlink(missing_ok=True)

        reference_ports = set(reference_top.ports)
        mirrors = []
        for path, cell in macro_instances(references, top):
            for output in stub_outputs.get(cell, []):
                mirrors.append(f"{hierarchical(path)}.{output}")
        (work / "scan_capture_tb.sv").write_text(
            bench(top, design, reference_ports, clocks, levels, free_inputs, width, cycles, arguments.patterns,
                  flop_count, gate_count, frontend, mirrors))
        sources = [cell_models([design, *blocks.values(), *references.values()], work), *arguments.model,
                   *arguments.block, arguments.netlist, reference_path, work / "scan_capture_tb.sv"]
        (work / "files.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
        (work / "scan_out.txt").unlink(missing_ok=True)
        (work / "gates.txt").unlink(missing_ok=True)
        command = arguments.simulator.format(files="files.f", top="scan_capture_tb")
        run = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True)
        (work / "simulation.log").write_text(run.stdout + run.stderr)

        received = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
        gate_lines = (work / "gates.txt").read_text().splitlines() if (work / "gates.txt").exists() else []
        captured = [read_values(work / f"captured_{pattern}.txt", flop_count) for pattern in range(arguments.patterns)]
        total_cycles = cycles * (arguments.patterns + 1)
        if run.returncode or len(received) != total_cycles or None in captured or len(gate_lines) != gate_count:
            failures.append(f"the simulation stopped after {len(received)} of {total_cycles} cycles,"
                            f" see {work / 'simulation.log'}")
        else:
            results = compare(chains, reference, references, top, chained, outputs_of, captured, received,
                              cycles, gate_lines, failures, blocks, design)

    # report
    print(f"{top}: {len(flat_flops)} chained flops on {len(chains)} chains of"
          f" {min(c.length for c in chains)} to {max(c.length for c in chains)},"
          f" {len(unchained)} registers outside the chains, {spares} spare cells passed over")
    if results:
        print(f"patterns {arguments.patterns}, one capture clock each with scan_en 0 and test_mode 1,"
              f" {cycles} shift cycles a pattern")
        print(f"flop captures: {results['compared']} compared, {results['matched']} matched,"
              f" {results['unknown']} unpredictable")
        for reason, count in sorted(results["reasons"].items()):
            print(f"    unpredictable, {reason}: {count} captures of {results['reason_flops'][reason]} flops")
        print("clock gates by kind: gates, captures with the gate open and shut, and register captures"
              " behind each")
        for kind, (count, opened, shut, unknown, open_registers, shut_registers) in sorted(results["kinds"].items()):
            print(f"    {kind:44s} {count:5d} gates  open {opened:5d}  shut {shut:5d}  unknown {unknown:4d}"
                  f"  registers open {open_registers:6d}  shut {shut_registers:6d}")
        for master, (count, opened, shut) in sorted(results["masters"].items()):
            print(f"    routed {master:37s} {count:5d} gates  open {opened:5d}  shut {shut:5d}")
        print(f"built gates seen both open and shut: {results['both'][0]} of {results['both'][1]}")
    print(f"preparation {prepared - started:.1f} s, simulation and comparison {time.time() - prepared:.1f} s")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"scan capture {top}: " + ("FAIL" if failures else
                                     f"PASS, {results['matched']} flop captures matched"))
    return 1 if failures else 0


def compare(chains, reference, references, top, chained, outputs_of, captured, received, cycles, gate_lines,
            failures, blocks, design):
    causes = Causes(references, top, chained, outputs_of)
    compared = matched = unknown = 0
    reasons = Counter()
    reason_flops = defaultdict(set)
    unexplained = []
    wrong = []
    patterns = len(captured)
    for pattern in range(patterns):
        words = received[(pattern + 1) * cycles:(pattern + 2) * cycles]
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                index = reference.flops.get(flop)
                if index is None:
                    continue
                expected = captured[pattern][index]
                word = words[chain.length - 1 - position]
                level = word[-1 - chain.index]
                got = "x" if level not in "01" else str(int(level) ^ chain.after(position))
                if expected not in ("0", "1"):
                    unknown += 1
                    found = causes.of_flop(flop)
                    if not found:
                        unexplained.append(flop)
                    for reason in found:
                        reasons[reason] += 1
                        reason_flops[reason].add(flop)
                    continue
                compared += 1
                if got == expected:
                    matched += 1
                else:
                    wrong.append((pattern, chain.index, position, flop, expected, got))
    if wrong:
        failures.append(f"{len(wrong)} of {compared} flop captures differ from the reference")
        for pattern, index, position, flop, expected, got in wrong[:20]:
            failures.append(f"pattern {pattern} chain {index} position {position + 1}: {flop} captured {got},"
                            f" the reference {expected}")
    if unexplained:
        failures.append(f"{len(unexplained)} reference values are unknown without a known cause,"
                        f" such as {unexplained[0]}")

    # clock gates of the reference by kind
    kinds_of = {}
    for module, netlist in references.items():
        kinds = gate_kinds(netlist)
        for flat, index in reference.gates.items():
            owner, _, name = flat.rpartition("/")
            owner_cell = top
            if owner:
                owner_cell = references[top].cells[owner.split("/")[0]][0]
            if owner_cell == module and name in kinds:
                kinds_of[flat] = kinds[name]
    kinds = defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    records = {}
    for flat, index in reference.gates.items():
        opened, shut, not_known = (int(field) for field in gate_lines[index].split())
        records[flat] = (opened, shut)
        kind, registers = kinds_of[flat]
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += opened
        entry[2] += shut
        entry[3] += not_known
        entry[4] += opened * registers
        entry[5] += shut * registers
    for kind, entry in kinds.items():
        if kind.startswith("built") and (entry[4] == 0 or entry[5] == 0):
            failures.append(f"no register behind a gate {kind} captured with its gate"
                            f" {'open' if entry[4] == 0 else 'shut'}")

    # the routed gates by cell, each with the enable of its reference gate
    masters = defaultdict(lambda: [0, 0, 0])
    levels = [("", design)] + [(f"{name}/", blocks[cell]) for name, (cell, _) in design.cells.items()
                               if cell in blocks]
    for prefix, level in levels:
        for name, (cell, _) in level.cells.items():
            if cell.startswith("ICG") and name.startswith(BUILT_GATE_PREFIX) and prefix + name in records:
                entry = masters[cell]
                entry[0] += 1
                entry[1] += records[prefix + name][0]
                entry[2] += records[prefix + name][1]
    built = [record for flat, record in records.items() if flat.rpartition("/")[2].startswith(BUILT_GATE_PREFIX)]
    both = sum(1 for opened, shut in built if opened and shut)
    return {"both": (both, len(built)), "compared": compared, "matched": matched, "unknown": unknown, "reasons": reasons,
            "reason_flops": {reason: len(flops) for reason, flops in reason_flops.items()},
            "kinds": {kind: tuple(entry) for kind, entry in kinds.items()},
            "masters": {master: tuple(entry) for master, entry in masters.items()}}


if __name__ == "__main__":
    sys.exit(main())
