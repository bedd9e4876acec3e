#!/usr/bin/env python3
"""Chooses the places of the spare cell groups on a routed layout.

The groups go first where a logic cell is still farther than the reach from every group, then by the placed
standard-cell area of each bin. Each group takes free sites of three adjacent rows, off the link regions, the
memories and their halo, the transmit structures, the receive capture columns and the met1 wiring of other
nets, and its register a clock leaf that it reaches clear of the transmit structures. Writes the plan as Tcl
for the edit stage, the clock nets whose released wiring comes near a transmit structure, and a report.
"""

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import compare_transmit as layout_reader  # noqa: E402

CELL = "sky130_fd_sc_hd__"
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+")
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# cells of a group in its three rows, left to right
GROUP_ROWS = [
    [("reg", "sdfrtp_1"), ("mux2", "mux2_2")],
    [("tie_0", "conb_1"), ("nand2_0", "nand2_2"), ("nand2_1", "nand2_2"), ("nor2_0", "nor2_2"),
     ("nor2_1", "nor2_2"), ("inv_0", "inv_2"), ("inv_1", "inv_2")],
    [("tie_1", "conb_1"), ("a21oi", "a21oi_2"), ("o21ai", "o21ai_2"), ("buf_0", "buf_4"), ("buf_1", "buf_4")],
]
PADDED = {"conb_1"}

# met1 pads of the vias that land on met1, half width and half height
MET1_VIAS = {"L1M1_PR": (145, 170), "M1M2_PR": (160, 130)}
NEXT_LAYER = {"L1M1": "met1", "M1M2": "met2", "M2M3": "met3", "M3M4": "met4", "M4M5": "met5"}


def wire_layer(label):
    if " past " not in label:
        return label
    via = label.split(" past ")[1]
    return NEXT_LAYER.get(via[:4], label)


class Rows:
    """Rows by height, each with its segments between the memories."""

    def __init__(self, rows, site):
        by_y = {}
        for x, y, orient, count in rows:
            by_y.setdefault(y, [orient, []])[1].append((x, x + count * site))
        self.rows = [(min(left for left, _ in by_y[y][1]), y, by_y[y][0], by_y[y][1]) for y in sorted(by_y)]
        self.site = site
        self.bottom = self.rows[0][1]
        self.height = self.rows[1][1] - self.rows[0][1]
        self.blocked = [[] for _ in self.rows]

    def span(self, bottom, top):
        first = max(0, (bottom - self.bottom) // self.height)
        last = min(len(self.rows) - 1, (top - 1 - self.bottom) // self.height)
        return range(first, last + 1)

    def block(self, box):
        for index in self.span(box[1], box[3]):
            row_bottom = self.rows[index][1]
            if box[3] > row_bottom and box[1] < row_bottom + self.height:
                self.blocked[index].append((box[0], box[2]))

    def usable(self):
        self.free = []
        for index, (origin, y, orient, segments) in enumerate(self.rows):
            intervals = []
            blocked = sorted(self.blocked[index])
            for start, end in sorted(segments):
                cursor = start
                for left, right in blocked:
                    if right <= cursor or left >= end:
                        continue
                    if left > cursor:
                        intervals.append((cursor, left))
                    cursor = max(cursor, right)
                if cursor < end:
                    intervals.append((cursor, end))
            snapped = []
            for left, right in intervals:
                left = origin + -(-(left - origin) // self.site) * self.site
                right = origin + (right - origin) // self.site * self.site
                if right > left:
                    snapped.append((left, right))
            self.free.append((snapped, [left for left, _ in snapped]))

    def fits(self, index, left, right):
        intervals, starts = self.free[index]
        position = bisect.bisect_right(starts, left) - 1
        return position >= 0 and intervals[position][1] >= right

    def next_start(self, index, left, width):
        intervals, starts = self.free[index]
        position = max(0, bisect.bisect_right(starts, left) - 1)
        while position < len(intervals):
            start, end = intervals[position]
            place = max(start, left)
            if end - place >= width:
                return place
            position += 1
        return None

    def take(self, index, left, right):
        intervals, starts = self.free[index]
        position = bisect.bisect_right(starts, left) - 1
        start, end = intervals[position]
        pieces = [piece for piece in ((start, left), (right, end)) if piece[1] > piece[0]]
        intervals[position:position + 1] = pieces
        starts[:] = [item[0] for item in intervals]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--bin", type=float, nargs=2, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--choices", type=int, required=True)
    parser.add_argument("--transmit-distance", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--capture-margin", type=float, required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--leaf-choices", type=int, required=True)
    parser.add_argument("--leaf-reach", type=float, required=True)
    parser.add_argument("--leaf-slew-limit", type=float, required=True)
    parser.add_argument("--leaf-slew-rate", type=float, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--near", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters = layout_reader.read_lef(arguments.lef)
    start = layout_reader.load(arguments.start, masters)
    units = start["units"]

    def dbu(value):
        return round(value * units)

    rows, regions = [], []
    with open(arguments.start) as text:
        for line in text:
            match = re.match(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if match:
                rows.append((int(match.group(2)), int(match.group(3)), match.group(4), int(match.group(5))))
                site = int(match.group(6))
            match = re.match(r"^\s*- (link_[ab]_region) \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
            if match:
                regions.append((match.group(1), *[int(match.group(i)) for i in range(2, 6)]))
            if line.startswith("COMPONENTS"):
                break
    if len(rows) < 3 or len(regions) != 2:
        sys.exit(f"spares plan: {len(rows)} rows and {len(regions)} link regions in {arguments.start}")
    grid = Rows(rows, site)

    # Each link region reaches out to the die's nearer side edge, over the strip where the link pins' capture
    # flops and output cells stand.
    die_left = min(row[0] for row in rows)
    die_right = max(row[0] + row[3] * site for row in rows)
    regions = [(name, die_left if left - die_left < die_right - right else left, bottom,
                die_right if left - die_left >= die_right - right else right, top)
               for name, left, bottom, right, top in regions]

    def size(master):
        width, height = masters[master]["size"]
        return dbu(width), dbu(height)

    # occupied sites and exclusions
    # The link regions' cells, which no group serves from inside, are measured apart.
    logic = []
    link_cells = []
    macros = []
    captures = {"a": [], "b": []}
    for name, component in start["components"].items():
        if component["location"] is None:
            sys.exit(f"spares plan: {name} is not placed")
        master = component["master"]
        if FILL.fullmatch(master):
            continue
        box = layout_reader.cell_box(component, masters, units)
        if master == MACRO:
            macros.append(box)
            halo = dbu(arguments.macro_halo)
            grid.block((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
            continue
        grid.block(box)
        plain = layout_reader.plain(name)
        match = re.match(r"u_rx_phy_([ab])\.capture_(rise|fall)_reg", plain)
        if match:
            captures[match.group(1)].append(box)
        if master != TAP:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            inside = any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in regions)
            (link_cells if inside else logic).append((x, y, (box[2] - box[0]) * (box[3] - box[1])))
    for name, left, bottom, right, top in regions:
        grid.block((left, bottom, right, top))
    margin = dbu(arguments.capture_margin)
    for side, boxes in captures.items():
        if not boxes:
            sys.exit(f"spares plan: no capture flops of side {side}")
        grid.block((min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                    max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin))

    # transmit structures and the clock nets near them
    selection = layout_reader.select(start, masters)
    if selection["faults"]:
        sys.exit("spares plan: " + "; ".join(selection["faults"]))
    reach = dbu(arguments.transmit_distance)
    transmit = layout_reader.Grid(max(reach, units))
    for name in selection["nets"]:
        if name in start["nets"]:
            for element in layout_reader.elements_of(start, name):
                box = layout_reader.element_box(element)
                if box:
                    transmit.add(box, name)
                    grid.block((box[0] - reach - units, box[1] - reach - units, box[2] + reach + units,
                                box[3] + reach + units))
    for name in selection["instances"]:
        box = layout_reader.cell_box(start["components"][name], masters, units)
        transmit.add(box, name)
        grid.block((box[0] - reach - units, box[1] - reach - units, box[2] + reach + units, box[3] + reach + units))
    chosen = set(selection["nets"])
    near = []
    for name in start["nets"]:
        if name in chosen or "clk" not in name:
            continue
        for element in layout_reader.elements_of(start, name):
            box = layout_reader.element_box(element)
            if box and transmit.nearest(box, reach):
                near.append(name)
                break

    # met1 of every regular net
    met1_shapes = 0
    for name in start["nets"]:
        if name in chosen:
            continue
        for element in layout_reader.elements_of(start, name):
            kind = element[0]
            if kind == "wire" and wire_layer(element[2]) == "met1":
                (x1, y1, _), (x2, y2, _) = element[6], element[7]
                half = 70 + 20
                grid.block((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                met1_shapes += 1
            elif kind == "via" and element[2][:7] in MET1_VIAS:
                half_x, half_y = MET1_VIAS[element[2][:7]]
                x, y = element[5]
                grid.block((x - half_x - 20, y - half_y - 20, x + half_x + 20, y + half_y + 20))
                met1_shapes += 1
            elif kind == "rect" and wire_layer(element[2]) == "met1":
                box = element[4]
                grid.block((min(box[0], box[2]) - 20, min(box[1], box[3]) - 20, max(box[0], box[2]) + 20,
                            max(box[1], box[3]) + 20))
                met1_shapes += 1
    grid.usable()

    # a group's cells packed from a left edge, each row within the window
    window = dbu(arguments.window)
    widths = {master: size(CELL + master)[0] for row in GROUP_ROWS for _, master in row}

    def pack(index, left):
        cells = []
        for offset, row in enumerate(GROUP_ROWS):
            cursor = left
            for role, master in row:
                width = widths[master]
                pad = site if master in PADDED else 0
                place = grid.next_start(index + offset, cursor, width + 2 * pad)
                if place is None or place + width + 2 * pad > left + window:
                    return None
                cells.append((role, master, index + offset, place + pad, width, pad))
                cursor = place + width + 2 * pad
        return cells

    def place_group(target_x, target_y, limit):
        candidates = []
        first_row = max(0, min(len(grid.rows) - 3, int((target_y - grid.bottom) // grid.height) - 1))
        span = int(limit // grid.height) + 1
        for index in range(max(0, first_row - span), min(len(grid.rows) - 2, first_row + span + 1)):
            middle_y = grid.rows[index + 1][1] + grid.height / 2
            for step in range(-int(limit // (10 * site)), int(limit // (10 * site)) + 1):
                left = target_x - window / 2 + step * 10 * site
                left = grid.rows[index][0] + round((left - grid.rows[index][0]) / site) * site
                distance = math.hypot(left + window / 2 - target_x, middle_y - target_y)
                if distance <= limit:
                    candidates.append((distance, index, left))
        for distance, index, left in sorted(candidates):
            cells = pack(index, left)
            if cells:
                for role, master, row, x, width, pad in cells:
                    grid.take(row, x - pad, x + width + pad)
                return cells
        return None

    def center(cells):
        xs = [x + width / 2 for _, _, _, x, width, _ in cells]
        ys = [grid.rows[row][1] + grid.height / 2 for _, _, row, _, _, _ in cells]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    # bins over the core
    core_left = min(row[0] for row in grid.rows)
    core_right = max(segment[1] for row in grid.rows for segment in row[3])
    core_bottom = grid.bottom
    core_top = grid.rows[-1][1] + grid.height
    columns = max(1, round((core_right - core_left) / dbu(arguments.bin[0])))
    bands = max(1, round((core_top - core_bottom) / dbu(arguments.bin[1])))
    bin_width = (core_right - core_left) / columns
    bin_height = (core_top - core_bottom) / bands

    def bin_of(x, y):
        return (min(columns - 1, int((x - core_left) // bin_width)), min(bands - 1, int((y - core_bottom) // bin_height)))

    area = {}
    members = {}
    for index, (x, y, cell_area) in enumerate(logic):
        key = bin_of(x, y)
        area[key] = area.get(key, 0.0) + cell_area
        members.setdefault(key, []).append(index)

    # A group's register takes the nearest qualifying clock leaf, by its driver, to which one of the two
    # L-shaped paths stays clear of the transmit structures by the compare's reach, since its new wire is
    # routed clear of them. A place whose register finds none among the nearest leaves, or none within the
    # leaf reach, is passed over, so that no spare register hangs on a long clock stub.
    # Each stub also slows the leaf's clock edges. A leaf takes registers only while its worst clock pin
    # slew at tt in the start, plus the slew rate times the driver-to-register distance of each register
    # that it takes, stays within the slew limit.
    leaves = []
    leaf_slew = {}
    with open(arguments.leaves) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y, slew = line.split()
            leaf_slew[name] = float(slew)
            if name not in near:
                leaves.append((name, dbu(float(x)), dbu(float(y))))
    if not leaves:
        sys.exit(f"spares plan: no clock leaf in {arguments.leaves} clear of the transmit structures")
    slew_limit = arguments.leaf_slew_limit
    slew_rate = arguments.leaf_slew_rate / units

    def clear(left, bottom, right, top):
        return transmit.nearest((int(left), int(bottom), int(right), int(top), "path"), reach) is None

    def leaf_for(x, y, stubs=None):
        stubs = stubs or {}
        ranked = sorted(leaves, key=lambda leaf: abs(leaf[1] - x) + abs(leaf[2] - y))
        for name, leaf_x, leaf_y in ranked[:arguments.leaf_choices]:
            if abs(leaf_x - x) + abs(leaf_y - y) > dbu(arguments.leaf_reach):
                break
            length = abs(leaf_x - x) + abs(leaf_y - y) + stubs.get(name, 0)
            if leaf_slew[name] + slew_rate * length > slew_limit:
                continue
            left, right = min(x, leaf_x), max(x, leaf_x)
            bottom, top = min(y, leaf_y), max(y, leaf_y)
            if (clear(left, y, right, y) and clear(leaf_x, bottom, leaf_x, top)) or \
                    (clear(x, bottom, x, top) and clear(left, leaf_y, right, leaf_y)):
                return name, (abs(leaf_x - x) + abs(leaf_y - y)) / units
        return None

    # free places of a whole group, on a grid of ten sites, whose register reaches a leaf
    anchors = []
    unreached = 0
    step = 10 * site
    for index in range(len(grid.rows) - 2):
        origin = grid.rows[index][0]
        for start, end in grid.rows[index][3]:
            left = origin + -(-(start - origin) // step) * step
            while left + window <= end:
                cells = pack(index, left)
                if cells:
                    role, master, row, x, width, pad = cells[0]
                    if leaf_for(x + width / 2, grid.rows[row][1] + grid.height / 2):
                        anchors.append((center(cells), index, left))
                    else:
                        unreached += 1
                left += step
    if not anchors:
        sys.exit("spares plan: no free place for a group")
    cell = dbu(20.0)
    anchor_grid = {}
    for number, ((x, y), _, _) in enumerate(anchors):
        anchor_grid.setdefault((int(x // cell), int(y // cell)), []).append(number)

    def near_anchors(x, y):
        """Free places in the order of their distance from a point."""
        i, j = int(x // cell), int(y // cell)
        seen = []
        for ring in range(0, 200):
            for a in range(i - ring, i + ring + 1):
                for b in range(j - ring, j + ring + 1):
                    if max(abs(a - i), abs(b - j)) == ring:
                        seen.extend(anchor_grid.get((a, b), ()))
            # every place within ring * cell of the point has been seen
            ready = sorted((math.hypot(anchors[n][0][0] - x, anchors[n][0][1] - y), n) for n in seen)
            while ready and ready[0][0] <= ring * cell:
                yield ready.pop(0)[1]
                seen = [n for _, n in ready]
        for _, n in sorted((math.hypot(anchors[n][0][0] - x, anchors[n][0][1] - y), n) for n in seen):
            yield n

    def nearest_anchor(x, y):
        return anchors[next(near_anchors(x, y))][0]

    # Group centres for reach, each on a free place. A cell counts as served when a group lies within the reach,
    # or no farther than the nearest free place where no place lies within the reach. The logic cells are
    # gathered on a 10 um grid. The start takes the place nearest the area centre, and each next centre the
    # place nearest the cell least served; each round then moves every centre to the place, among those
    # nearest the middle of its cells' extent, that serves its cells best.
    tiles = {}
    for x, y, cell_area in logic:
        key = (int(x // dbu(10.0)), int(y // dbu(10.0)))
        tiles[key] = tiles.get(key, 0.0) + cell_area
    keys = sorted(tiles)
    points = [((i + 0.5) * dbu(10.0), (j + 0.5) * dbu(10.0)) for i, j in keys]
    reach_limit = dbu(arguments.reach)
    bound = []
    for x, y in points:
        place = nearest_anchor(x, y)
        bound.append(max(reach_limit, math.hypot(x - place[0], y - place[1])))
    total = sum(tiles.values())
    first = nearest_anchor(sum(x * tiles[k] for k, (x, _) in zip(keys, points)) / total,
                           sum(y * tiles[k] for k, (_, y) in zip(keys, points)) / total)
    centres = [first]
    excess = [math.hypot(x - first[0], y - first[1]) - b for (x, y), b in zip(points, bound)]
    settled = set()
    while len(centres) < arguments.groups:
        open_points = [i for i in range(len(points)) if i not in settled]
        farthest = max(open_points, key=lambda i: excess[i])
        if excess[farthest] <= 0:
            break
        centre = nearest_anchor(*points[farthest])
        if centre in centres:
            settled.add(farthest)
            continue
        centres.append(centre)
        excess = [min(e, math.hypot(x - centre[0], y - centre[1]) - b)
                  for e, (x, y), b in zip(excess, points, bound)]

    def assign(centres):
        owners = []
        worst = 0.0
        spill = 0.0
        for (x, y), b in zip(points, bound):
            best = min(range(len(centres)), key=lambda c: (centres[c][0] - x) ** 2 + (centres[c][1] - y) ** 2)
            owners.append(best)
            over = math.hypot(centres[best][0] - x, centres[best][1] - y) - b
            worst = max(worst, over)
            spill += max(0.0, over)
        return owners, (worst, spill)

    owners, score = assign(centres)
    best_centres, best_score = list(centres), score
    for _ in range(arguments.rounds):
        members = [[] for _ in centres]
        for point, b, owner in zip(points, bound, owners):
            members[owner].append((*point, b))
        moved = []
        for centre, cluster in zip(centres, members):
            if not cluster:
                moved.append(centre)
                continue
            middle_x = (min(x for x, _, _ in cluster) + max(x for x, _, _ in cluster)) / 2
            middle_y = (min(y for _, y, _ in cluster) + max(y for _, y, _ in cluster)) / 2
            choices = [centre]
            for number in near_anchors(middle_x, middle_y):
                choices.append(anchors[number][0])
                if len(choices) > arguments.choices:
                    break
            moved.append(min(choices, key=lambda c: max(math.hypot(x - c[0], y - c[1]) - b for x, y, b in cluster)))
        centres = moved
        owners, score = assign(centres)
        if score < best_score:
            best_centres, best_score = list(centres), score
    reach_groups = len(best_centres)

    # The groups left go by cell area: each to the bin with the most placed standard-cell area for each group
    # that it would hold, at the free place nearest the cell of that bin farthest from every group.
    centres = list(best_centres)
    members = {}
    for index, (x, y) in enumerate(points):
        members.setdefault(bin_of(x, y), []).append(index)
    while len(centres) < arguments.groups:
        counts = {}
        for centre in centres:
            counts[bin_of(*centre)] = counts.get(bin_of(*centre), 0) + 1
        key = max(sorted(members), key=lambda item: sum(tiles[keys[i]] for i in members[item]) / (counts.get(item, 0) + 1))
        farthest = max(members[key], key=lambda i: min(math.hypot(points[i][0] - c[0], points[i][1] - c[1])
                                                         for c in centres))
        for number in near_anchors(*points[farthest]):
            if anchors[number][0] not in centres:
                centres.append(anchors[number][0])
                break
    best_centres = centres

    # Each group takes the free place of its centre, or the nearest one still free, in the order of the cell
    # area around the centres, so that the densest parts choose first.
    owners, _ = assign(best_centres)
    weight = [0.0] * len(best_centres)
    for key, owner in zip(keys, owners):
        weight[owner] += tiles[key]
    groups = []
    passed_over = 0
    stubs = {}
    for index in sorted(range(len(best_centres)), key=lambda c: (-weight[c], best_centres[c])):
        target = best_centres[index]
        cells = None
        for number in near_anchors(*target):
            _, row, left = anchors[number]
            cells = pack(row, left)
            if not cells:
                continue
            role, master, row, x, width, pad = cells[0]
            leaf = leaf_for(x + width / 2, grid.rows[row][1] + grid.height / 2, stubs)
            if leaf:
                stubs[leaf[0]] = stubs.get(leaf[0], 0) + dbu(leaf[1])
                break
            passed_over += 1
            cells = None
        if cells is None:
            sys.exit("spares plan: no free place left for a group")
        for role, master, row, x, width, pad in cells:
            grid.take(row, x - pad, x + width + pad)
        groups.append({"target": target, "center": center(cells), "cells": cells, "area": weight[index],
                       "bin": bin_of(*center(cells)), "leaf": leaf})
    groups.sort(key=lambda group: (group["center"][1], group["center"][0]))
    nearest = [min(math.hypot(x - group["center"][0], y - group["center"][1]) for group in groups)
               for x, y, _ in logic]
    link_nearest = [min(math.hypot(x - group["center"][0], y - group["center"][1]) for group in groups)
                    for x, y, _ in link_cells]
    reach_limit = dbu(arguments.reach)

    # plan
    with open(arguments.plan + ".tmp", "w") as plan:
        plan.write("# generated by flow/eco/spares_plan.py from the start layout\n")
        plan.write("set spare_plan {\n")
        for number, group in enumerate(groups):
            plan.write(f"    {number:02d} {{\n")
            for role, master, row, x, width, pad in group["cells"]:
                plan.write(f"        spare_{number:02d}_{role} {CELL}{master} {x} {grid.rows[row][1]} "
                           f"{grid.rows[row][2]}\n")
            plan.write("    }\n")
        plan.write("}\n")
        plan.write("set spare_leaves {\n")
        for number, group in enumerate(groups):
            plan.write(f"    {number:02d} {{{group['leaf'][0]} {group['leaf'][1]:.1f}}}\n")
        plan.write("}\n")
    with open(arguments.near + ".tmp", "w") as near_file:
        near_file.write("".join(f"{name}\n" for name in sorted(near)))

    with open(arguments.report + ".tmp", "w") as report:
        report.write(f"bins {columns} by {bands} of {bin_width / units:.1f} by {bin_height / units:.1f} um, "
                     f"{len(logic)} logic cells outside the link regions, {met1_shapes} met1 shapes of other nets blocked\n")
        report.write(f"largest distance from a logic cell to the nearest free place {max(bound) / units:.1f} um, "
                     f"groups for reach {reach_groups}, for cell area {len(groups) - reach_groups}, largest distance "
                     f"of a cell beyond the reach or its nearest free place {best_score[0] / units:.1f} um planned\n")
        beyond = sum(math.hypot(x - nearest_anchor(x, y)[0], y - nearest_anchor(x, y)[1]) > reach_limit
                     for x, y, _ in logic)
        report.write(f"logic cells with no free place within {arguments.reach:g} um {beyond}\n")
        report.write(f"largest distance from a logic cell to a group centre "
                     f"{max(nearest) / units:.1f} um placed, cells beyond {arguments.reach:g} um "
                     f"{sum(d > reach_limit for d in nearest)}\n")
        report.write(f"link region cells {len(link_cells)}, largest distance to a group centre "
                     f"{max(link_nearest) / units:.1f} um\n")
        counts = {}
        for group in groups:
            counts[group["bin"]] = counts.get(group["bin"], 0) + 1
        for band in reversed(range(bands)):
            report.write("groups by bin  " + " ".join(f"{counts.get((column, band), 0):2d}"
                                                      for column in range(columns)) + "\n")
        report.write(f"clock nets within {arguments.transmit_distance:g} um of a transmit structure {len(near)}, "
                     f"qualifying leaves clear of them {len(leaves)}, free places {len(anchors)}, "
                     f"free places without a leaf {unreached}, taken places whose register lost its leaf {passed_over}\n")
        estimated = {name: leaf_slew[name] + slew_rate * length for name, length in stubs.items()}
        worst = max(sorted(estimated), key=lambda name: estimated[name])
        report.write(f"leaves taken {len(stubs)}, worst clock pin slew at tt estimated with the stubs "
                     f"{estimated[worst]:.4f} ns on {worst} ({leaf_slew[worst]:.4f} ns in the start, limit "
                     f"{slew_limit:.4f} ns at {arguments.leaf_slew_rate:g} ns per um)\n")
        for number, group in enumerate(groups):
            x, y = group["center"]
            shift = math.hypot(x - group["target"][0], y - group["target"][1])
            report.write(f"group {number:02d} at ({x / units:.1f}, {y / units:.1f}), {shift / units:.1f} um from its "
                         f"centre, bin {group['bin'][0]},{group['bin'][1]}, cell area {group['area'] / units / units:.0f} um2, "
                         f"leaf {group['leaf'][0]} {group['leaf'][1]:.1f} um\n")
    for path in (arguments.plan, arguments.near, arguments.report):
        os.replace(path + ".tmp", path)
    print(open(arguments.report).read().split("group 00")[0], end="")


if __name__ == "__main__":
    main()
