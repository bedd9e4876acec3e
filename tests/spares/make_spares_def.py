#!/usr/bin/env python3
"""Writes a stand-in spares layout, release 1.3's final DEF with 48 unrouted spare groups, their ties, their
register clocks and two antenna diodes, as a test input of flow/check_spares.py. It is never committed."""

import argparse
import bisect
import collections
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_spares as spares  # noqa: E402
from compare_transmit import Grid, cell_box, driver, element_box, elements_of, load, plain, read_lef, select  # noqa: E402

MARGIN_UM = 1.0
WINDOW_UM = 54.0


def merge(intervals):
    merged = []
    for low, high in sorted(tuple(interval) for interval in intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def free_runs(row, blocked):
    runs = []
    position = row["x"]
    for low, high in blocked:
        if high <= position:
            continue
        if low > position:
            runs.append((position, min(low, row["end"])))
        position = max(position, high)
        if position >= row["end"]:
            break
    if position < row["end"]:
        runs.append((position, row["end"]))
    return [run for run in runs if run[1] > run[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=spares.GROUP_COUNT)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    vias, widths = spares.read_technology(arguments.lef)
    floor = spares.read_floor(arguments.start)
    start = load(arguments.start, masters)
    units = start["units"]
    components = start["components"]
    width = {role: round(masters[spares.LIBRARY + master]["size"][0] * units) for role, master in spares.GROUP_CELLS}
    site = floor["rows"][0]["step"]
    height = round(masters[spares.LIBRARY + "conb_1"]["size"][1] * units)

    # blocked stretches of each row: released cells other than fill, released met1, and the exclusions
    rows = collections.defaultdict(list)
    for row in floor["rows"]:
        rows[row["y"]].append(row)
    heights = sorted(rows)
    blocked = collections.defaultdict(list)

    def block(box):
        first = bisect.bisect_left(heights, box[1] - height)
        for y in heights[max(first - 1, 0):]:
            if y >= box[3]:
                break
            if y + height > box[1]:
                blocked[y].append((box[0], box[2]))

    for component in components.values():
        if component["location"] is not None and not spares.FILL.fullmatch(component["master"]):
            block(cell_box(component, masters, units))
    metal = spares.Metal("met1", dict(vias, **spares.def_vias(start, units)), widths, units)
    for name in start["nets"]:
        for element in elements_of(start, name):
            for shape in metal.shapes(element):
                block(tuple(int(value) for value in shape))
    margin = round(MARGIN_UM * units)
    reach = round(10.0 * units) + margin
    for name in spares.LINK_REGIONS:
        for box in floor["regions"][name]:
            block(spares.widen(box, margin))
    for component in components.values():
        if component["master"] == spares.SRAM:
            block(spares.widen(cell_box(component, masters, units), round(5.0 * units) + margin))
    capture = collections.defaultdict(list)
    for name, component in components.items():
        match = spares.CAPTURE.fullmatch(plain(name))
        if match:
            capture[match.group(1)].append(cell_box(component, masters, units))
    for boxes in capture.values():
        block((min(b[0] for b in boxes) - round(10.0 * units) - margin, min(b[1] for b in boxes) - round(10.0 * units)
               - margin, max(b[2] for b in boxes) + round(10.0 * units) + margin,
               max(b[3] for b in boxes) + round(10.0 * units) + margin))
    selection = select(start, masters)
    for name in selection["nets"]:
        for element in elements_of(start, name):
            box = element_box(element)
            if box:
                block(spares.widen(box, reach)[:4])
    for name in selection["instances"]:
        block(spares.widen(cell_box(components[name], masters, units), reach)[:4])
    for y in blocked:
        blocked[y] = merge(blocked[y])

    # qualifying leaves, by their driver's place
    root = spares.core_root(start, masters)
    grid = spares.transmit_grid(start, masters, selection, round(10.0 * units))
    leaves = []
    for name in start["nets"]:
        if not spares.LEAF.fullmatch(plain(name)):
            continue
        instance, _ = driver(start, masters, name)
        if instance == "PIN" or not spares.BUFFER.fullmatch(components[instance]["master"]):
            continue
        fault, _, _ = spares.trace_leaf(start, masters, name, root["net"])
        gates = [i for i, _ in spares.net_loads(start, masters, name)
                 if i == "PIN" or not spares.is_stop(start, masters, i) or spares.CLOCK_GATE.fullmatch(components[i]["master"])]
        near = any(grid.nearest(element_box(e), round(10.0 * units) + margin)
                   for e in elements_of(start, name) if element_box(e))
        if fault is None and not gates and not near:
            leaves.append((spares.centre(cell_box(components[instance], masters, units)), name))

    # groups placed greedily at the logic cell farthest from every group so far, packed into the free runs of
    # two adjacent rows within one window
    logic = [spares.centre(cell_box(c, masters, units)) for c in components.values()
             if c["location"] is not None and not spares.PHYSICAL.fullmatch(c["master"]) and c["master"] != spares.SRAM]
    distance = [math.inf] * len(logic)
    placed = []
    search = round(150.0 * units)
    window = round(WINDOW_UM * units)
    diode = round(0.92 * units)
    cache = {}

    def runs_of(row):
        key = (row["y"], row["x"])
        if key not in cache:
            cache[key] = free_runs(row, blocked[row["y"]])
        return cache[key]

    def pack(rows_used, near, left):
        # cells widest first, each into the leftmost run of either row that still holds it
        spans = []
        for turn, row in enumerate(rows_used):
            for low, high in near[id(row)]:
                low = max(low, left)
                high = min(high, left + window)
                low = row["x"] + -(-(low - row["x"]) // site) * site
                if high - low >= site:
                    spans.append([low, high, row, turn])
        spans.sort(key=lambda span: (span[0], span[3]))
        cells = []
        order = sorted(spares.GROUP_CELLS, key=lambda cell: -width[cell[0]])
        for role, master in order + [("diode", "diode_2")]:
            need = (width[role] if role != "diode" else diode) + (2 * site if role.startswith("tie") else 0)
            for span in spans:
                if span[1] - span[0] >= need:
                    x = span[0] + (site if role.startswith("tie") else 0)
                    cells.append((role, master, x, span[2]))
                    span[0] += need
                    break
            else:
                return None
        if len({id(cell[3]) for cell in cells}) != len(rows_used):
            return None
        return cells

    while len(placed) < arguments.groups:
        target = max(range(len(logic)), key=distance.__getitem__)
        if distance[target] < 0:
            sys.exit(f"make_spares_def: room for {len(placed)} groups only")
        tx, ty = logic[target]
        best = None
        for index in range(len(heights) - 1):
            low, high = heights[index], heights[index + 1]
            if high - low != height or abs(low + height - ty) > search:
                continue
            near = {id(row): [run for run in runs_of(row) if run[1] > tx - search - window
                              and run[0] < tx + search + window] for row in rows[low] + rows[high]}
            for row_low in rows[low]:
                for row_high in rows[high]:
                    if (row_low["x"] - row_high["x"]) % site or not near[id(row_low)] or not near[id(row_high)]:
                        continue
                    starts = sorted({run[0] for row in (row_low, row_high) for run in near[id(row)]
                                     if abs(run[0] + window / 2 - tx) <= search})
                    for left in starts:
                        cost = math.hypot(left + window / 2 - tx, low + height - ty)
                        if best is not None and cost >= best[0]:
                            continue
                        cells = pack((row_low, row_high), near, left)
                        if cells:
                            best = (cost, cells)
        if best is None:
            distance[target] = -1.0
            continue
        group = len(placed)
        cells = []
        diode_place = None
        for role, master, x, row in best[1]:
            extent = (x - site, x + width[role] + site) if role.startswith("tie") else \
                (x, x + (diode if role == "diode" else width[role]))
            blocked[row["y"]] = merge(blocked[row["y"]] + [extent])
            cache.pop((row["y"], row["x"]), None)
            if role == "diode":
                diode_place = (x, row["y"], row["orient"])
            else:
                cells.append((f"spare_{group:02d}_{role}", master, x, row["y"], row["orient"]))
        xs = [cell[2] for cell in cells]
        ys = [cell[3] for cell in cells]
        centre = ((min(xs) + max(xs)) / 2, min(ys) + height)
        leaf = min(leaves, key=lambda entry: math.hypot(entry[0][0] - centre[0], entry[0][1] - centre[1]))[1]
        placed.append({"group": group, "cells": cells, "leaf": leaf, "diode": diode_place})
        for index, (lx, ly) in enumerate(logic):
            if distance[index] >= 0:
                distance[index] = min(distance[index], math.hypot(lx - centre[0], ly - centre[1]))
        print(f"group {group:02d} at ({min(xs) / units:.2f}, {min(ys) / units:.2f}) on {plain(leaf)}")

    # two diodes, in the room kept in the first two groups, on their registers' leaves
    diodes = [(f"spare_diode_{index}",) + entry["diode"] + (entry["leaf"],) for index, entry in enumerate(placed[:2])]

    # fill under the new cells goes
    boxes = [(x, y, x + width[name.split("_", 2)[2]], y + height) for entry in placed
             for name, _, x, y, _ in entry["cells"]] + [(x, y, x + diode, y + height) for _, x, y, _, _ in diodes]
    grid = Grid(20 * units)
    for box in boxes:
        grid.add(box + ("outline",), None)
    removed = set()
    for name, component in components.items():
        if component["location"] is None or not spares.FILL.fullmatch(component["master"]):
            continue
        box = cell_box(component, masters, units)
        for i in range(box[0] // grid.step, box[2] // grid.step + 1):
            for j in range(box[1] // grid.step, box[3] // grid.step + 1):
                if any(spares.overlaps(box, other) for other, _ in grid.cells.get((i, j), ())):
                    removed.add(name)

    ties = {}
    clock = collections.defaultdict(list)
    for entry in placed:
        prefix = f"spare_{entry['group']:02d}_"
        inputs = []
        for role, master in spares.GROUP_CELLS:
            if role.startswith("tie"):
                continue
            for pin, way in sorted(masters[spares.LIBRARY + master]["pins"].items()):
                if way == "INPUT" and pin not in ("CLK", "RESET_B"):
                    inputs.append((prefix + role, pin))
        half = len(inputs) // 2
        ties[prefix + "low_0"] = [(prefix + "tie_0", "LO")] + inputs[:half]
        ties[prefix + "high"] = [(prefix + "tie_0", "HI"), (prefix + "reg", "RESET_B")]
        ties[prefix + "low_1"] = [(prefix + "tie_1", "LO")] + inputs[half:]
        clock[entry["leaf"]].append((prefix + "reg", "CLK"))
    for name, x, y, orient, leaf in diodes:
        clock[leaf].append((name, "DIODE"))

    added = [(name, spares.LIBRARY + master, x, y, orient) for entry in placed
             for name, master, x, y, orient in entry["cells"]]
    added += [(name, spares.LIBRARY + "diode_2", x, y, orient) for name, x, y, orient, _ in diodes]
    section = None
    with open(arguments.start) as text, open(arguments.out, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - len(removed) + len(added)} ;\n"
            elif words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(ties)} ;\n"
            elif words == ["END", "COMPONENTS"]:
                for name, master, x, y, orient in added:
                    out.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
            elif words == ["END", "NETS"]:
                for name, pins in ties.items():
                    out.write(f"    - {name} {' '.join(f'( {i} {p} )' for i, p in pins)} + USE SIGNAL ;\n")
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in removed:
                continue
            elif section == "NETS" and words[:1] == ["-"] and words[1] in clock:
                extra = " ".join(f"( {i} {p} )" for i, p in clock[words[1]])
                line = line.replace(f"- {words[1]} ", f"- {words[1]} {extra} ", 1)
            if words[:1] == ["END"]:
                section = None
            out.write(line)
    print(f"{len(placed)} groups, {len(diodes)} diodes, {len(removed)} fill cells removed, written to {arguments.out}")


if __name__ == "__main__":
    main()
