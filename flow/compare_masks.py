import argparse
import collections
import os
import sys
import time

import klayout.db as db

HELD = "held"
FREE = "free"

# Every layer and datatype that may appear in the GDS, by sky130's numbers as in the GDS step's layer map.
# Held layers must be equal, merged, to the start's; free layers are the metal ECO's and are only reported.
# li1 pin and label shapes (67/16, 67/5) are held with li1 drawing: they come from the cells' own layouts
# alone, since the router's vias carry li1 drawing only, so any change to them is a change to a cell.
LAYERS = [
    ("dnwell.drawing", 64, 18, HELD),
    ("nwell.drawing", 64, 20, HELD),
    ("nwell.pin", 64, 16, HELD),
    ("nwell.label", 64, 5, HELD),
    ("pwell.pin", 122, 16, HELD),
    ("pwell.label", 64, 59, HELD),
    ("diff.drawing", 65, 20, HELD),
    ("tap.drawing", 65, 44, HELD),
    ("tap.label", 65, 5, HELD),
    ("cfom.maskAdd", 22, 21, HELD),
    ("cfom.maskDrop", 22, 22, HELD),
    ("hvtp.drawing", 78, 44, HELD),
    ("nsdm.drawing", 93, 44, HELD),
    ("psdm.drawing", 94, 20, HELD),
    ("poly.drawing", 66, 20, HELD),
    ("poly.label", 66, 5, HELD),
    ("poly.short", 66, 15, HELD),
    ("poly.model", 66, 83, HELD),
    ("cp1m.maskAdd", 33, 43, HELD),
    ("cp1m.maskDrop", 33, 42, HELD),
    ("npc.drawing", 95, 20, HELD),
    ("licon1.drawing", 66, 44, HELD),
    ("areaid.core", 81, 2, HELD),
    ("areaid.standardc", 81, 4, HELD),
    ("areaid.diode", 81, 23, HELD),
    ("text.drawing", 83, 44, HELD),
    ("prBoundary.drawing", 235, 0, HELD),
    ("prBoundary.boundary", 235, 4, HELD),
    ("boundary", 236, 0, HELD),
    # The GDS step writes the DEF's placement blockages and regions on the first free numbers.
    ("placement blockage", 14, 0, HELD),
    ("region", 15, 0, HELD),
    ("li1.drawing", 67, 20, HELD),
    ("li1.pin", 67, 16, HELD),
    ("li1.label", 67, 5, HELD),
    ("mcon.drawing", 67, 44, FREE),
    ("mcon.pin", 67, 48, FREE),
    ("met1.drawing", 68, 20, FREE),
    ("met1.pin", 68, 16, FREE),
    ("met1.label", 68, 5, FREE),
    ("via.drawing", 68, 44, FREE),
    ("via.pin", 68, 58, FREE),
    ("met2.drawing", 69, 20, FREE),
    ("met2.pin", 69, 16, FREE),
    ("met2.label", 69, 5, FREE),
    ("via2.drawing", 69, 44, FREE),
    ("via2.pin", 69, 58, FREE),
    ("met3.drawing", 70, 20, FREE),
    ("met3.pin", 70, 16, FREE),
    ("met3.label", 70, 5, FREE),
    ("via3.drawing", 70, 44, FREE),
    ("via3.pin", 70, 48, FREE),
    ("met4.drawing", 71, 20, FREE),
    ("met4.pin", 71, 16, FREE),
    ("met4.label", 71, 5, FREE),
    ("via4.drawing", 71, 44, HELD),
    ("via4.pin", 71, 48, HELD),
    ("met5.drawing", 72, 20, HELD),
    ("met5.pin", 72, 16, HELD),
    ("met5.label", 72, 5, HELD),
]

LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
MET1_LABEL = (68, 5)

# SKY130 periphery rules, ct.4: mcon must be covered by li1, an enclosure of 0 um (the kit's KLayout DRC deck
# checks it as mcon not li, and its Magic technology as an exact overlap).
LI1_ENCLOSURE_OF_MCON = 0.0

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--tile", type=float, default=250.0)
arguments = parser.parse_args()

started = time.time()
lines = []
failures = []


def say(line):
    lines.append(line)
    print(line, flush=True)


def fail(line):
    failures.append(line)
    say("FAIL " + line)


def finish():
    say(f"{len(failures)} failures, {time.time() - started:.0f} s")
    say("mask compare: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def load(label, path):
    if not os.path.isfile(path):
        fail(f"{label} GDS {path} is missing")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{label} GDS {path} cannot be read: {str(error).splitlines()[0]}")
        return None
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{label} GDS {path} has no cell {arguments.top}")
        return None
    if not top.is_top():
        fail(f"{label} GDS {path}: {arguments.top} is not a top cell")
    others = sorted(cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index())
    if others:
        fail(f"{label} GDS {path} has other top cells: {', '.join(others[:5])}")
    return layout


# Each cell's shapes count once for every placement of the cell under the top cell.
def flat_counts(layout):
    top = layout.cell(arguments.top)
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] += count * size
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * count
                                                  for index, count in placements.items())
    return counts


# A layer is present when any cell of the file has a shape on it, placed or not.
def present_layers(layout):
    found = set()
    for layer in layout.layer_indexes():
        if any(not cell.shapes(layer).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(layer)
            found.add((info.layer, info.datatype))
    return found


def region_near(layout, key, box):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.cell(arguments.top), index, box, True)).merged()


# A cell's li1 is on a pin when its net inside the cell, through the cell's own mcons and met1, carries a label
# on li1 or met1. Some inputs have their port on met1 alone (SET_B of sdfstp_1), and the router also reaches
# them on the li1 that the cell joins to that met1.
cell_layers = {}


def cell_shapes(layout, cell_index):
    if cell_index not in cell_layers:
        cell = layout.cell(cell_index)
        shapes = {}
        for key in (LI1, MCON, MET1):
            index = layout.find_layer(*key)
            shapes[key] = db.Region(cell.begin_shapes_rec(index)).merged() if index is not None else db.Region()
        for key in (LI1_LABEL, MET1_LABEL):
            index = layout.find_layer(*key)
            shapes[key] = db.Texts(cell.begin_shapes_rec(index)) if index is not None else db.Texts()
        cell_layers[cell_index] = shapes
    return cell_layers[cell_index]


def pin_names(shapes, polygon):
    li1 = db.Region(polygon)
    met1 = db.Region()
    size = 1
    while True:
        met1 = shapes[MET1].overlapping(shapes[MCON].overlapping(li1))
        li1 = shapes[LI1].overlapping(shapes[MCON].overlapping(met1) + db.Region(polygon))
        if li1.count() + met1.count() == size:
            break
        size = li1.count() + met1.count()
    texts = list(shapes[LI1_LABEL].interacting(li1).each()) + list(shapes[MET1_LABEL].interacting(met1).each())
    return "/".join(sorted({text.string for text in texts}))


# The DEF's instance names come with the GDS as instance properties.
def pins_under(layout, region):
    found = []
    for instance in layout.cell(arguments.top).each_overlapping_inst(region.bbox()):
        shapes = cell_shapes(layout, instance.cell_index)
        for transformation in instance.cell_inst.each_cplx_trans():
            local = region.transformed(transformation.inverted())
            for polygon in shapes[LI1].overlapping(local).each():
                pin = pin_names(shapes, polygon)
                if not pin:
                    continue
                name = instance.property(1)
                if name is None:
                    origin = transformation.disp
                    name = f"{instance.cell.name} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f})"
                inside = (local - db.Region(polygon)).is_empty()
                found.append((str(name), instance.cell.name, pin, inside))
    return found


def compare():
    say(f"start {arguments.start}")
    say(f"eco   {arguments.eco}")
    say(f"top   {arguments.top}")
    layouts = {"start": load("start", arguments.start), "eco": load("eco", arguments.eco)}
    if None in layouts.values():
        return
    start, eco = layouts["start"], layouts["eco"]
    if start.dbu != eco.dbu:
        fail(f"database units differ: {start.dbu} um in the start, {eco.dbu} um in the ECO")
        return
    micron = start.dbu
    say(f"read in {time.time() - started:.0f} s")
    counts = {label: flat_counts(layout) for label, layout in layouts.items()}

    # layers outside the table
    table = {(layer, datatype) for name, layer, datatype, kind in LAYERS}
    for label, layout in layouts.items():
        for key in sorted(present_layers(layout) - table):
            fail(f"layer {key[0]}/{key[1]} in the {label} GDS is not in the layer table "
                 f"({counts[label].get(key, 0)} shapes)")

    # merged XOR of every layer, tile by tile
    # Texts carry no area, so each is compared as a small square that carries its string as a property.
    processor = db.TilingProcessor()
    processor.dbu = micron
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    same = "PropertyConstraint.SamePropertiesConstraint"
    compared = []
    results = {}
    inputs = []
    for number, (name, layer, datatype, kind) in enumerate(LAYERS):
        key = (layer, datatype)
        indexes = {label: layout.find_layer(*key) for label, layout in layouts.items()}
        if all(index is None for index in indexes.values()):
            continue
        for label, layout in layouts.items():
            if indexes[label] is None:
                shapes, texts = db.Region(), db.Texts()
            else:
                top = layout.cell(arguments.top)
                shapes = db.RecursiveShapeIterator(layout, top, indexes[label])
                texts = db.Texts(db.RecursiveShapeIterator(layout, top, indexes[label]))
            # the processor keeps no reference to its inputs
            inputs += [shapes, texts]
            processor.input(f"{label}_{number}", shapes)
            processor.input(f"{label}_texts_{number}", texts)
        results[key] = {"xor": db.Region(), "texts": db.Region()}
        processor.output(f"xor_{number}", results[key]["xor"])
        script = f"_output(xor_{number}, start_{number} ^ eco_{number});"
        if kind == HELD:
            processor.output(f"texts_{number}", results[key]["texts"])
            script += f"var before = start_texts_{number}.polygons(1, 'text');" \
                      f"var after = eco_texts_{number}.polygons(1, 'text');" \
                      f"_output(texts_{number}, before.not(after, {same}) + after.not(before, {same}));"
        if key == MCON:
            results[key]["new"] = db.Region()
            results[key]["removed"] = db.Region()
            processor.output("new_mcon", results[key]["new"])
            processor.output("removed_mcon", results[key]["removed"])
            script += f"_output(new_mcon, eco_{number} - start_{number});" \
                      f"_output(removed_mcon, start_{number} - eco_{number});"
        processor.queue(script)
        compared.append((name, key, kind))
    tiled = time.time()
    processor.execute("mask compare")
    say(f"XOR of {len(compared)} layers on {arguments.threads} threads in {time.time() - tiled:.0f} s")

    # layer table
    say("")
    say(f"{'layer':<20} {'gds':>7} {'start':>10} {'eco':>10} {'xor um2':>12} {'texts':>6}  result")
    for name, key, kind in compared:
        xor = results[key]["xor"].merged()
        area = xor.area() * micron * micron
        texts = results[key]["texts"].merged().count()
        if kind == FREE:
            result = "free, changed" if not xor.is_empty() else "free"
        else:
            result = "PASS" if xor.is_empty() and texts == 0 else "FAIL"
        say(f"{name:<20} {key[0]:>3}/{key[1]:<3} {counts['start'].get(key, 0):>10} {counts['eco'].get(key, 0):>10} "
            f"{area:>12.4f} {texts if kind == HELD else '':>6}  {result}")
        if result == "FAIL":
            box = (xor + results[key]["texts"]).bbox()
            fail(f"{name} {key[0]}/{key[1]}: {xor.count()} XOR polygons, {area:.4f} um2, {texts} texts differ, "
                 f"within ({box.left * micron:.3f}, {box.bottom * micron:.3f}) "
                 f"({box.right * micron:.3f}, {box.top * micron:.3f}) um")
    for name, layer, datatype, kind in LAYERS:
        if kind == HELD and (layer, datatype) not in results:
            say(f"{name:<20} {layer:>3}/{datatype:<3} {'absent from both':>21}")

    # new mcons
    # Each piece of ECO mcon that the start lacks is taken back to its whole mcon in the ECO.
    new_pieces = results[MCON]["new"].merged() if MCON in results else db.Region()
    removed = results[MCON]["removed"].merged() if MCON in results else db.Region()
    new_mcons = db.Region()
    for piece in new_pieces.each():
        new_mcons += region_near(eco, MCON, piece.bbox()).interacting(db.Region(piece))
    new_mcons.merge()
    say("")
    say(f"mcon: {new_mcons.count()} new, {removed.count()} removed; li1 enclosure of mcon "
        f"{LI1_ENCLOSURE_OF_MCON:.3f} um (periphery rule ct.4)")

    # enclosure and pin of each, by the start's GDS
    enclosure = round(LI1_ENCLOSURE_OF_MCON / micron)
    on_spares = 0
    for mcon in new_mcons.each():
        grown = db.Region(mcon).sized(enclosure)
        center = mcon.bbox().center()
        place = f"({center.x * micron:.3f}, {center.y * micron:.3f}) um"
        outside = grown - region_near(start, LI1, grown.bbox().enlarged(1000, 1000))
        pins = pins_under(start, grown)
        where = ", ".join(f"{name} ({cell}) {pin}" + ("" if inside else " in part")
                          for name, cell, pin, inside in pins) or "no cell pin"
        if not outside.is_empty():
            fail(f"new mcon at {place}: li1 enclosure {outside.area() * micron * micron:.4f} um2 outside the "
                 f"start's li1, on {where}")
        elif len(pins) != 1 or not pins[0][3]:
            fail(f"new mcon at {place}: on {where}, not inside the li1 of exactly one cell pin")
        else:
            on_spares += pins[0][0].startswith("spare_")
            say(f"new mcon at {place}: on {where}")
    say(f"new mcons on spare cells: {on_spares} of {new_mcons.count()}")


# A crash is a failure of the check, never a pass.
try:
    compare()
except Exception as error:
    fail(f"mask compare could not run: {type(error).__name__}: {error}")
finish()
