# -----------------------------------------------------------------------------
# pin_table.py   planned pin places from a floorplan script
# -----------------------------------------------------------------------------

import re
from fnmatch import fnmatchcase
from pathlib import Path

EDGES = ("east", "north")
TOLERANCE_UM = 0.0005
GROUP_LINE = re.compile(r"\s*(\w+)\s+(\w+)\s+(M\d)\s+(\d+(?:\.\d+)?)\s+\{([^{}]*)\}\s*$")


class PinTableError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_pin_groups(path):
    """The pin pitch, depth and groups that a floorplan script places."""
    text = Path(path).read_text()
    values = {}
    for key in ("pin_pitch", "pin_depth"):
        match = re.search(rf"^set {key}\s+(\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            raise PinTableError(f"{path} sets no {key}")
        values[key] = float(match.group(1))

    block = re.search(r"^set pin_groups \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise PinTableError(f"{path} has no pin_groups table")
    groups = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = GROUP_LINE.match(line)
        if not match or match.group(2) not in EDGES:
            raise PinTableError(f"unreadable pin group line: {line.strip()}")
        name, edge, layer, first, patterns = match.groups()
        groups.append((name, edge, layer, float(first), patterns.split()))
    if not groups:
        raise PinTableError(f"{path} has an empty pin_groups table")
    return values["pin_pitch"], values["pin_depth"], groups


def planned_pins(groups, pitch, depth, widths, names, die):
    """Each planned pin as (layer, box) in um, for the DEF's signal pins."""
    x1, y1 = die[2], die[3]
    planned = {}
    for group, edge, layer, first, patterns in groups:
        index = 0
        for pattern in patterns:
            if "*" in pattern:
                glob = pattern.replace("[", "[[]").replace("[[]*]", "[[]*[]]")
                matches = sorted((name for name in names if fnmatchcase(name, glob)), key=natural_key)
            else:
                matches = [name for name in names if name == pattern]
            if not matches:
                raise PinTableError(f"pin group {group}: no pin matches {pattern}")
            for name in matches:
                along = first + index * pitch
                width = widths[layer]
                if edge == "east":
                    box = (x1 - depth, along - width / 2, x1, along + width / 2)
                else:
                    box = (along - width / 2, y1 - depth, along + width / 2, y1)
                if name in planned:
                    raise PinTableError(f"pin {name} stands in two groups")
                planned[name] = (layer, box)
                index += 1
    return planned


def compare_pins(planned, actual):
    """Failures where a pin's shapes differ from its planned place."""
    failures = []
    for name in sorted(set(actual) - set(planned), key=natural_key):
        failures.append(f"pin {name} is in no planned pin group")
    for name in sorted(set(planned) - set(actual), key=natural_key):
        failures.append(f"planned pin {name} is missing")
    for name in sorted(set(planned) & set(actual), key=natural_key):
        layer, box = planned[name]
        shapes = actual[name]
        if len(shapes) != 1 or shapes[0][0] != layer or any(
                abs(value - want) > TOLERANCE_UM for value, want in zip(shapes[0][1], box)):
            found = ", ".join(f"{shape_layer} ({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})"
                              for shape_layer, b in shapes) or "no shape"
            failures.append(f"pin {name} stands at {found}, not at its planned {layer} "
                            f"({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})")
    return failures
