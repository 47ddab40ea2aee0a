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
                if layer not in widths:
                    raise PinTableError(f"pin group {group}: no width for {layer}")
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


def read_pin_list(path):
    """Each pin's layer and centre from a reference pin list."""
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise PinTableError(f"{path} line {number} is not 'pin layer x y': {line.strip()}")
        try:
            pins[words[0]] = (words[1], float(words[2]), float(words[3]))
        except ValueError:
            raise PinTableError(f"{path} line {number} has no place: {line.strip()}") from None
    if not pins:
        raise PinTableError(f"{path} lists no pin")
    return pins


def compare_pin_list(reference, actual):
    """Failures where a pin stands off its place in the reference list."""
    failures = []
    for name in sorted(set(actual) ^ set(reference), key=natural_key):
        failures.append(f"pin {name} is {'missing' if name in reference else 'not in the reference list'}")
    for name in sorted(set(actual) & set(reference), key=natural_key):
        layer, x, y = reference[name]
        shapes = actual[name]
        centres = [(shape_layer, (b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for shape_layer, b in shapes]
        if len(centres) != 1 or centres[0][0] != layer or abs(centres[0][1] - x) > TOLERANCE_UM \
                or abs(centres[0][2] - y) > TOLERANCE_UM:
            found = ", ".join(f"{c[0]} ({c[1]:.3f}, {c[2]:.3f})" for c in centres) or "no shape"
            failures.append(f"pin {name} stands at {found}, not at its reference place {layer} ({x:.3f}, {y:.3f})")
    return failures


def read_tracks(def_file):
    """Each layer's track grids, as {(layer, axis): [(start, count, step)]} in um."""
    text = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise PinTableError(f"{def_file} gives no units")
    dbu = float(units.group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start) / dbu, int(count), int(step) / dbu))
    return tracks


def off_track_pins(actual, tracks):
    """Failures where a pin's centre stands between the tracks of its layer."""
    failures = []
    for name in sorted(actual, key=natural_key):
        for layer, (x0, y0, x1, y1) in actual[name]:
            axis, along = ("Y", (y0 + y1) / 2) if x1 - x0 > y1 - y0 else ("X", (x0 + x1) / 2)
            grids = tracks.get((layer, axis))
            if not grids:
                failures.append(f"pin {name}: {layer} has no {axis} tracks")
                continue
            if not any(abs((along - start) / step - round((along - start) / step)) * step < TOLERANCE_UM
                       and 0 <= round((along - start) / step) < count for start, count, step in grids):
                failures.append(f"pin {name} at {along:.3f} um stands off the {layer} tracks")
    return failures
