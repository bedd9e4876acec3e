#!/usr/bin/env python3
"""Draws the spare groups that the CRC flood change uses and the wiring of its new nets over the outline,
memories and link regions of the ECO layout, as SVG."""

import argparse
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
LAYER_COLOURS = {"li1": "#808080", "met1": "#3060c0", "met2": "#c03030", "met3": "#20a020", "met4": "#b08000"}


def read_masters(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def wire_segments(statement):
    # "ROUTED met2 ( x y ) ( * y2 ) VIA" or "NEW met3 ( x y ) ( x2 * )"
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2:
        return None, []
    layer = words[1]
    points, index = [], 2
    while index < len(words):
        if words[index] in ("RECT", "MASK"):
            index = words.index(")", index) + 1 if words[index] == "RECT" else index + 2
        elif words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        else:
            index += 1
    return layer, list(zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_masters(arguments.lef)
    used_cells = {line.split("\t")[0] for line in open(arguments.used) if line.strip()}
    new_nets = {line.strip().replace("\\", "") for line in open(arguments.nets)
                if line.strip().startswith(("eco_", "u_config_regs.crc_flood"))}
    if not used_cells or not new_nets:
        sys.exit("flood picture: no used cell or no new net")
    units = die = None
    regions, macros, groups, used_groups, wires = [], [], {}, set(), []
    section, net, statement = None, None, ""
    for line in open(arguments.layout):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] in ("REGIONS", "COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) == 2:
            section = None
        elif section == "REGIONS":
            match = re.match(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                regions.append([int(match.group(i)) for i in range(2, 6)])
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if not match:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            if words[2] == MACRO:
                width, height = sizes[MACRO]
                macros.append((x, y, x + round(width * units), y + round(height * units)))
            group = re.match(r"spare_(\d+)_", words[1])
            if group:
                groups.setdefault(group.group(1), []).append((x, y))
                if words[1] in used_cells:
                    used_groups.add(group.group(1))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if net in new_nets:
                for part in re.split(r"(?=\+ ROUTED |NEW )", line.strip()):
                    part = part.lstrip("+ ").rstrip(" ;")
                    if part.startswith(("ROUTED ", "NEW ")):
                        layer, segments = wire_segments(part)
                        wires += [(layer, segment) for segment in segments]
    if units is None or die is None or not macros or not used_groups or not wires:
        sys.exit(f"flood picture: {arguments.layout} lacks units, die area, memories, used groups or new wiring")

    scale = 1000.0 / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    def box(left, bottom, right, top, style):
        x0, y1 = point(left, bottom)
        x1, y0 = point(right, top)
        return f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" {style}/>'

    shapes = [box(*die, 'fill="#f4f4f4" stroke="#444" stroke-width="1"')]
    shapes += [box(*region, 'fill="#f6d7a7" stroke="#b07020" stroke-width="0.8"') for region in regions]
    shapes += [box(*macro, 'fill="#9fb6d0" stroke="#3a5a80" stroke-width="0.8"') for macro in macros]
    for layer, ((x0, y0), (x1, y1)) in wires:
        (a, b), (c, d) = point(x0, y0), point(x1, y1)
        colour = LAYER_COLOURS.get(layer, "#000000")
        shapes.append(f'<line x1="{a:.1f}" y1="{b:.1f}" x2="{c:.1f}" y2="{d:.1f}" stroke="{colour}" stroke-width="1.2"/>')
    for name, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        centre_x, centre_y = point(x, y)
        if name in used_groups:
            shapes.append(f'<circle cx="{centre_x:.1f}" cy="{centre_y:.1f}" r="5" fill="#c02020"/>')
            shapes.append(f'<text x="{centre_x + 6:.1f}" y="{centre_y - 6:.1f}" font-size="14" '
                          f'font-family="sans-serif">{name}</text>')
        else:
            shapes.append(f'<circle cx="{centre_x:.1f}" cy="{centre_y:.1f}" r="2.5" fill="#909090"/>')
    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{height:.0f}" '
                  f'viewBox="0 0 1000 {height:.0f}">\n')
        out.write("<!-- generated by flow/eco/flood_picture.py from the CRC flood layout -->\n")
        out.write("\n".join(shapes) + "\n</svg>\n")
    print(f"flood picture: {len(used_groups)} used groups of {len(groups)}, {len(wires)} wire segments of new nets")


if __name__ == "__main__":
    main()
