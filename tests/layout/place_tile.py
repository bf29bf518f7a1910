# A block's GDS placed once in a new top cell, turned as a DEF orientation turns it.
# Run as: klayout -zz -r tests/layout/place_tile.py -rd gds=TILE.gds -rd orient=FS -rd out=OUT.gds [-rd cell=trig_tile -rd top=NAME]

import pya

names = globals()
cell_name = names.get("cell", "trig_tile")
orient = names["orient"]

# DEF orientation to rotation and mirror about the x axis
turns = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True),
}
rotation, mirror = turns[orient]

layout = pya.Layout()
layout.read(names["gds"])
block = layout.cell(cell_name)
if block is None:
    raise SystemExit(f"place_tile: no cell {cell_name} in {names['gds']}")
top = layout.create_cell(names.get("top", f"{cell_name}_{orient}"))

# As in DEF, the turned outline's lower left corner lands on the origin.
turned = pya.Trans(rotation, mirror, 0, 0)
corner = block.bbox().transformed(turned).p1
top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(rotation, mirror, -corner.x, -corner.y)))

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(names["out"], save)
print(f"place_tile: {names['out']}, {cell_name} placed {orient} as {top.name}, outline {top.bbox().to_dtype(layout.dbu)}")
