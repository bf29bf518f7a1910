# GDS of a level: the final DEF with the layouts of its cells, SRAMs and blocks merged in.
# Run as: klayout -zz -r flow/merge_gds.py -rd def=D -rd tech=LYT -rd lefs="..." -rd gds="..." -rd out=O

import os
import sys

import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()

# The technology's LEF list and layer map would count from the DEF's folder, so they are named
# here in full, and macros come in as empty cells for the GDS files to fill.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(names["tech"])), options.lefdef_config.map_file)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Blocks come first, so that their own copies of the kit's cells are the ones kept.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, merge)

# A hardened block comes in from its LEF as an empty cell, so the DEF reader placed a turned
# copy as if its outline had no size. Each such instance is moved so that its outline's lower
# left corner lands on the point that the DEF gives, as for every other cell.
blocks = set(names.get("blocks", "").split())
for instance in top.each_inst():
    if instance.cell.name in blocks:
        placed = instance.trans.disp
        corner = instance.bbox().p1
        shift = pya.Vector(placed.x - corner.x, placed.y - corner.y)
        instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), placed + shift)

# Every cell that the design places must have a layout now. Cells inside the kit's own layouts
# are left as they come (some SRAM bit-cell frames are empty there).
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not cell.name.startswith("VIA_")):
        missing.append(cell.name)
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

if len(layout.top_cells()) != 1:
    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.cell(name).prune_cell()

# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"merge_gds: {out_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cells placed by it")
