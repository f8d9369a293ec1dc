# GDS under the release's cell name

import sys

import pya

# Read the signed-off stream
layout = pya.Layout()
layout.read(in_path)
tops = list(layout.top_cells())
if len(tops) != 1 or tops[0].name != old:
    print(f"rename: expected the one top cell {old}, found {', '.join(cell.name for cell in tops) or 'none'}")
    sys.exit(1)
if layout.has_cell(new):
    print(f"rename: a cell named {new} already exists in {in_path}")
    sys.exit(1)

# Rename the top cell and leave every other cell and shape as streamed
tops[0].name = new
print(f"rename: top cell {old} is now {new}, {layout.cells()} cells")

# Write without timestamps, so that the same input gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_path, save)
print(f"rename: wrote {out_path}")
