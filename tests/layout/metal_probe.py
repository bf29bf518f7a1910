# The merged polygon of one layer at each given point, with its area and the shapes it is made of.
# Run as: klayout -zz -r tests/layout/metal_probe.py -rd gds=IN.gds -rd layer=30/0 -rd points="X,Y ..."
# Points are in um, in the top cell's coordinates.

import pya

names = globals()
layout = pya.Layout()
layout.read(names["gds"])
top = layout.top_cell()
number, datatype = (int(value) for value in names["layer"].split("/"))
layer = layout.find_layer(number, datatype)
dbu = layout.dbu

print(f"{names['gds']}, layer {number}/{datatype}")
print(f"{'point (um)':>22}  {'area (um2)':>10}  polygon box (um)")
for text in names["points"].split():
    x, y = (float(value) for value in text.split(","))
    point = pya.DBox(x, y, x, y).to_itype(dbu)
    polygon = None
    if layer is not None:
        search = point
        while True:
            merged = pya.Region(top.begin_shapes_rec_touching(layer, search)).merged()
            hit = merged.interacting(pya.Region(point.enlarged(1, 1)))
            if hit.is_empty() or search.contains(hit.bbox().p1) and search.contains(hit.bbox().p2):
                break
            search = search + hit.bbox()
        polygon = hit
    if polygon is None or polygon.is_empty():
        print(f"{x:>10.3f},{y:<11.3f}  {'none':>10}")
        continue
    print(f"{x:>10.3f},{y:<11.3f}  {polygon.area() * dbu * dbu:>10.4f}  {polygon.bbox().to_dtype(dbu)}")

    # each shape of the polygon, with the cell that holds it
    parts = top.begin_shapes_rec_touching(layer, polygon.bbox())
    while not parts.at_end():
        shape = parts.shape()
        if not shape.is_text():
            piece = pya.Region(shape.polygon.transformed(parts.trans()))
            if not (piece & polygon).is_empty():
                path = "/".join(layout.cell(element.inst().cell_index).name for element in parts.path())
                box = piece.bbox().to_dtype(dbu)
                print(f"{'':>36}  {layout.cell(parts.cell_index()).name:<14} {box}  {piece.area() * dbu * dbu:.4f} um2  under {path or top.name}")
        parts.next()
