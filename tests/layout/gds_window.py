# Flat copy of the shapes of a GDS that reach into given windows.
# Run as: klayout -zz -r tests/layout/gds_window.py -rd gds=IN.gds -rd windows="X1,Y1,X2,Y2 ..." -rd out=OUT.gds [-rd top=NAME]
# Windows are in um, in the top cell's coordinates.

import pya

names = globals()
layout = pya.Layout()
layout.read(names["gds"])
source = layout.top_cell()
windows = [pya.DBox(*[float(value) for value in text.split(",")]).to_itype(layout.dbu) for text in names["windows"].split()]

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(names.get("top", source.name))

# A polygon that a window cuts would leave a small piece for the area rules to flag. So every
# polygon that touches a window is taken whole, with the shapes it is merged from. Shapes are
# found whole, so the search box only has to grow until the polygons found lie inside it. The
# shapes are written as they are, because merged polygons with holes slow the deck down badly.
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    taken = pya.Region()
    taken.merged_semantics = False
    for window in windows:
        search = window
        while True:
            shapes = pya.Region(source.begin_shapes_rec_touching(layer, search))
            found = shapes.merged().interacting(pya.Region(window))
            if found.is_empty() or search.contains(found.bbox().p1) and search.contains(found.bbox().p2):
                break
            search = search + found.bbox()
        shapes.merged_semantics = False
        taken += shapes.interacting(found)
    texts = pya.Texts()
    for window in windows:
        texts += pya.Texts(source.begin_shapes_rec_touching(layer, window)).interacting(pya.Region(window))
    if taken.is_empty() and texts.is_empty():
        continue
    target = result.layer(info)
    top.shapes(target).insert(taken)
    top.shapes(target).insert(texts)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(names["out"], save)
print(f"gds_window: {names['out']}, {len(windows)} windows of {names['gds']}, top cell {top.name}")
