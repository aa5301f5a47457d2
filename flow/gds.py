# GDS merge

import re
import sys

import pya

# Macros that have no layout in the kit
EMPTY_ALLOWED = re.compile(r"^fakeram_")

# Read the routed DEF
# The LEFs are given with full paths, because the technology file would look for them
# relative to the DEF's folder and drop the vias of any it misses.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
print(f"gds: read the DEF of {top} with {len(lefs.split())} LEFs")

# Empty the cells that the LEFs drew
# Their abstracts are replaced by the cells' own layouts. Vias stay as the DEF made them.
# Emptied cells are marked as placeholders, so that each is filled by the first GDS that
# holds it and a standard cell found again inside a block's GDS is not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Merge the cell layouts
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_in.split():
    layout.read(path, merge_options)
    print(f"gds: merged {path}")
for cell in layout.each_cell():
    cell.ghost_cell = False

# Keep the top cell and what it uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# Copy the pins to the drawing datatype
# The DEF's pin shapes land on datatype 251, and the DRC deck and the layout checks read
# metal from datatype 0 only, so a pin that no wire covers would stand unconnected.
copied = 0
for index in list(merged.layer_indexes()):
    info = merged.get_info(index)
    if info.datatype != 251:
        continue
    drawing = merged.layer(info.layer, 0)
    merged_top.shapes(drawing).insert(merged_top.shapes(index))
    copied += merged_top.shapes(index).size()
print(f"gds: copied {copied} pin shapes to datatype 0")

# Check for cells without a layout
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if EMPTY_ALLOWED.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not used by {top}")
        errors += 1
if errors:
    sys.exit(1)

# Write the merged layout
merged.write(gds)
print(f"gds: wrote {gds}")
