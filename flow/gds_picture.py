# ----------------------------------------------------------------------------
# gds_picture.py   small picture of a merged GDS
# ----------------------------------------------------------------------------
#
# Draws a few routing layers of a merged GDS through every level of its
# hierarchy, each layer in a colour of its own.  Instance frames and texts
# are left out, so the empty SRAM and front-end cells show as blank areas.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def layer_spec(text):
    """NAME=LAYER/DATATYPE:#RRGGBB"""
    try:
        name, rest = text.split("=")
        number, colour = rest.split(":")
        layer, datatype = (int(x) for x in number.split("/"))
        return name, layer, datatype, int(colour.lstrip("#"), 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected NAME=LAYER/DATATYPE:#RRGGBB, got {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layer", type=layer_spec, action="append", required=True,
                        help="NAME=LAYER/DATATYPE:#RRGGBB, drawn in the order given")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("empty-cell-dimension", "0")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    cell = layout.top_cell()

    # Only the named layers are drawn; a layer missing from the GDS is an
    # error, since the picture would then show less than it claims.
    present = {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}
    view.clear_layers()
    for name, layer, datatype, colour in args.layer:
        if (layer, datatype) not in present:
            sys.exit(f"{args.gds}: layer {name} ({layer}/{datatype}) holds no shape")
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = False
        props.width = 0
        view.insert_layer(view.end_layers(), props)

    view.min_hier_levels = 0
    view.max_hier_levels = 64
    view.zoom_fit()
    box = cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {cell.name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{args.width} x {height} pixels, layers {' '.join(l[0] for l in args.layer)}")


if __name__ == "__main__":
    main()
