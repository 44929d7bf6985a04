# GDS merge
import os
import re
import sys

import pya

# Take the files from KLayout's -rd variables. The DEF reader looks for a
# relative LEF path from the DEF's folder, so every path is made absolute.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
gds_paths = gds_files.split()
empty_pattern = re.compile(allow_empty)

# Read the DEF on the technology's layer map
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}")

# Replace each cell's abstract by its drawn layout
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, stream_options)
    print(f"Merged {path}: {library.cells()} cells")

# Stop on a used cell without a drawn layout, unless its name may stay empty.
# The DEF reader draws the vias itself.
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name in drawn or name.startswith("VIA_"):
        continue
    if empty_pattern.fullmatch(name):
        print(f"Left as its abstract: {name}")
    else:
        missing.append(name)
if missing:
    print(f"Error: {len(missing)} cells have no drawn layout, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Write the top cell and the cells below it
save_options = pya.SaveLayoutOptions()
save_options.clear_cells()
save_options.add_cell(top.cell_index())
layout.write(gds_file, save_options)
print(f"Wrote {gds_file}")
