#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--black-box", default="", help="cells that have no layout (regular expression)")
    parser.add_argument("--pin-layers", default="", help="GDS layers whose pin shapes are also drawn as metal")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEFs by full path.
    # The technology file names its LEF relative to the DEF, so a DEF from
    # another folder would lose every via without an error.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # Empty the cells that the LEFs drew, and fill them from the cells' GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.cells:
        print(f"stream: merging {gds}")
        layout.read(gds)

    # Copy the design alone into the output, leaving the library's unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"stream: {cell.name} stays a black box")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
    for cell in result.top_cells():
        if cell.cell_index() != result_top.cell_index():
            print(f"stream: error: {cell.name} is placed nowhere")
            errors += 1

    # Draw the pins of the top as metal too, so that the rule deck and the
    # next level's wires see them
    copied = 0
    for layer in [int(value) for value in args.pin_layers.split(",") if value]:
        pins = result.find_layer(layer, args.pin_datatype)
        if pins is None:
            continue
        metal = result.layer(layer, 0)
        for shape in result_top.shapes(pins).each():
            result_top.shapes(metal).insert(shape)
            copied += 1
    print(f"stream: {copied} pin shapes drawn as metal")

    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")
    result.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
