# -----------------------------------------------------------------------------
# netlist.py   reader for flat gate-level Verilog netlists
# -----------------------------------------------------------------------------

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def split_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, widths))
        return bits
    if "'" in expression:
        size = int(expression.split("'")[0])
        return ["const"] * size
    if expression in widths and widths[expression] > 1 and "[" not in expression:
        return [f"{expression}[{index}]" for index in range(widths[expression] - 1, -1, -1)]
    return [expression.lstrip("\\").strip()]


class Netlist:
    def __init__(self, path, outputs_of=None):
        text = open(path).read()
        self.widths = {}
        self.ports = {}
        for direction, _, msb, lsb, names in PORT.findall(text):
            width = int(msb) - int(lsb) + 1 if msb else 1
            for name in names.split(","):
                self.widths[name.strip()] = width
                self.ports[name.strip()] = direction
        for msb, lsb, name in re.findall(r"^\s*wire\s*\[(\d+):(\d+)\]\s*([^;\s]+);", text, re.M):
            self.widths[name] = int(msb) - int(lsb) + 1
        self.cells = {}
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        outputs_of = outputs_of or {}
        body = text[text.index(";") + 1:]
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            end = body.index(");", match.end())
            pins = {}
            for pin, expression in PIN.findall(body[match.end():end + 1]):
                pins[pin] = split_bits(expression, self.widths)
            self.cells[name] = (cell, pins)
            macro_outputs = outputs_of.get(cell)
            for pin, bits in pins.items():
                is_output = pin in macro_outputs if macro_outputs is not None else pin in OUTPUT_PINS
                for index, net in enumerate(reversed(bits)):
                    if net == "const":
                        continue
                    end_point = (name, pin, index)
                    (self.drivers if is_output else self.sinks)[net].append(end_point)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.sinks[right.lstrip("\\")].append(("assign", left.lstrip("\\"), 0))

    def is_register(self, name):
        cell = self.cells[name][0]
        return cell.startswith(REGISTER_PREFIXES)

    def pin_nets(self, name, pin):
        return list(reversed(self.cells[name][1].get(pin, [])))

    def output_nets(self, name, outputs_of=None):
        cell, pins = self.cells[name]
        names = outputs_of.get(cell) if outputs_of and cell in outputs_of else OUTPUT_PINS
        nets = []
        for pin, bits in pins.items():
            if pin in names:
                nets.extend(bit for bit in bits if bit != "const")
        return nets
