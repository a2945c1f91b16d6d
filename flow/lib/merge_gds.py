#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with every cell's layout taken from the kit's and the macros' GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="regular expression of cells that may lack a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            print(f"merge_gds: {path} is missing", file=sys.stderr)
            return 1

    # the technology's own LEF paths count from wherever KLayout runs, so the
    # LEFs are named here in full; cells stay empty until their GDS is read
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: {args.def_file} gives {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]

    # cell layouts fill the placeholders of the same name; a macro's GDS holds
    # the kit's cells again, and the copies that the kit's GDS already gave are skipped
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in allowed):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {layout.cells() - 1} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
