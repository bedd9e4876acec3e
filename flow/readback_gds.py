#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

from block_pins import lef_pins

# sky130 metal layers: drawing, pin and label purposes
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--macros", type=int, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"FAIL readback of the GDS: top cells {tops}, not {arguments.top} alone")
top = layout.top_cell()
box = top.dbbox()
size, pins = lef_pins(arguments.lef)
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - size[0]) > 0.001 \
        or abs(box.height() - size[1]) > 0.001:
    faults.append(f"the layout spans {box}, the abstract 0 0 {size[0]} {size[1]}")

empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if empty:
    faults.append(f"{len(empty)} cells without layout, the first {empty[0]}")
macros = sum(1 for instance in top.each_inst() if instance.cell.name == arguments.macro)
if macros != arguments.macros:
    faults.append(f"{macros} instances of {arguments.macro}, not {arguments.macros}")

# Each pin of the abstract must have its label, its pin shape and metal under the label.
labels = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((name, shape.text.trans.disp))
# Pin shapes and the wires that reach them lie in the top cell.
regions = {}
for name, number in LAYERS.items():
    for datatype in (PIN, DRAWING):
        index = layout.find_layer(number, datatype)
        regions[name, datatype] = db.Region(top.shapes(index)) if index is not None else db.Region()
found = 0
for name, pin in sorted(pins.items()):
    layer = pin["layer"]
    spots = [spot for spot in labels.get(name, []) if spot[0] == layer]
    if not spots:
        faults.append(f"{name} has no label on {layer}")
        continue
    point = spots[0][1]
    probe = db.Region(db.Box(point, point).enlarged(1, 1))
    covered = all(not regions[layer, datatype].interacting(probe).is_empty() for datatype in (PIN, DRAWING))
    if not covered:
        faults.append(f"{name} has no pin shape and metal under its label on {layer}")
        continue
    found += 1

lines = [
    f"GDS {arguments.gds}: top cell {arguments.top}, {box.width():.2f} x {box.height():.2f} um, "
    f"{len(list(top.called_cells()))} cells, {macros} instances of {arguments.macro}",
    f"{found} of {len(pins)} pins of the abstract have a label with pin shape and metal on their layer",
] + faults
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:20]))
if faults:
    sys.exit("FAIL readback of the GDS")
print("PASS readback of the GDS")
