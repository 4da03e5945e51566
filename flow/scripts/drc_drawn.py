# ==============================================================================
# drc_drawn.py : drawn shapes of the GDS at each rule marker
# ==============================================================================

import collections
import csv
import os
import re

import pya

# klayout -rd gives platform, gds_file and markers_file

# Drawing layers from the kit's layer map
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    LAYERS = {name: int(number) for name, number in re.findall(r"'(\w+) : (\d+)/0'", technology.read())}

# A spacing or short marker spans the gap or overlap of its two shapes, so
# both touch its box
TOUCH = 0.002
EXAMPLES = 3

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

print()
print("Macro cells in the GDS")
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        print(f"  {cell.name:<18} {shapes} shapes, {cell.child_cells()} subcells")

classes = collections.defaultdict(list)
with open(markers_file) as lines:
    for row in csv.DictReader(lines):
        classes[(row["rule"], row["layer"], row["place"], row["shapes"])].append(row)

print()
print("Drawn shapes touching each marker")
for key, rows in classes.items():
    paired = []
    for row in rows:
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        window = box.enlarged(TOUCH, TOUCH).to_itype(layout.dbu)
        drawn = pya.Region(top.begin_shapes_rec_touching(layout.find_layer(LAYERS[row["layer"]], 0), window))
        touching = drawn.merged().interacting(pya.Region(window))
        row["drawn"] = touching.count()
        if touching.count() >= 2:
            paired.append(row)
    print(f"  {' / '.join(key[:3])} ({key[3]}): {len(rows)} markers, {len(paired)} with two drawn shapes")
    for row in (paired or rows)[:EXAMPLES]:
        print(f"    ({row['x0']}, {row['y0']}) - ({row['x1']}, {row['y1']}) {row['layer']}: "
              f"{row['drawn']} drawn shapes touch it")
