#!/usr/bin/env python3
import argparse
import sys

from block_pins import centre, def_pins, lef_pins

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

size, abstract = lef_pins(arguments.lef)
layout = def_pins(arguments.def_file)
faults = []
signals = {name: pin for name, pin in abstract.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(set(layout) - set(signals)):
    faults.append(f"{name} is a port of the layout without a pin in the abstract")
for name in sorted(set(signals) - set(layout)):
    faults.append(f"{name} is a pin of the abstract without a port in the layout")
for name in sorted(set(signals) & set(layout)):
    direction, layer, x, y = layout[name]
    pin = signals[name]
    if len(pin["rects"]) != 1:
        faults.append(f"{name} has {len(pin['rects'])} shapes in the abstract")
        continue
    pin_x, pin_y = centre(pin["rects"][0])
    if pin["rects"][0][0] != layer or abs(pin_x - x) > 0.001 or abs(pin_y - y) > 0.001:
        faults.append(f"{name} is on {pin['rects'][0][0]} at ({pin_x:.3f}, {pin_y:.3f}) in the abstract and on "
                      f"{layer} at ({x:.3f}, {y:.3f}) in the layout")
    if pin["direction"] != direction:
        faults.append(f"{name} is {pin['direction']} in the abstract and {direction} in the layout")

supplies = {name: pin for name, pin in abstract.items() if pin["use"] in ("POWER", "GROUND")}
lines = [
    f"abstract {arguments.lef}: {len(signals)} signal pins, supply pins "
    + ", ".join(f"{name} ({len(pin['rects'])} rectangles on {pin['layer']})" for name, pin in sorted(supplies.items())),
    f"layout {arguments.def_file}: {len(layout)} signal ports",
    f"{len(faults)} differences in name, direction, layer or position",
] + faults
if len(supplies) != 2 or any(pin["layer"] != "met5" for pin in supplies.values()):
    lines.append("the supply pins are not VDD and VSS on met5")
    faults.append("supplies")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:20]))
if faults:
    sys.exit("FAIL readback of the abstract's pins against the layout")
print("PASS readback of the abstract's pins against the layout")
