#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_kinds.py   cells of a netlist by kind, with their area
# ----------------------------------------------------------------------------
#
#   cell_kinds.py [--hold-groups] NETLIST TOP LEF...
#
# Prints a reStructuredText table of the cells of module TOP by kind.  Pin
# directions and cell sizes come from the LEF views.  Fails on a cell
# without a view, a net with two drivers or an unread instance line.
# With --hold-groups the table counts the hold buffers by the pins that
# they delay and by the clocks of the two registers.

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLIP_FLOP   = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INVERTER    = re.compile(r"^INV")
BUFFER      = re.compile(r"^(BUF|HB)")
CLOCK_GATE  = re.compile(r"^ICG")
PHYSICAL    = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NAME  = re.compile(r"(^|\.)(clkbuf_|clkload|sram_clock_|ring_clock_delay_)")
HOLD_NAME   = re.compile(r"(^|\.)hold\d+$")
TIE         = re.compile(r"^TIE")

KINDS = [
    ("flops",          "flip-flops"),
    ("flop_inverters", "inverters that a flip-flop's output drives alone"),
    ("enable_muxes",   "enable multiplexers in front of registers"),
    ("clock_gates",    "clock gates"),
    ("clock_tree",     "clock tree buffers and inverters"),
    ("hold_buffers",   "hold buffers"),
    ("other_buffers",  "other buffers and inverters"),
    ("ties",           "tie cells"),
    ("other_logic",    "other logic"),
]


# ============================================================================
# Views
# ============================================================================

def read_lefs(paths):
    sizes, outputs, blocks = {}, defaultdict(set), set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        sys.exit("no cell sizes in the LEF views")
    return sizes, outputs, blocks


# ============================================================================
# Netlist
# ============================================================================

def module_text(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_instances(path, top):
    body = module_text(path, top)
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin_name, expression in pin.findall(connections):
            pins[pin_name] = net_names(expression)
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        sys.exit(f"{path}: no instances in {top}")
    return instances


# ============================================================================
# Kinds
# ============================================================================

def classify(instances, sizes, outputs, blocks):
    driver, loads = {}, defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        if master not in sizes:
            sys.exit(f"no view of {master} (instance {name})")
        for pin_name, nets in pins.items():
            for net in nets:
                if pin_name in outputs[master]:
                    if net in driver:
                        sys.exit(f"net {net} has two drivers")
                    driver[net] = (index, pin_name)
                else:
                    loads[net].append((index, pin_name))

    kind = {}
    flop_outputs = {}
    for index, (master, name, pins) in enumerate(instances):
        if PHYSICAL.match(master):
            kind[index] = "physical"
        elif master in blocks:
            kind[index] = "macros"
        elif FLIP_FLOP.match(master):
            kind[index] = "flops"
            flop_outputs[index] = [net for pin_name in ("QN", "Q") for net in pins.get(pin_name, [])]

    # An inverter whose input net has a flip-flop output as driver and the
    # inverter as its only load.  Scan inputs do not count as loads, and
    # repair buffers on the way are followed.
    def functional_loads(net):
        return [(load, pin_name) for load, pin_name in loads[net]
                if not (pin_name == "SI" and FLIP_FLOP.match(instances[load][0]))]

    def through_buffers(net, depth=4):
        found = {net}
        for load, _ in functional_loads(net):
            if depth and BUFFER.match(instances[load][0]) and load not in kind:
                for out in instances[load][2].get("Y", []):
                    found |= through_buffers(out, depth - 1)
        return found

    own_outputs = defaultdict(set)
    for index, nets in flop_outputs.items():
        for net in nets:
            reached = through_buffers(net)
            own_outputs[index] |= reached
            readers = [item for item in (functional_loads(n) for n in reached) for item in item
                       if not BUFFER.match(instances[item[0]][0])]
            if len(readers) != 1:
                continue
            load, _ = readers[0]
            if INVERTER.match(instances[load][0]) and load not in kind:
                kind[load] = "flop_inverters"
                for out in instances[load][2].get("Y", []):
                    own_outputs[index] |= through_buffers(out)

    # The cell in front of a register's D that also reads the register,
    # past buffers and one inverter.
    for index in flop_outputs:
        data = instances[index][2].get("D", [])
        candidate = None
        net = data[0] if data else None
        for _ in range(6):
            if net not in driver:
                candidate = None
                break
            candidate, _ = driver[net]
            master = instances[candidate][0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inner = instances[candidate][2].get("A", [])
            net = inner[0] if inner else None
        if candidate is None or candidate in kind:
            continue
        inputs = {net for pin_name, nets in instances[candidate][2].items()
                  if pin_name not in outputs[instances[candidate][0]] for net in nets}
        if inputs & own_outputs[index]:
            kind[candidate] = "enable_muxes"

    for index, (master, name, pins) in enumerate(instances):
        if index in kind:
            continue
        if CLOCK_GATE.match(master):
            kind[index] = "clock_gates"
        elif CLOCK_NAME.search(name) and (BUFFER.match(master) or INVERTER.match(master)):
            kind[index] = "clock_tree"
        elif HOLD_NAME.search(name):
            kind[index] = "hold_buffers"
        elif BUFFER.match(master) or INVERTER.match(master):
            kind[index] = "other_buffers"
        elif TIE.match(master):
            kind[index] = "ties"
        else:
            kind[index] = "other_logic"
    return kind


# ============================================================================
# Hold buffer groups
# ============================================================================

DELAY_TAP = re.compile(r"\.delay_(re|im)\[")


def clock_source(instances, driver, index):
    """Built gate, RTL gate or tree behind a register's clock pin."""
    nets = instances[index][2].get("CLK", [])
    if not nets or nets[0] not in driver:
        return ("port", None)
    source, _ = driver[nets[0]]
    master, name, _ = instances[source]
    if CLOCK_GATE.match(master):
        return ("built gate" if name.startswith("clockgate") else "RTL gate", source)
    return ("tree", source)


def hold_groups(instances, outputs, blocks, kind):
    driver, loads = {}, defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin_name, nets in pins.items():
            for net in nets:
                if pin_name in outputs[master]:
                    driver[net] = (index, pin_name)
                else:
                    loads[net].append((index, pin_name))

    def is_hold(index):
        return kind[index] == "hold_buffers"

    heads = [index for index in kind if is_hold(index)
             and not (instances[index][2]["A"][0] in driver and is_hold(driver[instances[index][2]["A"][0]][0]))]
    groups, buffers, ends = Counter(), Counter(), Counter()
    for head in heads:
        chain, pending, reached = [], [head], []
        while pending:
            index = pending.pop()
            chain.append(index)
            for net in instances[index][2].get("Y", []):
                if not loads[net]:
                    reached.append((None, "port"))
                for load, pin_name in loads[net]:
                    (pending if is_hold(load) else reached).append((load, pin_name) if not is_hold(load) else load)
        if not reached:
            sys.exit(f"hold buffer {instances[head][1]} reaches no pin")

        source_net = instances[head][2]["A"][0]
        launch = driver.get(source_net, (None, None))[0]
        launch_clock = clock_source(instances, driver, launch) if launch is not None and kind[launch] == "flops" else None
        load, pin_name = reached[0]
        past_logic = ""
        for _ in range(4):
            if load is None or kind[load] in ("flops", "macros"):
                break
            following = [item for net in instances[load][2].get("Y", []) for item in loads[net]]
            if not following:
                break
            load, pin_name = following[0]
            past_logic = " past logic"
        if load is None:
            end = "output port"
        elif instances[load][0] in blocks:
            end = "SRAM input" + past_logic
        elif kind[load] != "flops":
            end = "logic"
        elif pin_name == "SI":
            end = "scan input"
        elif DELAY_TAP.search(instances[load][1]):
            end = "delay-line tap" + past_logic
        else:
            end = "register data" + past_logic
        if load is not None and kind[load] == "flops":
            capture, capture_source = clock_source(instances, driver, load)
            if launch_clock is None:
                relation = "through logic"
            elif launch_clock[1] == capture_source:
                relation = "same clock net"
            else:
                relation = f"from {launch_clock[0]}"
            group = (end, f"behind {capture}", relation)
        else:
            group = (end, "", "direct" if launch_clock else "through logic")
        groups[group] += 1
        buffers[group] += len(chain)
        ends[group] += len(reached)

    print(f"{'=' * 27}  {'=' * 18}  {'=' * 22}  {'=' * 7}  {'=' * 6}")
    print(f"{'Delayed pin':27}  {'Capture clock':18}  {'Launch':22}  {'Buffers':>7}  {'Pins':>6}")
    print(f"{'=' * 27}  {'=' * 18}  {'=' * 22}  {'=' * 7}  {'=' * 6}")
    for group, count in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{group[0]:27}  {group[1]:18}  {group[2]:22}  {count:7d}  {ends[group]:6d}")
    print(f"{'total':27}  {'':18}  {'':22}  {sum(buffers.values()):7d}  {sum(ends.values()):6d}")
    print(f"{'=' * 27}  {'=' * 18}  {'=' * 22}  {'=' * 7}  {'=' * 6}")


def main():
    arguments = sys.argv[1:]
    grouped = "--hold-groups" in arguments
    arguments = [argument for argument in arguments if argument != "--hold-groups"]
    if len(arguments) < 3:
        sys.exit("usage: cell_kinds.py [--hold-groups] NETLIST TOP LEF...")
    sizes, outputs, blocks = read_lefs(arguments[2:])
    instances = read_instances(arguments[0], arguments[1])
    kind = classify(instances, sizes, outputs, blocks)
    if grouped:
        hold_groups(instances, outputs, blocks, kind)
        return

    count, area = Counter(), Counter()
    for index, (master, _, _) in enumerate(instances):
        count[kind[index]] += 1
        area[kind[index]] += sizes[master]

    cells = sum(count[key] for key, _ in KINDS)
    total = sum(area[key] for key, _ in KINDS)
    print(f"{'=' * 50}  {'=' * 7}  {'=' * 10}")
    print(f"{'Kind':50}  {'Cells':>7}  {'Area um2':>10}")
    print(f"{'=' * 50}  {'=' * 7}  {'=' * 10}")
    for key, title in KINDS:
        print(f"{title:50}  {count[key]:7d}  {area[key]:10.1f}")
    print(f"{'cells other than macros and physical cells':50}  {cells:7d}  {total:10.1f}")
    print(f"{'macros':50}  {count['macros']:7d}  {area['macros']:10.1f}")
    print(f"{'physical cells (taps, end caps, fill)':50}  {count['physical']:7d}  {area['physical']:10.1f}")
    print(f"{'=' * 50}  {'=' * 7}  {'=' * 10}")


if __name__ == "__main__":
    main()
