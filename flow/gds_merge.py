import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--black-boxes", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    return parser.parse_args()


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def main():
    arguments = parse_arguments()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are given whole, since the technology file's own count from
    # the DEF's folder and a DEF read elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    # Via cells carry the design's name as well. The grid generator names a
    # via by its layers and cuts alone, so a macro's GDS can hold one of the
    # same name with other pads, which reading it would add to every copy here.
    options.lefdef_config.via_cellname_prefix = f"VIA_{arguments.top}_"
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # The cells come in from the DEF as LEF abstracts; they are emptied and
    # filled again from the kit's GDS. Vias that the DEF made stay.
    masters = set()
    vias = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            vias[cell.name] = shape_count(cell)
        else:
            cell.clear()
            masters.add(cell.name)
    for path in arguments.gds:
        layout.read(path)
        for name, count in vias.items():
            if shape_count(layout.cell(name)) != count:
                sys.exit(f"gds_merge: {path} has a cell {name}, which would add to the DEF's via")

    # The libraries' unused cells are left behind.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    black_boxes = re.compile(arguments.black_boxes) if arguments.black_boxes else None
    missing = []
    kept_empty = []
    for cell in merged.each_cell():
        if cell.name in masters and cell.is_empty():
            if black_boxes and black_boxes.fullmatch(cell.name):
                kept_empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(kept_empty):
        print(f"gds_merge: {name} stays a black box")
    for name in sorted(missing):
        print(f"gds_merge: {name} has no layout in the given GDS")
    if missing:
        sys.exit(1)

    # Without timestamps, equal layouts stream to equal files.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(arguments.gds_file, options)
    print(f"gds_merge: {arguments.gds_file}, {len(masters)} cells, {len(kept_empty)} black boxes")


if __name__ == "__main__":
    main()
