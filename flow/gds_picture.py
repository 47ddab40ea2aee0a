# ----------------------------------------------------------------------------
# gds_picture.py   small picture of a merged GDS
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", action="append", required=True,
                        help="layer name in the properties file to draw; the others are left out")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Rails, implants and the upper grid turn a small picture into one
    # colour, so only the named layers are drawn.
    shown = set()
    for layer in view.each_layer():
        names = set(layer.name.split()) & set(args.show)
        layer.visible = bool(names)
        shown |= names
    missing = set(args.show) - shown
    if missing:
        sys.exit(f"the layers {sorted(missing)} are not in {args.layers}")

    cell = view.cellview(index).layout().top_cell()
    box = cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {cell.name}, {box.width():.2f} x {box.height():.2f} um, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
