# ----------------------------------------------------------------------------
# gds_merge.py   stream a DEF out with its cells' layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# A hardened block's layout holds cells that the design may use too, such
# as the standard cells.  Each of them is joined to the design's cell of
# the same name, and only cells that are still empty take the block's
# shapes and instances, so that no cell is held twice under a new name.
def merge_block(layout, path):
    library = db.Layout()
    library.read(path)
    layers = db.LayerMapping()
    layers.create_full(layout, library)

    merged = set()
    for source in library.top_cells():
        cells = {}
        for index in [source.cell_index()] + sorted(source.called_cells()):
            cell = library.cell(index)
            target = layout.cell(cell.name)
            if target is None:
                cells[index] = (layout.create_cell(cell.name), True)
            else:
                cells[index] = (target, target.is_empty())

        for index, (target, empty) in cells.items():
            if not empty:
                continue
            cell = library.cell(index)
            for layer in library.layer_indexes():
                target.shapes(layers.layer_mapping(layer)).insert(cell.shapes(layer))
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = cells[array.cell_index][0].cell_index()
                target.insert(array)
        merged.add(source.name)
    return merged


def main():
    arguments = parse_arguments()

    # The technology's own LEF list counts from the DEF's folder, so the
    # LEFs are given here with full paths, or the vias would be lost.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Components of the DEF come in as empty cells, and each takes its
    # layout from the first file that holds it.  Vias keep their shapes.
    components = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            components.add(cell.name)

    filled = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            name = source.name
            if name in filled or name not in components:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            filled.add(name)

    for path in arguments.block:
        filled |= merge_block(layout, path) & components

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = [name for name in components - filled if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(filled)} cells with layouts, top {top.name}")


if __name__ == "__main__":
    main()
