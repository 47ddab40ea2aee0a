# -----------------------------------------------------------------------------
# chain_table.py   reader for the scan chain tables of the hand-off
# -----------------------------------------------------------------------------

import re
from pathlib import Path

SPARE_PREFIX = "spare_"

CHAIN = re.compile(r"^chain (\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+clock (\S+)\s+length (\d+)"
                   r"\s+lockups (\d+)\s+inversions (\d+)$")
ELEMENT = re.compile(r"^(\d+)\s+(flop|lockup|block)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$")
END = re.compile(r"^end\s+port\s+(\d+)\s+scan_out\[(\d+)\]$")
SETTING = re.compile(r"^(design|shift_clock|mode|chains|spare_cells)\s+(.+)$")


class TableError(Exception):
    pass


class Element:
    def __init__(self, kind, path, name, master, input_pin, output_pin, bits):
        self.kind = kind
        self.path = path
        self.name = name
        self.master = master
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.bits = bits


class TableChain:
    def __init__(self, index, clock, length, lockups, inversions):
        self.index = index
        self.clock = clock
        self.length = length
        self.lockups = lockups
        self.inversions = inversions
        self.elements = []
        self.end_path = None


class ChainTable:
    """One level's table: its chains, each element with the inverters on the
    wire into it, and the shift and capture settings."""

    def __init__(self, path):
        self.path = Path(path)
        self.design = None
        self.shift_clock = []
        self.modes = {}
        self.chains = []
        declared = None
        chain = None
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{self.path}:{number}"
            match = SETTING.match(line)
            if match and chain is None:
                key, value = match.groups()
                if key == "design":
                    self.design = value
                elif key == "shift_clock":
                    self.shift_clock = value.split()
                elif key == "chains":
                    declared = int(value)
                elif key == "mode":
                    fields = value.split()
                    if len(fields) != 5 or fields[1] != "test_mode" or fields[3] != "scan_en":
                        raise TableError(f"{where}: unreadable mode line")
                    self.modes[fields[0]] = {"test_mode": int(fields[2]), "scan_en": int(fields[4])}
                continue
            match = CHAIN.match(line)
            if match:
                index, bit_in, bit_out = (int(value) for value in match.group(1, 2, 3))
                if chain is not None and chain.end_path is None:
                    raise TableError(f"{where}: chain {chain.index} has no end line")
                if not index == bit_in == bit_out == len(self.chains):
                    raise TableError(f"{where}: chain {index} is out of order or joins other ports")
                chain = TableChain(index, match.group(4), *(int(value) for value in match.group(5, 6, 7)))
                self.chains.append(chain)
                continue
            match = ELEMENT.match(line)
            if match and chain is not None and chain.end_path is None:
                position = int(match.group(1))
                if position != len(chain.elements) + 1:
                    raise TableError(f"{where}: position {position} out of order")
                kind, path, name, master, input_pin, output_pin, bits = match.group(2, 3, 4, 5, 6, 7, 8)
                chain.elements.append(Element(kind, int(path), name, master, input_pin, output_pin, int(bits)))
                continue
            match = END.match(line)
            if match and chain is not None and int(match.group(2)) == chain.index:
                chain.end_path = int(match.group(1))
                continue
            raise TableError(f"{where}: unparsed line: {line}")
        if self.design is None:
            raise TableError(f"{self.path}: no design line")
        if declared is None or declared != len(self.chains) or not self.chains:
            raise TableError(f"{self.path}: {len(self.chains)} chains, but the table declares {declared}")
        if chain.end_path is None:
            raise TableError(f"{self.path}: chain {chain.index} has no end line")
        for mode in ("shift", "capture"):
            if mode not in self.modes:
                raise TableError(f"{self.path}: no {mode} mode line")


class FlatChain:
    """A chain through every level, flops named owner/instance, with the
    inversions from scan_in to each flop's input (`before`)."""

    def __init__(self, index):
        self.index = index
        self.flops = []
        self.before = []
        self.latches = 0
        self.inversions = 0

    @property
    def length(self):
        return len(self.flops)

    def after(self, position):
        """Inversions from the flop's stored value to scan_out."""
        return (self.inversions - self.before[position]) % 2


def read_tables(paths):
    tables = {}
    for path in paths:
        table = ChainTable(path)
        tables[table.design] = table
    return tables


def flatten(tables, design):
    """Every chain of `design`, with each block element replaced by the
    chain of the block's own table.  The lengths and inversions that each
    table states must agree with its elements."""
    for table in tables.values():
        for chain in table.chains:
            if _stated_parity(tables, chain) != chain.inversions:
                raise TableError(f"{table.design} chain {chain.index}: the table states {chain.inversions}"
                                 f" inversions, its elements give {_stated_parity(tables, chain)}")
    chains = []
    for chain in tables[design].chains:
        flat = FlatChain(chain.index)
        flat.inversions = _walk(tables, design, chain, flat, "", 0)
        chains.append(flat)
    return chains


def _stated_parity(tables, chain):
    total = chain.end_path
    for element in chain.elements:
        total += element.path + (element.output_pin == "QN" and element.kind == "flop")
        if element.kind == "block":
            if element.master not in tables:
                raise TableError(f"chain {chain.index}: no table for block {element.master}")
            total += tables[element.master].chains[int(element.input_pin[8:-1])].inversions
    return total


def _walk(tables, design, chain, flat, prefix, parity):
    length = 0
    lockups = 0
    for element in chain.elements:
        parity = (parity + element.path) % 2
        if element.kind == "flop":
            flat.flops.append(prefix + element.name)
            flat.before.append(parity)
            parity = (parity + (element.output_pin == "QN")) % 2
            length += 1
        elif element.kind == "lockup":
            flat.latches += 1
            lockups += 1
        else:
            if element.master not in tables:
                raise TableError(f"{design} chain {chain.index}: no table for block {element.master}")
            inner = tables[element.master]
            bit = int(element.input_pin[8:-1])
            if bit >= len(inner.chains) or element.output_pin != f"scan_out[{bit}]":
                raise TableError(f"{design} chain {chain.index}: {element.name} has no chain {bit}")
            start = flat.length
            parity = _walk(tables, element.master, inner.chains[bit], flat, f"{prefix}{element.name}/", parity)
            if flat.length - start != element.bits:
                raise TableError(f"{design} chain {chain.index}: {element.name} holds {flat.length - start}"
                                 f" bits, not the {element.bits} of the table")
            length += element.bits
    if length != chain.length or lockups != chain.lockups:
        raise TableError(f"{design} chain {chain.index}: the table states {chain.length} bits and"
                         f" {chain.lockups} lockups, its elements give {length} and {lockups}")
    return (parity + chain.end_path) % 2
