# GDS stream of the final layout

import fnmatch
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


lefs = lef_paths.split()
cell_gds = gds_paths.split()
allowed_empty = empty.split()

# Read the layout with the kit's layer map
# The technology file lists its LEFs relative to the DEF, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_path, options)
print(f"stream: read {def_path}")

# Replace each library cell by its drawn layout
macros = lef_macros(lefs)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in macros:
        cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Check that only the macros stay empty
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.name in macros and cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Write the top cell and what it calls
save = pya.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out_path, save)
print(f"stream: wrote {out_path}")
