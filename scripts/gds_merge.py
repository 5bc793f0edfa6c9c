"""Stream a routed DEF to GDS with the layouts of the kit's cells.

Run with the klayout Python module: gds_merge.py DEF OUT.gds --lef L1 L2 ... --gds G1 G2 ...
--tech names the kit's KLayout technology file, whose layer map the DEF reader takes.
Cells that have no layout in the given GDS files fail the merge unless --allow-empty matches them.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # The DEF reader fills each cell with its LEF abstract; the kit's layouts take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    empty = []
    allow_empty = re.compile(args.allow_empty)
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allow_empty.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(empty)))

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"gds_merge: wrote {args.out} with {len(list(top.each_inst()))} instances in {args.top}")


if __name__ == "__main__":
    main()
