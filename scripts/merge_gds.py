#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Macros are taken from their GDS alone. The LEF views stand in for
    # nothing, so a cell without a layout is found below.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell must have a layout of its own
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and name not in args.allow_empty)
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty[:20])}")

    layout.write(args.output)
    print(f"{args.output}: top cell {top.name}, {len(used)} cell types")


if __name__ == "__main__":
    main()
