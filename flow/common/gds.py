import os

import pya

# Variables from the command line (klayout -rd NAME=VALUE)
technology_file = technology
layout_def = def_file
output = gds_file
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_libraries = gds_libraries.split()

# LAYOUT FROM THE DEF
# The technology's layer map names the GDS layers of the DEF's wires, vias and pins. The LEF files
# are given by full path, because the reader counts other paths from the DEF's folder, and a macro
# without its LEF is placed as an empty cell whose mirrored origin moves its layout.
tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places takes the drawn layout of the library in place of its abstract.
# A partition's GDS holds the cells it uses too: the first copy of each cell is kept.
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_libraries:
    library.read(path, library_options)
# The cells are listed first, since an SRAM or a partition brings cells of its own with it.
missing = []
placed = [cell for cell in layout.each_cell()]
for cell in placed:
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    drawn = library.cell(cell.name)
    if drawn is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
if missing:
    raise RuntimeError("no drawn layout for: " + " ".join(sorted(missing)))

# PIN SHAPES
# Pins are written on datatype 16 only. A copy on the drawing datatype 20 lets the parent's wires
# join them.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

# No time stamps, so that the same layout always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("gds: %s, top cell %s, %d cells replaced, %d pin shapes copied to datatype 20"
      % (output, top.name, layout.cells() - 1, copied))
