#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and the blocks' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def cells_below(layout, cell_index):
    """Indices of every cell instantiated under a cell, at any depth."""
    found = set()
    pending = [cell_index]
    while pending:
        for child in layout.cell(pending.pop()).each_child_cell():
            if child not in found:
                found.add(child)
                pending.append(child)
    return found


def has_shapes(layout, cell_index):
    """True if a cell or anything below it holds a shape."""
    for index in [cell_index, *cells_below(layout, cell_index)]:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block that must come with its own layout")
    parser.add_argument("--allow-empty", default="", help="cells that may stay black boxes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Refuse to start without every input
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = path
    missing = [path for path in [args.def_file, args.lyt, *args.lef, *args.gds, *blocks.values()]
               if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"stream: missing input {path}", file=sys.stderr)
        print("stream: no GDS written", file=sys.stderr)
        return 1

    # Read the DEF, taking each cell from the given layouts
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in [*args.gds, *blocks.values()]]
    config.macro_resolution_mode = 0
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream: the DEF has no cell {args.top}", file=sys.stderr)
        return 1

    # Check that every cell has a layout and that each block has its own
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = cells_below(layout, top.cell_index())
    names = {layout.cell(index).name: index for index in used}
    for name, path in blocks.items():
        base = [index for cell_name, index in names.items() if cell_name == name or cell_name.startswith(name + "$")]
        if not base:
            print(f"stream: block {name} is not placed in {args.top}", file=sys.stderr)
            errors += 1
        elif not any(has_shapes(layout, index) for index in base):
            print(f"stream: block {name} is empty, although {path} was given", file=sys.stderr)
            errors += 1
    empty = 0
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} stays a black box")
                continue
            print(f"stream: cell {cell.name} has no layout", file=sys.stderr)
            empty += 1
    errors += empty
    if errors:
        print(f"stream: {errors} faults, no GDS written", file=sys.stderr)
        return 1

    # Write the top and all below it
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".part"
    layout.write(partial, db.SaveLayoutOptions())
    os.replace(partial, args.out)
    print(f"stream: wrote {args.out} with {len(used)} cells below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
