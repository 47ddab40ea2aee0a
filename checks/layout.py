# -----------------------------------------------------------------------------
# layout.py   readers for LEF abstracts and placed or routed DEF
# -----------------------------------------------------------------------------

import re
from pathlib import Path

# Each orientation maps a rectangle of a master of width w and height h into
# the placed outline, whose lower left corner is the placement point.
ORIENT = {
    "N":  lambda x0, y0, x1, y1, w, h: (x0, y0, x1, y1),
    "S":  lambda x0, y0, x1, y1, w, h: (w - x1, h - y1, w - x0, h - y0),
    "FN": lambda x0, y0, x1, y1, w, h: (w - x1, y0, w - x0, y1),
    "FS": lambda x0, y0, x1, y1, w, h: (x0, h - y1, x1, h - y0),
    "W":  lambda x0, y0, x1, y1, w, h: (h - y1, x0, h - y0, x1),
    "E":  lambda x0, y0, x1, y1, w, h: (y0, w - x1, y1, w - x0),
    "FW": lambda x0, y0, x1, y1, w, h: (y0, x0, y1, x1),
    "FE": lambda x0, y0, x1, y1, w, h: (h - y1, w - x1, h - y0, w - x0),
}
DEF_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def overlap(a, b):
    """Area shared by two rectangles; touching edges share none."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.directions = {}
        self.obstructions = []


def read_lef(paths):
    """Masters with their size, pin shapes and obstructions, the routing
    layers' default widths and the fixed vias, all in microns.  Every
    top-level statement of a LEF starts in the first column."""
    masters = {}
    widths = {}
    vias = {}
    for path in paths:
        kind = name = pin = layer = None
        in_obstruction = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if not line[0].isspace():
                kind, name = (key, words[1]) if len(words) > 1 and key != "END" else (None, None)
                if kind == "MACRO":
                    masters[name] = Master(name)
                    pin = None
                    in_obstruction = False
                elif kind == "VIA":
                    vias[name] = []
                continue
            if kind == "LAYER" and key == "WIDTH":
                widths.setdefault(name, float(words[1]))
            elif kind == "VIA" and key == "LAYER":
                layer = words[1]
            elif kind == "VIA" and key == "RECT":
                vias[name].append((layer, tuple(float(value) for value in words[1:5])))
            elif kind == "MACRO":
                master = masters[name]
                if key == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = []
                elif key == "USE" and pin:
                    master.uses[pin] = words[1]
                elif key == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif key == "OBS":
                    pin = None
                    in_obstruction = True
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and in_obstruction:
                    master.obstructions.append((layer, tuple(float(value) for value in words[1:5])))
                elif key == "RECT" and pin:
                    master.pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    return masters, widths, vias


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.placement_blockages = []
        self.special = {}
        self.nets = {}
        self.vias = {}


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"\nEND {section}", start.end())
    body = text[start.end():end]
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip()]


def points(tokens, index):
    """The numbers of one parenthesized group and the index after it."""
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    return values, index + 1


def routing(tokens, special, dbu):
    """Wires and vias of a net's routing statement: wires as (layer, width or
    None, points), vias as (name, point)."""
    wires = []
    vias = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            break
        layer = tokens[index + 1]
        index += 2
        width = None
        if special:
            width = float(tokens[index]) / dbu
            index += 1
        path = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "(":
                values, index = points(tokens, index)
                x = path[-1][0] if values[0] == "*" else float(values[0]) / dbu
                y = path[-1][1] if values[1] == "*" else float(values[1]) / dbu
                path.append((x, y))
            elif token == "RECT":
                values, index = points(tokens, index + 1)
                x, y = path[-1]
                box = [float(value) / dbu for value in values]
                wires.append((layer, 0.0, [(x + box[0], y + box[1]), (x + box[2], y + box[3])], "rect"))
            elif token == "VIRTUAL":
                values, index = points(tokens, index + 1)
                if len(path) > 1:
                    wires.append((layer, width, path, "path"))
                path = [(float(values[0]) / dbu, float(values[1]) / dbu)]
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in ("NEW", "+", ";"):
                break
            else:
                vias.append((token, path[-1]))
                index += 1
        if len(path) > 1:
            wires.append((layer, width, path, "path"))
        if index >= len(tokens) or tokens[index] != "NEW":
            while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
                index += 1
    return wires, vias


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design.dbu = float(units.group(1))
    dbu = design.dbu
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design.die = tuple(float(value) / dbu for value in die.groups())

    for tokens in statements(text, "VIAS"):
        name = tokens[1]
        shapes = []
        if "VIARULE" in tokens:
            value = {tokens[i + 1]: tokens[i + 2:i + 6] for i, token in enumerate(tokens) if token == "+"}
            cut_x, cut_y = (float(v) / dbu for v in value["CUTSIZE"][:2])
            space_x, space_y = (float(v) / dbu for v in value["CUTSPACING"][:2])
            bottom, _, top = value["LAYERS"][:3]
            enclosure = [float(v) / dbu for v in value["ENCLOSURE"][:4]]
            rows, columns = (int(v) for v in value.get("ROWCOL", ["1", "1"])[:2])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes.append((bottom, (-width / 2 - enclosure[0], -height / 2 - enclosure[1],
                                    width / 2 + enclosure[0], height / 2 + enclosure[1])))
            shapes.append((top, (-width / 2 - enclosure[2], -height / 2 - enclosure[3],
                                 width / 2 + enclosure[2], height / 2 + enclosure[3])))
        for index, token in enumerate(tokens):
            if token == "RECT" and tokens[index - 1] == "+":
                numbers = [float(value) / dbu for value in tokens[index + 2:index + 10]
                           if value not in ("(", ")")][:4]
                shapes.append((tokens[index + 1], tuple(numbers)))
        design.vias[name] = shapes

    for tokens in statements(text, "COMPONENTS"):
        name = tokens[1].replace("\\", "")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu, tokens[index + 5])
        design.components[name] = {"master": tokens[2], "place": place}

    for tokens in statements(text, "PINS"):
        name = tokens[1].replace("\\", "")
        pin = {"net": None, "use": "SIGNAL", "special": "SPECIAL" in tokens, "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "PORT" or (token == "LAYER" and port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if token == "LAYER":
                values = [float(value) / dbu for value in tokens[index + 2:index + 10] if value not in ("(", ")")]
                port["shapes"].append((tokens[index + 1], tuple(values[:4])))
            elif token in ("PLACED", "FIXED", "COVER"):
                port["place"] = (float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu, tokens[index + 5])
                if "PORT" not in tokens:
                    port = None
            index += 1
        design.pins[name] = pin

    for tokens in statements(text, "BLOCKAGES"):
        numbers = [float(value) / dbu for value in tokens if re.fullmatch(r"-?\d+", value)]
        box = tuple(numbers[-4:])
        if tokens[1] == "LAYER":
            design.blockages.append((tokens[2], box))
        elif tokens[1] == "PLACEMENT":
            design.placement_blockages.append(box)

    for section, special, target in (("SPECIALNETS", True, design.special), ("NETS", False, design.nets)):
        for tokens in statements(text, section):
            name = tokens[1].replace("\\", "")
            head = " ".join(tokens[:tokens.index("+")] if "+" in tokens else tokens)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            wires, vias = routing(tokens, special, dbu)
            target[name] = {"connections": [(instance.replace("\\", ""), pin) for instance, pin in connections],
                            "use": use, "wires": wires, "vias": vias}
    return design


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

def placed_box(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]].size
    x, y, orient = component["place"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_shapes(design, masters, name, shapes):
    """A master's shapes, as (layer, box), at a component's place."""
    component = design.components[name]
    width, height = masters[component["master"]].size
    x, y, orient = component["place"]
    placed = []
    for layer, box in shapes:
        x0, y0, x1, y1 = ORIENT[orient](*box, width, height)
        placed.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return placed


def pin_shapes(pin):
    """A DEF pin's shapes, as (layer, box), at each port's place."""
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [(x0, y0), (x1, y1)]
            turned = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
                      "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
                      "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
            moved = [turned(a, b) for a, b in corners]
            shapes.append((layer, (x + min(p[0] for p in moved), y + min(p[1] for p in moved),
                                   x + max(p[0] for p in moved), y + max(p[1] for p in moved))))
    return shapes


def net_shapes(net, widths, via_shapes):
    """A routed net's metal and cut shapes, as (layer, box).  Paths of
    regular nets run half their width past each end, special ones do not."""
    shapes = []
    for layer, width, path, kind in net["wires"]:
        if kind == "rect":
            (x0, y0), (x1, y1) = path
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            continue
        special = width is not None
        half = (width if special else widths.get(layer, 0.0)) / 2
        extension = 0.0 if special else half
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            if y0 == y1:
                shapes.append((layer, (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)))
            else:
                shapes.append((layer, (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)))
    for name, (x, y) in net["vias"]:
        for layer, (x0, y0, x1, y1) in via_shapes.get(name, []):
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return shapes
