#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_list.py   reference pin list from a level's DEF
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import layout
from pin_table import natural_key


def main():
    parser = argparse.ArgumentParser(description="Writes each signal pin's layer and centre from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the list's header")
    arguments = parser.parse_args()

    design = layout.read_def(arguments.def_file)
    print(f"# Signal pins written by flow/pin_list.py from {arguments.source}")
    print("# pin layer x_um y_um (pin centre)")
    for name in sorted(design.pins, key=natural_key):
        pin = design.pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = layout.pin_shapes(pin)
        if len(shapes) != 1:
            sys.exit(f"pin {name} has {len(shapes)} shapes")
        layer, box = shapes[0]
        print(f"{name} {layer} {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}")


if __name__ == "__main__":
    main()
