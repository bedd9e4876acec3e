#!/usr/bin/env python3
"""Chooses the places of the spare cell groups on the globally placed design.

The groups go first where a logic cell is still farther than the reach from every group, then by the placed
standard-cell area of each bin. Each group takes sites of three adjacent rows within a window, with its
register at the group's west edge, clear of the fixed cells, the memories with their halo, the link regions
with a margin and the south band of the transmit runs. Reads the layout stage's dump and writes the plan as
Tcl and a report.
"""

import argparse
import bisect
import math
import os
import sys

# cells of a group in its three rows, west to east; the register leads its row, so that its clock pin lies at
# the group's edge
GROUP_ROWS = [
    [("reg", "sdfrtp_1"), ("mux2", "mux2_2")],
    [("tie_0", "conb_1"), ("nand2_0", "nand2_2"), ("nand2_1", "nand2_2"), ("nor2_0", "nor2_2"),
     ("nor2_1", "nor2_2"), ("inv_0", "inv_2"), ("inv_1", "inv_2")],
    [("tie_1", "conb_1"), ("a21oi", "a21oi_2"), ("o21ai", "o21ai_2"), ("buf_0", "buf_4"), ("buf_1", "buf_4")],
]
PADDED = {"conb_1"}
CELL = "sky130_fd_sc_hd__"


class Rows:
    """Rows by height, each with its free intervals."""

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

    def free_between(self, index, left, right):
        intervals, _ = self.free[index]
        return [(max(start, left), min(end, right)) for start, end in intervals if end > left and start < right]

    def take(self, index, left, right):
        intervals, starts = self.free[index]
        position = bisect.bisect_right(starts, left) - 1
        start, end = intervals[position]
        pieces = [piece for piece in ((start, left), (right, end)) if piece[1] > piece[0]]
        intervals[position:position + 1] = pieces
        starts[:] = [item[0] for item in intervals]


def read_dump(path):
    dump = {"rows": [], "blocks": [], "macros": [], "logic": [], "regions": [], "widths": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            try:
                if key == "units":
                    dump["units"] = int(values[0])
                elif key == "site":
                    dump["site"] = int(values[0])
                elif key == "row":
                    dump["rows"].append((int(values[0]), int(values[1]), values[2], int(values[3])))
                elif key == "block":
                    dump["blocks"].append(tuple(int(value) for value in values[:4]))
                elif key == "macro":
                    dump["macros"].append(tuple(int(value) for value in values[:4]))
                elif key == "region":
                    dump["regions"].append((values[0], *[int(value) for value in values[1:5]]))
                elif key == "logic":
                    dump["logic"].append((float(values[0]), float(values[1]), float(values[2])))
                elif key == "width":
                    dump["widths"][values[0]] = int(values[1])
                elif key == "core":
                    dump["core"] = tuple(int(value) for value in values[:4])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"spares plan: {path}:{number}: cannot parse {line.strip()[:80]}")
    for key in ("units", "site", "core"):
        if key not in dump:
            sys.exit(f"spares plan: no {key} in {path}")
    if len(dump["rows"]) < 3 or not dump["logic"] or len(dump["regions"]) != 2:
        sys.exit(f"spares plan: {len(dump['rows'])} rows, {len(dump['logic'])} logic cells and "
                 f"{len(dump['regions'])} link regions in {path}")
    return dump


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--bin", type=float, nargs=2, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--choices", type=int, required=True)
    parser.add_argument("--south-band", type=float, required=True)
    parser.add_argument("--region-margin", type=float, required=True)
    parser.add_argument("--spread", type=float, required=True)
    parser.add_argument("--edge-strip", type=float, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    dump = read_dump(arguments.dump)
    units, site = dump["units"], dump["site"]

    def dbu(value):
        return round(value * units)

    grid = Rows(dump["rows"], site)
    for box in dump["blocks"] + dump["macros"]:
        grid.block(box)

    # Each link region reaches out to the die's nearer side edge, over the strip where the link pins' capture
    # flops and output cells stand. The transmit runs from the clock pins to the corners lie in the south band.
    core = dump["core"]
    regions = [(name, core[0] if left - core[0] < core[2] - right else left, bottom,
                core[2] if left - core[0] >= core[2] - right else right, top)
               for name, left, bottom, right, top in dump["regions"]]
    margin = dbu(arguments.region_margin)
    for _, left, bottom, right, top in regions:
        grid.block((left - margin, bottom, right + margin, top + margin))
    grid.block((core[0], core[1], core[2], core[1] + dbu(arguments.south_band)))
    grid.usable()

    def in_region(x, y):
        return any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in regions)

    # Global placement leaves some cells over the memories, which legalisation moves out to their edges: they
    # are taken at the nearest point of the memory's halo.
    def outside(x, y):
        for left, bottom, right, top in dump["macros"]:
            if left < x < right and bottom < y < top:
                return min(((left, y), (right, y), (x, bottom), (x, top)),
                           key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        return x, y

    logic = [(*outside(dbu(x), dbu(y)), area) for x, y, area in dump["logic"]]
    link_cells = [(dbu(x), dbu(y), area) for x, y, area in dump["logic"] if in_region(dbu(x), dbu(y))]

    # a group's cells packed from its west edge, each row within the window; the register takes the edge
    window = dbu(arguments.window)
    widths = {master: dump["widths"][CELL + master] for row in GROUP_ROWS for _, master in row}

    def pack(index, left):
        cells = []
        for offset, row in enumerate(GROUP_ROWS):
            cursor = left
            for role, master in row:
                width = widths[master]
                pad = site if master in PADDED else 0
                place = grid.next_start(index + offset, cursor, width + 2 * pad)
                if place is None or place + width + 2 * pad > left + window or (role == "reg" and place != left):
                    return None
                cells.append((role, master, index + offset, place + pad, width, pad))
                cursor = place + width + 2 * pad
        return cells

    def center(cells):
        left = min(x for _, _, _, x, _, _ in cells)
        right = max(x + width for _, _, _, x, width, _ in cells)
        rows = [row for _, _, row, _, _, _ in cells]
        return (left + right) / 2, (grid.rows[min(rows)][1] + grid.rows[max(rows)][1] + grid.height) / 2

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

    # free places of a whole group, on a grid of ten sites
    anchors = []
    step = 10 * site
    for index in range(len(grid.rows) - 2):
        origin = grid.rows[index][0]
        for start, end in grid.rows[index][3]:
            left = origin + -(-(start - origin) // step) * step
            while left + window <= end:
                cells = pack(index, left)
                if cells:
                    anchors.append((center(cells), index, left))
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

    # Group centres for reach, each on a free place. The logic cells are gathered on a 10 um grid. A tile counts
    # as served when a group lies within the reach, or no farther than the nearest free place where no place
    # lies within the reach. The start takes the place nearest the area centre, and each next centre the place
    # nearest the tile least served; each round then moves every centre to the place, among those nearest the
    # middle of its tiles' extent, that serves its tiles best.
    tile = dbu(10.0)
    tiles = {}
    for x, y, cell_area in logic:
        key = (int(x // tile), int(y // tile))
        tiles[key] = tiles.get(key, 0.0) + cell_area
    # Tiles near logic count too, where the clock tree and repair put new cells: a repair buffer 205 um from
    # its nearest group stood in an empty tile in the first revision 2 layouts.
    steps = round(dbu(arguments.spread) / tile)
    for i, j in list(tiles):
        for a in range(i - steps, i + steps + 1):
            for b in range(j - steps, j + steps + 1):
                x, y = (a + 0.5) * tile, (b + 0.5) * tile
                if (a, b) not in tiles and core[0] <= x <= core[2] and core[1] <= y <= core[3] and \
                        not any(left < x < right and bottom < y < top for left, bottom, right, top in dump["macros"]):
                    tiles[(a, b)] = 0.0
    # Legalisation slides cells far along the crowded rows at the core's south edge, so every tile of that
    # strip counts.
    for i in range(int(core[0] // tile), int(core[2] // tile) + 1):
        for j in range(int(core[1] // tile), int((core[1] + dbu(arguments.edge_strip)) // tile) + 1):
            x, y = (i + 0.5) * tile, (j + 0.5) * tile
            if core[0] <= x <= core[2] and core[1] <= y <= core[3] and (i, j) not in tiles:
                tiles[(i, j)] = 0.0
    keys = sorted(tiles)
    points = [((i + 0.5) * tile, (j + 0.5) * tile) for i, j in keys]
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
    for index in sorted(range(len(best_centres)), key=lambda c: (-weight[c], best_centres[c])):
        target = best_centres[index]
        cells = None
        for number in near_anchors(*target):
            _, row, left = anchors[number]
            cells = pack(row, left)
            if cells:
                break
        if cells is None:
            sys.exit("spares plan: no free place left for a group")
        # the whole outline and a site either side are taken, so that no other group packs into its gaps
        left = min(x - pad for _, _, _, x, _, pad in cells)
        right = max(x + width + pad for _, _, _, x, width, pad in cells)
        # The free sites of the outline and those either side take fill cells, all but the padding of the tie
        # cells, so that the detailed placer leaves no other cell inside or against the group.
        fills = []
        for offset in range(3):
            row = cells[0][2] + offset
            spans = sorted((x - pad, x + width + pad) for _, _, at, x, width, pad in cells if at == row)
            for start, end in grid.free_between(row, left - site, right + site):
                cursor = start
                for span_left, span_right in spans:
                    if span_right <= cursor or span_left >= end:
                        continue
                    if span_left > cursor:
                        fills.append((row, cursor, span_left))
                    cursor = max(cursor, span_right)
                if cursor < end:
                    fills.append((row, cursor, end))
                grid.take(row, start, end)
        groups.append({"target": target, "center": center(cells), "cells": cells, "area": weight[index],
                       "bin": bin_of(*center(cells)), "left": left, "right": right, "fills": fills})
    groups.sort(key=lambda group: (group["center"][1], group["center"][0]))
    nearest = [min(math.hypot(x - group["center"][0], y - group["center"][1]) for group in groups)
               for x, y, _ in logic]
    link_nearest = [min(math.hypot(x - group["center"][0], y - group["center"][1]) for group in groups)
                    for x, y, _ in link_cells]

    # plan: each cell with its place and its row's orientation, then the group's outline
    with open(arguments.plan + ".tmp", "w") as plan:
        plan.write("# generated by flow/spares_plan.py from the placed design\n")
        plan.write("set spare_plan {\n")
        for number, group in enumerate(groups):
            plan.write(f"    {number:02d} {{\n")
            for role, master, row, x, width, pad in group["cells"]:
                plan.write(f"        spare_{number:02d}_{role} {CELL}{master} {x} {grid.rows[row][1]} "
                           f"{grid.rows[row][2]}\n")
            plan.write("    }\n")
        plan.write("}\n")
        plan.write("set spare_fill {\n")
        for number, group in enumerate(groups):
            pieces = " ".join(f"{{{start} {grid.rows[row][1]} {grid.rows[row][2]} {(end - start) // site}}}"
                              for row, start, end in group["fills"])
            plan.write(f"    {number:02d} {{{pieces}}}\n")
        plan.write("}\n")

    with open(arguments.report + ".tmp", "w") as report:
        report.write(f"bins {columns} by {bands} of {bin_width / units:.1f} by {bin_height / units:.1f} um, "
                     f"{len(logic)} logic cells, {len(anchors)} free places\n")
        report.write(f"largest distance from a tile to the nearest free place {max(bound) / units:.1f} um, "
                     f"groups for reach {reach_groups}, for cell area {len(groups) - reach_groups}, largest distance "
                     f"of a tile beyond the reach or its nearest free place {best_score[0] / units:.1f} um planned\n")
        report.write(f"largest distance from a logic cell to a group centre {max(nearest) / units:.1f} um placed, "
                     f"cells beyond {arguments.reach:g} um {sum(d > reach_limit for d in nearest)}\n")
        report.write(f"of which in the link regions {len(link_cells)}, largest distance to a group centre "
                     f"{max(link_nearest, default=0) / units:.1f} um, beyond {arguments.reach:g} um "
                     f"{sum(d > reach_limit for d in link_nearest)}\n")
        counts = {}
        for group in groups:
            counts[group["bin"]] = counts.get(group["bin"], 0) + 1
        for band in reversed(range(bands)):
            report.write("groups by bin  " + " ".join(f"{counts.get((column, band), 0):2d}"
                                                      for column in range(columns)) + "\n")
        for number, group in enumerate(groups):
            x, y = group["center"]
            shift = math.hypot(x - group["target"][0], y - group["target"][1])
            report.write(f"group {number:02d} at ({x / units:.1f}, {y / units:.1f}), {shift / units:.1f} um from its "
                         f"centre, bin {group['bin'][0]},{group['bin'][1]}, cell area {group['area']:.0f} um2"
                         f", {(group['right'] - group['left']) / units:.2f} um wide\n")
    for path in (arguments.plan, arguments.report):
        os.replace(path + ".tmp", path)
    print(open(arguments.report).read().split("group 00")[0], end="")


if __name__ == "__main__":
    main()
