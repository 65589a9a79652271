# ============================================================
# gds_merge.py   Stream a routed DEF with the cells' GDS
# ============================================================
"""Writes the GDS of a layout from its DEF, taking every cell's drawing from the kit's GDS files.

Runs in Python with the klayout module ($PYTHON_EXE). Cells that have no drawing in the given GDS
files stay empty and must match --allow-empty (the SRAM views have no layout and sign-off treats
them as black boxes).
"""

import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform (layer map)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell drawings")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    args = arguments()

    # The LEF files are named here with full paths, because the technology's own list counts
    # from the folder of the DEF and loses the vias when that differs.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder; a macro whose LEF it misses becomes a
    # dummy cell, and a mirrored copy then lands off its place.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cell contents from the LEF abstracts are dropped; vias and fill keep theirs.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the tree under the top is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed under {args.top}")
            errors += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds_merge: cell {cell.name} has no drawing")
                errors += 1
    if empty:
        print(f"gds_merge: left empty as black boxes: {', '.join(sorted(empty))}")

    result.write(args.out)
    print(f"gds_merge: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
