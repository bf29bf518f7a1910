# Layer-by-layer difference of two GDS files of one design, for a metal-only ECO: the masks that a
# chip must make again. Run in KLayout: klayout -zz -r gds_layers.py -rd before=A.gds -rd after=B.gds
# -rd layers=KIT.lyp -rd out=REPORT [-rd plant=LAYER]. The child cells are compared shape by shape
# and the top cell's own shapes by XOR, which covers the whole die without flattening it. Exits
# with 1 when a layer that is not a metal or via layer differs, or when nothing could be compared.

import re
import sys

import pya


def layer_names(path):
    """{(layer, datatype): name} from the kit's KLayout layer properties."""
    names = {}
    name = None
    with open(path) as text:
        for line in text:
            match = re.search(r"<name>([^<]+)</name>", line)
            if match:
                name = match.group(1)
            match = re.search(r"<source>(\d+)/(\d+)", line)
            if match and name:
                names.setdefault((int(match.group(1)), int(match.group(2))), name)
                name = None
    return names


def is_metal(name):
    return name.split(".")[0] in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                                  "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shape_region(cell, index):
    if index is None:
        return pya.Region()
    return pya.Region(cell.shapes(index))


def texts_of(cell, index):
    if index is None:
        return []
    return sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())


before_path = str(globals()["before"])
after_path = str(globals()["after"])
report_path = str(globals()["out"])
names = layer_names(str(globals()["layers"]))
planted = str(globals().get("plant", ""))
before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)

layers_before = layers_of(before)
layers_after = layers_of(after)
keys = sorted(set(layers_before) | set(layers_after))
top_before = before.top_cell()
top_after = after.top_cell()

# The bad input: a box on the named layer of the second layout's top cell.
if planted:
    key = next((key for key, name in names.items() if name == planted), None)
    if key is None:
        print(f"gds layers: no layer {planted} in the layer properties")
        sys.exit(1)
    index = after.layer(key[0], key[1])
    top_after.shapes(index).insert(pya.Box(0, 0, 1000, 1000))
    layers_after = layers_of(after)
    keys = sorted(set(layers_before) | set(layers_after))

differences = {key: 0 for key in keys}
notes = []

# child cells, by name
cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
for name in sorted(set(cells_before) ^ set(cells_after)):
    notes.append(f"cell {name} is in one layout only")
    cell = cells_before.get(name) or cells_after.get(name)
    layout = before if name in cells_before else after
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.shapes(index).is_empty():
            differences[(info.layer, info.datatype)] += cell.shapes(index).size()
for name in sorted(set(cells_before) & set(cells_after)):
    for key in keys:
        a = shape_region(cells_before[name], layers_before.get(key))
        b = shape_region(cells_after[name], layers_after.get(key))
        count = (a ^ b).count()
        if count:
            differences[key] += count
            notes.append(f"cell {name}: {count} shapes differ on {names.get(key, key)}")

# placements in the top cell
def placements(cell):
    return sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}" for instance in cell.each_inst())

placed_before = placements(top_before)
placed_after = placements(top_after)
if placed_before != placed_after:
    changed = sorted(set(placed_before) ^ set(placed_after))
    notes.append(f"{len(changed)} placements differ in the top cell, for example {changed[:3]}")
    for line in changed:
        cell = cells_before.get(line.split()[0]) or cells_after.get(line.split()[0])
        layout = before if line.split()[0] in cells_before else after
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not cell.bbox_per_layer(index).empty():
                differences[(info.layer, info.datatype)] += 1

# the top cell's own shapes and labels
for key in keys:
    a = shape_region(top_before, layers_before.get(key))
    b = shape_region(top_after, layers_after.get(key))
    differences[key] += (a ^ b).count()
    if texts_of(top_before, layers_before.get(key)) != texts_of(top_after, layers_after.get(key)):
        differences[key] += 1
        notes.append(f"labels differ on {names.get(key, key)}")

compared = len(keys) > 0 and len(cells_before) > 0
base = []
with open(report_path, "w") as report:
    report.write(f"# {before_path} against {after_path}\n")
    report.write("# layer           gds       shapes  kind\n")
    for key in keys:
        name = names.get(key, "unnamed")
        kind = "metal" if is_metal(name) else "base"
        if differences[key]:
            report.write(f"{name:<16}  {key[0]:>3}/{key[1]:<3}  {differences[key]:>8}  {kind}\n")
            if kind == "base":
                base.append(name)
    for note in notes[:50]:
        report.write(f"# {note}\n")
    changed = [names.get(key, str(key)) for key in keys if differences[key]]
    verdict = "FAIL" if base or not compared else "PASS"
    summary = (f"{verdict}: {len(keys)} layers and {len(cells_before)} cells compared, "
               f"{len(changed)} layers differ ({', '.join(changed) or 'none'}), "
               f"base layers among them: {', '.join(base) or 'none'}")
    report.write(summary + "\n")
print(summary)
sys.exit(1 if verdict == "FAIL" else 0)
