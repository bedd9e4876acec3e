import argparse
import re
import sys

import klayout.db as db

LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
VIA_CELL = "VIA_L1M1_PR"

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--li1-square", action="store_true")
parser.add_argument("--box", action="append", default=[], metavar="LAYER/DATATYPE")
parser.add_argument("--label", metavar="LAYER/DATATYPE")
parser.add_argument("--rename-top", action="store_true")
parser.add_argument("--mcon-vias", type=int, default=0)
parser.add_argument("--mcon-outside", action="store_true")
parser.add_argument("--mcon-internal", action="store_true")
parser.add_argument("--cells", default=r"spare_\d+_inv_0")
parser.add_argument("--cell-type", default="sky130_fd_sc_hd__inv_2")
parser.add_argument("--pin", default="Y")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"damage_gds: {arguments.gds} has no cell {arguments.top}")
micron = layout.dbu
mcon_size = round(0.17 / micron)


def shapes_near(layer, box):
    if layer is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, layer, box, True)).merged()


def spares(pattern, cell_type):
    found = []
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and re.fullmatch(pattern, str(name)) and instance.cell.name == cell_type:
            found.append((str(name), instance))
    return sorted(found, key=lambda item: item[0])


# li1 polygons of a cell by the labels inside them, in the cell's own coordinates
def li1_pins(cell):
    shapes = db.Region(cell.begin_shapes_rec(layout.find_layer(*LI1))).merged()
    labels = list(db.Texts(cell.begin_shapes_rec(layout.find_layer(*LI1_LABEL))).each())
    return [(polygon, [text for text in labels if polygon.inside(db.Point(text.x, text.y))])
            for polygon in shapes.each()]


def mcon_at(center):
    half = mcon_size // 2
    return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)


def pin_labels(count):
    candidates = spares(arguments.cells, arguments.cell_type)
    if len(candidates) < count:
        sys.exit(f"damage_gds: {len(candidates)} instances of {arguments.cell_type} named {arguments.cells}, "
                 f"{count} needed")
    pins = []
    for name, instance in candidates[:count]:
        for polygon, labels in li1_pins(instance.cell):
            texts = sorted((text for text in labels if text.string == arguments.pin), key=lambda text: (text.y, text.x))
            if texts:
                middle = texts[len(texts) // 2]
                pins.append((name, instance, polygon, db.Point(middle.x, middle.y)))
                break
        else:
            sys.exit(f"damage_gds: {name} has no li1 label {arguments.pin}")
    return pins


def where(point):
    return f"({point.x * micron:.3f}, {point.y * micron:.3f}) um"


# A square of 0.17 um goes where its layer has no shape within 1 um, at the nearest such place on a 1 um grid
# from the middle of the block.
def add_square(layer, datatype):
    middle = top.bbox().center()
    step = round(1.0 / micron)
    places = sorted(((dx, dy) for dx in range(-50, 51) for dy in range(-50, 51)), key=lambda d: (d[0] ** 2 + d[1] ** 2, d))
    for dx, dy in places:
        spot = middle + db.Vector(dx * step, dy * step)
        if shapes_near(layout.find_layer(layer, datatype), mcon_at(spot).enlarged(step, step)).is_empty():
            break
    else:
        sys.exit(f"damage_gds: no place clear of {layer}/{datatype} near the middle")
    top.shapes(layout.layer(layer, datatype)).insert(mcon_at(spot))
    print(f"damage_gds: square of 0.17 um on {layer}/{datatype} at {where(spot)}")


if arguments.li1_square:
    add_square(*LI1)
for key in arguments.box:
    add_square(*(int(part) for part in key.split("/")))

# a second label with another name on the place of a pin's label
if arguments.label:
    name, instance, polygon, local = pin_labels(1)[0]
    spot = instance.cplx_trans.trans(local)
    layer, datatype = (int(part) for part in arguments.label.split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(db.Text(arguments.pin + "_other", db.Trans(spot.x, spot.y)))
    print(f"damage_gds: label {arguments.pin}_other on {arguments.label} at {where(spot)}, on {name} {arguments.pin}")

if arguments.rename_top:
    top.name = arguments.top + "_renamed"
    print(f"damage_gds: top cell renamed {top.name}")

# New mcons take the router's via cell (li1 pad, mcon, met1 pad) at a label of the pin, as a metal ECO
# places them. The faulty mcons are bare, so that li1 stays as it was and the mcon check alone must see them.
pins = pin_labels(arguments.mcon_vias + 1) if arguments.mcon_vias or arguments.mcon_outside else []
if arguments.mcon_vias:
    via = layout.cell(VIA_CELL)
    if via is None:
        sys.exit(f"damage_gds: {arguments.gds} has no via cell {VIA_CELL}")
    for name, instance, polygon, local in pins[:arguments.mcon_vias]:
        center = instance.cplx_trans.trans(local)
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(center.x, center.y)))
        print(f"damage_gds: {VIA_CELL} on {name} {arguments.pin} at {where(center)}")

# an mcon moved off the label in steps of 5 nm until it sticks out of the pin's li1
if arguments.mcon_outside:
    name, instance, polygon, local = pins[-1]
    shift = 0
    while (db.Region(mcon_at(local).moved(shift, 0)) - db.Region(polygon)).is_empty():
        shift += round(0.005 / micron)
        if shift > mcon_size:
            sys.exit(f"damage_gds: no shift takes the mcon out of {name} {arguments.pin}")
    center = instance.cplx_trans.trans(local + db.Vector(shift, 0))
    top.shapes(layout.layer(*MCON)).insert(mcon_at(center))
    print(f"damage_gds: bare mcon on {name} {arguments.pin} at {where(center)}, {shift * micron:.3f} um off the "
          f"label and out of the pin's li1")

# an mcon on li1 of a spare buffer that holds no label (the node between its stages)
if arguments.mcon_internal:
    buffers = spares(r"spare_\d+_buf_0", "sky130_fd_sc_hd__buf_4")
    if not buffers:
        sys.exit("damage_gds: no spare buffer")
    name, instance = buffers[0]
    inner = [polygon for polygon, labels in li1_pins(instance.cell) if not labels]
    if not inner:
        sys.exit(f"damage_gds: {instance.cell.name} has no li1 without a label")
    # a corner of the polygon shrunk by more than half an mcon takes a whole mcon
    inside = db.Region(inner[0]).sized(-(mcon_size // 2 + round(0.05 / micron)))
    if inside.is_empty():
        sys.exit(f"damage_gds: the unlabelled li1 of {instance.cell.name} takes no mcon")
    center = instance.cplx_trans.trans(next(next(inside.each()).each_point_hull()))
    top.shapes(layout.layer(*MCON)).insert(mcon_at(center))
    print(f"damage_gds: bare mcon on the unlabelled li1 of {name} at {where(center)}")

layout.write(arguments.out)
print(f"damage_gds: {arguments.out}")
