#!/usr/bin/env python3
"""Copy of a GDS with one macro placement removed, a bad input for the read-back"""

import argparse
import sys

try:
    import klayout.db as pya
except ImportError:
    import pya


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()

    # Read the GDS and find the first placement of the macro in the top cell
    layout = pya.Layout()
    layout.read(args.gds)
    tops = list(layout.top_cells())
    if len(tops) != 1 or not layout.has_cell(args.macro):
        print(f"gds_drop_macro: {args.gds} needs one top cell and a cell {args.macro}")
        return 1
    top = tops[0]
    macro = layout.cell(args.macro).cell_index()
    placements = [instance for instance in top.each_inst() if instance.cell_index == macro]
    if not placements:
        print(f"gds_drop_macro: {top.name} places no {args.macro}")
        return 1

    # Remove it and write the copy
    removed = placements[0]
    print(f"gds_drop_macro: removing one of {len(placements)} {args.macro} placements, at {removed.trans}")
    top.erase(removed)
    layout.write(args.out)
    print(f"gds_drop_macro: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
