#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_transmit import (ParseError, Grid, cell_box, driver, element_box, elements_of, gap, groups, load,  # noqa: E402
                              plain, read_lef, select)

LIBRARY = "sky130_fd_sc_hd__"
GROUP_COUNT = 48
GROUP_CELLS = (("reg", "sdfrtp_1"), ("nand2_0", "nand2_2"), ("nand2_1", "nand2_2"), ("nor2_0", "nor2_2"),
               ("nor2_1", "nor2_2"), ("inv_0", "inv_2"), ("inv_1", "inv_2"), ("mux2", "mux2_2"), ("a21oi", "a21oi_2"),
               ("o21ai", "o21ai_2"), ("buf_0", "buf_4"), ("buf_1", "buf_4"), ("tie_0", "conb_1"), ("tie_1", "conb_1"))
TIE_PINS = (("tie_0", "LO", "low_0"), ("tie_0", "HI", "high"), ("tie_1", "LO", "low_1"))
LOW_NETS = ("low_0", "low_1")
CONB_LOAD_LIMIT = 13
DIODE_LIMIT = 12
DIODE = re.compile(r"spare_diode_\S+")
LINK_REGIONS = ("link_a_region", "link_b_region")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CAPTURE = re.compile(r"u_rx_phy_([ab])\.capture_(rise|fall)_reg\[[0-9]+\].*")
CAPTURE_PER_SIDE = 18
CORE_CLOCK_PORT = "core_clk"
LOCAL_PORT = "loc_"
CLOCK_RESET_UNIT = "u_clock_reset."
FILL = re.compile(r"sky130_(fd|ef)_sc_hd__fill_[0-9]+")
PHYSICAL = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|decap|tap|tapvpwrvgnd|tapvgnd2?|diode|fakediode)_[0-9]+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_[0-9]+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clkinv|clkinvlp|inv)_[0-9]+")
CUT_LAYERS = {"mcon", "via", "via2", "via3", "via4"}
TOP_KEYWORDS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
TOP_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}
ITEMS = (("cells", "spare cells"), ("ties", "spare ties"), ("clocks", "spare clocks"), ("places", "spare places"),
         ("released", "released cells"))
USED_ITEM = ("used", "used spares")
REVISION2_ITEMS = (("cells", "spare cells"), ("ties", "spare ties"), ("clocks", "spare clocks"),
                   ("places", "spare places"), ("met1", "spare met1"), ("chains", "spare chains"),
                   ("reach", "spare reach"))
MET1_SUPPLY = ("USE", "POWER"), ("USE", "GROUND")


def um(value, units):
    return f"{value / units:.3f}"


def point_text(point, units):
    return f"({um(point[0], units)}, {um(point[1], units)})"


def box_text(box, units):
    return f"({um(box[0], units)}, {um(box[1], units)}) to ({um(box[2], units)}, {um(box[3], units)})"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def widen(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) + tuple(box[4:])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# rows, regions and the die, which the transmit compare's reader passes over, and the section counts
def read_floor(path):
    floor = {"rows": [], "regions": {}, "die": None, "counts": {}}
    found = collections.Counter()
    section = None
    statement = []
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:80]} after END DESIGN")
            if section is None:
                key = words[0]
                if words == ["END", "DESIGN"]:
                    ended = True
                elif key in TOP_SECTIONS:
                    section = key
                    if key not in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise ParseError(f"{path}:{number}: cannot parse {line.strip()}")
                        floor["counts"][key] = int(words[1])
                elif key not in TOP_KEYWORDS or words[-1] != ";":
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:80]}")
                elif key == "ROW":
                    floor["rows"].append(parse_row(path, number, words))
                elif key == "DIEAREA":
                    if len(words) != 10 or [words[index] for index in (1, 4, 5, 8)] != ["(", ")", "(", ")"]:
                        raise ParseError(f"{path}:{number}: cannot parse {line.strip()}")
                    try:
                        values = [int(words[index]) for index in (2, 3, 6, 7)]
                    except ValueError:
                        raise ParseError(f"{path}:{number}: cannot parse {line.strip()}")
                    floor["die"] = tuple(values)
                continue
            if words == ["END", section]:
                if statement:
                    raise ParseError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if words[0] == "-":
                found[section] += 1
            if section == "REGIONS":
                if not statement and words[0] != "-":
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()} in REGIONS")
                statement.extend(words)
                if statement[-1] == ";":
                    floor["regions"][statement[1]] = parse_region(path, number, statement)
                    statement = []
    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    for key, count in floor["counts"].items():
        if found[key] != count:
            raise ParseError(f"{path}: {key} declares {count} statements and holds {found[key]}")
    if floor["die"] is None:
        raise ParseError(f"{path}: no DIEAREA")
    if not floor["rows"]:
        raise ParseError(f"{path}: no ROW")
    if "REGIONS" not in floor["counts"]:
        raise ParseError(f"{path}: no REGIONS")
    return floor


def parse_row(path, number, words):
    try:
        if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
            raise ValueError
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
    except ValueError:
        raise ParseError(f"{path}:{number}: cannot parse {' '.join(words)}")
    return {"name": words[1], "x": x, "y": y, "end": x + count * step, "step": step, "orient": words[5]}


def parse_region(path, number, tokens):
    head, found = groups(tokens[1:-1], path, number)
    boxes = []
    try:
        values = [int(word) for word in head[1:] if word not in "()"]
        if len(values) % 4 or not values or len(head[1:]) != len(values) // 2 * 4:
            raise ValueError
    except ValueError:
        raise ParseError(f"{path}:{number}: cannot parse region {' '.join(tokens)}")
    for index in range(0, len(values), 4):
        x1, y1, x2, y2 = values[index:index + 4]
        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for group in found:
        if group[0] not in ("TYPE", "PROPERTY"):
            raise ParseError(f"{path}:{number}: cannot parse region group + {' '.join(group)}")
    return boxes


# via shapes and the default wire widths of the technology LEF, in microns
def read_technology(paths):
    vias = {}
    widths = {}
    for path in paths:
        block = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None:
                    if words[0] == "VIA" and len(words) >= 2:
                        block = ("via", words[1], None)
                        vias[words[1]] = {}
                    elif words[0] == "LAYER" and len(words) == 2:
                        block = ("layer", words[1], None)
                    elif words[0] in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                        block = ("skip", words[1], None)
                    elif words[0] in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                        block = ("skip", words[0], None)
                    continue
                kind, name, layer = block
                if words[0] == "END" and len(words) == 2 and words[1] == name:
                    block = None
                elif kind == "layer" and words[0] == "WIDTH" and name not in widths:
                    widths[name] = float(words[1])
                elif kind == "via" and words[0] == "LAYER":
                    block = (kind, name, words[1])
                    vias[name].setdefault(words[1], [])
                elif kind == "via" and words[0] == "RECT":
                    if layer is None or len(words) != 6 or words[5] != ";":
                        raise ParseError(f"{path}:{number}: cannot parse {line.strip()} in via {name}")
                    vias[name][layer].append(tuple(float(word) for word in words[1:5]))
    return vias, widths


def def_vias(layout, units):
    vias = {}
    for name, (line, tokens) in layout["vias"].items():
        _, found = groups(tokens[1:-1], layout["path"], line)
        fields = {group[0]: group[1:] for group in found}
        shapes = {}
        try:
            if "VIARULE" in fields:
                unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                         "ORIGIN", "OFFSET"}
                if unknown:
                    raise ValueError
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                bottom, _, top = fields["LAYERS"]
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                enclosure = [int(value) for value in fields["ENCLOSURE"]]
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
                offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]),
                                                  (top, enclosure[2:4], offset[2:4])):
                    x = origin[0] + ox
                    y = origin[1] + oy
                    shapes[layer] = [(x - width / 2 - ex, y - height / 2 - ey, x + width / 2 + ex,
                                      y + height / 2 + ey)]
            else:
                for group in found:
                    if group[0] != "RECT" or len(group) != 8:
                        raise ValueError
                    values = [int(group[index]) for index in (3, 4, 6, 7)]
                    shapes.setdefault(group[1], []).append(
                        (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                         max(values[1], values[3])))
        except (ValueError, KeyError, IndexError):
            raise ParseError(f"{layout['path']}:{line}: cannot parse via {name}")
        vias[name] = {layer: [tuple(value / units for value in box) for box in boxes]
                      for layer, boxes in shapes.items()}
    return vias


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient or "N"]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


class Metal:
    def __init__(self, layer, vias, widths, units):
        if layer not in widths:
            raise ParseError(f"no default width of {layer} in the LEFs: the technology LEF must be given")
        self.layer = layer
        self.vias = vias
        self.units = units
        self.width = round(widths[layer] * units)

    def layer_of(self, label):
        if " past " not in label:
            return label
        first, via = label.split(" past ")
        metals = [layer for layer in self.via(via) if layer not in CUT_LAYERS]
        if first in metals and len(metals) == 2:
            return metals[1 - metals.index(first)]
        raise ParseError(f"cannot tell the layer of wiring after via {via} on a path from {first}")

    def via(self, name):
        if name not in self.vias:
            raise ParseError(f"via {name} is defined in neither the LEFs nor the DEF: the technology LEF must be given")
        return self.vias[name]

    # shapes of one wiring element on this layer; a wire reaches half its width past each end unless the
    # point gives its own extension
    def shapes(self, element):
        kind = element[0]
        if kind == "wire":
            _, _, label, width, _, _, first, last = element
            if self.layer_of(label) != self.layer:
                return []
            if width == "default":
                width = self.width
            elif str(width).isdigit():
                width = int(width)
            else:
                raise ParseError(f"no width for a wire of {label} ({width})")
            half = width / 2
            ends = [half if point[2] is None else int(point[2]) for point in (first, last)]
            if first[1] == last[1]:
                return [(first[0] - ends[0], first[1] - half, last[0] + ends[1], last[1] + half)]
            if first[0] == last[0]:
                return [(first[0] - half, first[1] - ends[0], last[0] + half, last[1] + ends[1])]
            return [(min(first[0], last[0]) - half, min(first[1], last[1]) - half, max(first[0], last[0]) + half,
                     max(first[1], last[1]) + half)]
        if kind == "rect":
            if self.layer_of(element[2]) != self.layer:
                return []
            return [element[4][:4]]
        if kind == "via":
            _, _, name, orient, _, point = element
            found = []
            for box in self.via(name).get(self.layer, []):
                turned = orient_box(box, orient)
                found.append((point[0] + turned[0] * self.units, point[1] + turned[1] * self.units,
                              point[0] + turned[2] * self.units, point[1] + turned[3] * self.units))
            return found
        if kind == "point":
            if self.layer_of(element[2]) != self.layer:
                return []
            x, y = element[5][:2]
            half = self.width / 2
            return [(x - half, y - half, x + half, y + half)]
        return []


class Faults:
    def __init__(self, items):
        self.lines = {key: [] for key, _ in items}
        self.notes = {key: [] for key, _ in items}

    def add(self, item, text):
        self.lines[item].append(text)

    def note(self, item, text):
        self.notes[item].append(text)


def pin_direction(masters, component, pin):
    return masters[component["master"]]["pins"].get(pin)


def net_loads(layout, masters, name):
    found = []
    for instance, pin in layout["nets"][name]["connections"]:
        pin = pin.split()[0]
        if instance == "PIN":
            if layout["pins"][pin]["direction"] != "INPUT":
                found.append((instance, pin))
        elif pin_direction(masters, layout["components"][instance], pin) != "OUTPUT":
            found.append((instance, pin))
    return found


def output_nets(layout, masters, instance):
    master = masters[layout["components"][instance]["master"]]
    return [layout["terminal"].get((instance, pin)) for pin, way in master["pins"].items() if way == "OUTPUT"]


def input_nets(layout, masters, instance):
    master = masters[layout["components"][instance]["master"]]
    return [(pin, layout["terminal"].get((instance, pin))) for pin, way in master["pins"].items() if way == "INPUT"]


def is_stop(layout, masters, instance):
    master = layout["components"][instance]["master"]
    pins = masters[master]["pins"]
    return bool({"CLK", "GATE", "CLK_N", "GATE_N"} & set(pins)) or CLOCK_GATE.fullmatch(master) or master == SRAM


# The core clock's root is found as the clock tree script finds it: the chain of cells from the port, each
# the single load of the one before, up to the first net with several loads. The test clock mux is the part
# of that chain in the clock and reset unit, and its output is the root. The tree's own inverters that follow
# it stay part of the traced tree.
def core_root(start, masters):
    if CORE_CLOCK_PORT not in start["pins"]:
        raise ParseError(f"no port {CORE_CLOCK_PORT} in the start layout")
    net = start["pins"][CORE_CLOCK_PORT]["net"]
    chain = []
    while len(chain) < 32:
        loads = net_loads(start, masters, net)
        if len(loads) != 1 or loads[0][0] == "PIN" or is_stop(start, masters, loads[0][0]):
            break
        outputs = [name for name in output_nets(start, masters, loads[0][0]) if name]
        if len(outputs) != 1:
            break
        chain.append((loads[0][0], outputs[0]))
        net = outputs[0]
    mux = [index for index, (instance, _) in enumerate(chain) if plain(instance).startswith(CLOCK_RESET_UNIT)]
    if not mux:
        raise ParseError(f"the single-load chain from port {CORE_CLOCK_PORT} passes no cell of "
                         f"{CLOCK_RESET_UNIT.rstrip('.')} ({', '.join(plain(i) for i, _ in chain) or 'no cells'})")
    if mux != list(range(mux[0], mux[-1] + 1)):
        raise ParseError(f"the test clock mux cells on the chain from port {CORE_CLOCK_PORT} are not consecutive")
    mux_cells = [chain[index][0] for index in mux]
    root = chain[mux[-1]][1]
    feeding = chain[mux[-1] - 1][1] if mux[-1] > 0 else start["pins"][CORE_CLOCK_PORT]["net"]
    other = [net for _, net in input_nets(start, masters, mux_cells[-1]) if net and net != feeding]
    return {"net": root, "chain": [instance for instance, _ in chain], "mux": mux_cells, "other": other}


def trace_leaf(start, masters, name, root):
    cells = []
    inversions = 0
    current = name
    while len(cells) < 64:
        if current == root:
            return None, cells, inversions
        if current not in start["nets"]:
            return f"net {plain(current)} of its input chain is not in the start layout", cells, inversions
        try:
            instance, pin = driver(start, masters, current)
        except ParseError as error:
            return str(error), cells, inversions
        if instance == "PIN":
            return f"reaches port {pin}, not the core clock root", cells, inversions
        master = start["components"][instance]["master"]
        if CLOCK_GATE.fullmatch(master):
            return f"passes the clock gate {plain(instance)} ({master})", cells, inversions
        if not (BUFFER.fullmatch(master) or INVERTER.fullmatch(master)):
            return f"passes {plain(instance)} ({master}), neither a buffer nor an inverter", cells, inversions
        inputs = [net for _, net in input_nets(start, masters, instance)]
        if len(inputs) != 1 or inputs[0] is None:
            return f"{plain(instance)} ({master}) has no single input net", cells, inversions
        inversions += bool(INVERTER.fullmatch(master))
        cells.append(instance)
        current = inputs[0]
    return "no core clock root within 64 cells", cells, inversions


# Local port registers, as the plan defines them: the registers, latches and memories that a local port input
# reaches through logic alone, at any pin, and those that reach a local port output through logic alone.
def local_port_registers(layout, masters):
    inputs = sorted(name for name, pin in layout["pins"].items()
                    if plain(name).startswith(LOCAL_PORT) and pin["direction"] == "INPUT")
    outputs = sorted(name for name, pin in layout["pins"].items()
                     if plain(name).startswith(LOCAL_PORT) and pin["direction"] == "OUTPUT")
    if not inputs or not outputs:
        raise ParseError(f"{layout['path']}: {len(inputs)} local port inputs and {len(outputs)} outputs")
    registers = set()
    seen = set()
    queue = [layout["pins"][name]["net"] for name in inputs]
    while queue:
        net = queue.pop()
        if net is None or net not in layout["nets"]:
            continue
        for instance, _ in net_loads(layout, masters, net):
            if instance == "PIN" or instance in seen:
                continue
            seen.add(instance)
            if is_stop(layout, masters, instance):
                registers.add(instance)
            else:
                queue.extend(output_nets(layout, masters, instance))
    forward = len(registers)
    seen = set()
    queue = [layout["pins"][name]["net"] for name in outputs]
    while queue:
        net = queue.pop()
        if net is None or net not in layout["nets"]:
            continue
        instance, _ = driver(layout, masters, net)
        if instance == "PIN" or instance in seen:
            continue
        seen.add(instance)
        if is_stop(layout, masters, instance):
            registers.add(instance)
        else:
            queue.extend(net for _, net in input_nets(layout, masters, instance))
    return registers, forward, len(inputs), len(outputs)


def transmit_grid(start, masters, selection, reach):
    grid = Grid(max(reach, start["units"]))
    for name in selection["nets"]:
        if name in start["nets"]:
            for element in elements_of(start, name):
                box = element_box(element)
                if box:
                    grid.add(box, f"net {plain(name)}")
    for name in selection["instances"]:
        component = start["components"].get(name)
        if component and component["location"] is not None:
            grid.add(cell_box(component, masters, start["units"]), f"cell {plain(name)}")
    return grid


# Another net's met1 over a group would keep a later change from its pins with that net held: every met1 shape
# of a net other than the group's own ties that overlaps the group's outline fails, except the register's
# clock leaf inside the window over its clock pin.
def crossings(faults, layout, metal, outlines, group_boxes, window_um, units):
    step = 20 * units
    areas = Grid(step)
    windows = {}
    for group, box in group_boxes.items():
        areas.add(box, group)
        register = outlines.get(f"spare_{group}_reg")
        if register is None or register[0] != box[0] or register[1] != box[1]:
            faults.add("met1", f"group {group}: its register does not stand at the group's south-west corner")
            continue
        windows[group] = tuple(register[index % 2] + round(value * units) for index, value in enumerate(window_um))
    clock_of = {}
    for group in group_boxes:
        clock_of[group] = layout["terminal"].get((f"spare_{group}_reg", "CLK"))
    shapes = 0
    seen = set()
    for name, net in layout["nets"].items():
        if any(tuple(attribute.split()[:2]) in MET1_SUPPLY for attribute in net["attributes"]):
            continue
        for element in elements_of(layout, name):
            for shape in metal.shapes(element):
                shapes += 1
                for i in range(int(shape[0]) // step, int(shape[2]) // step + 1):
                    for j in range(int(shape[1]) // step, int(shape[3]) // step + 1):
                        for box, group in areas.cells.get((i, j), ()):
                            if not overlaps(shape, box) or name.startswith(f"spare_{group}_"):
                                continue
                            window = windows.get(group)
                            if name == clock_of[group] and window and window[0] <= shape[0] and shape[2] <= window[2] \
                                    and window[1] <= shape[1] and shape[3] <= window[3]:
                                continue
                            if (group, name) in seen:
                                continue
                            seen.add((group, name))
                            faults.add("met1", f"group {group} {box_text(box, units)}: met1 of net {plain(name)} "
                                               f"crosses it ({um(shape[0], units)}, {um(shape[1], units)} to "
                                               f"{um(shape[2], units)}, {um(shape[3], units)})")
    faults.note("met1", f"{shapes} met1 shapes of signal and clock nets against {len(group_boxes)} group outlines: "
                        f"none but the group's own tie nets' overlaps an outline, and the register's clock leaf "
                        f"stays in the window over the clock pin ({', '.join(f'{value:g}' for value in window_um)} um "
                        f"from the register's corner)")


# The chain list has a line for each chain and an indented line for each of its flops.
def chain_check(faults, path, components):
    chains = 0
    listed = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if re.match(r"^chain \d+ ", line):
                chains += 1
            elif re.match(r"^  \S+", line):
                listed += 1
                name = line.split()[0]
                if plain(name).startswith("spare_"):
                    faults.add("chains", f"the chain list holds {plain(name)} ({path}:{number})")
            elif line.strip() and not line.startswith("#"):
                raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:80]}")
    if chains == 0:
        raise ParseError(f"{path}: no chain")
    registers = sorted(name for name in components if re.fullmatch(r"spare_[0-9]+_reg", plain(name)))
    faults.note("chains", f"{chains} chains with {listed} flops in {path}, none of the {len(registers)} spare registers "
                          f"among them; their scan inputs are tied as the ties item shows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=("eco", "revision2"), default="eco",
                        help="eco: spares added to the start by an ECO; revision2: spares placed by the layout flow, "
                             "the layout being its own start")
    parser.add_argument("--start")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    parser.add_argument("--cluster", type=float, default=60.0)
    parser.add_argument("--transmit-reach", type=float, default=10.0)
    parser.add_argument("--capture-margin", type=float, default=10.0)
    parser.add_argument("--used", help="the used spare cells of a change in metal alone (cell, type and function, "
                                       "tab-separated); the start is then the spares layout that the change is on")
    parser.add_argument("--chains", help="the scan chain list, which must not hold a spare register (revision2)")
    parser.add_argument("--reach", type=float, default=200.0)
    arguments = parser.parse_args()
    if arguments.mode == "eco" and not arguments.start:
        parser.error("--start is needed in the eco mode")
    if arguments.mode == "revision2" and (arguments.start or arguments.used or not arguments.chains):
        parser.error("the revision2 mode takes --chains, and neither --start nor --used")
    items = REVISION2_ITEMS if arguments.mode == "revision2" else ITEMS + ((USED_ITEM,) if arguments.used else ())

    began = time.time()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        result = check(arguments, items)
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        line = f"FAIL spare cell check: {error}"
        if not isinstance(error, (ParseError, OSError)):
            frame = traceback.extract_tb(error.__traceback__)[-1]
            line = f"FAIL spare cell check: {type(error).__name__} {error} at {os.path.basename(frame.filename)}:{frame.lineno}"
        try:
            with open(os.path.join(arguments.out, "check.txt"), "w") as out:
                out.write(line + "\n")
        except OSError:
            pass
        sys.exit(line)
    faults, notes, summary, listing = result
    lines = []
    failed = []
    for key, title in items:
        for text in faults.lines[key]:
            lines.append(f"FAIL {title}: {text}")
        if faults.lines[key]:
            failed.append(key)
            lines.append(f"FAIL {title}: {len(faults.lines[key])} faults")
        else:
            lines.append(f"PASS {title}: {'; '.join(faults.notes[key])}")
    count = sum(len(faults.lines[key]) for key, _ in items)
    seconds = time.time() - began
    if failed:
        verdict = f"FAIL spare cell check: {count} faults in {len(failed)} of {len(items)} items " \
                  f"({', '.join(title for key, title in items if key in failed)}), {seconds:.0f} s"
    else:
        verdict = f"PASS spare cell check: {len(items)} items, {seconds:.0f} s"
    with open(os.path.join(arguments.out, "spare_list.txt"), "w") as out:
        out.write("\n".join(listing) + "\n")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary + ["", verdict]) + "\n")
    with open(os.path.join(arguments.out, "check.txt"), "w") as out:
        out.write("\n".join(notes + [""] + lines + [verdict]) + "\n")
    shown = collections.Counter()
    for line in lines:
        title = line.split(":")[0]
        shown[title] += 1
        if shown[title] <= 40 or not line.startswith("FAIL") or line.endswith(" faults"):
            print(line)
        elif shown[title] == 41:
            print(f"{title}: more faults in {os.path.join(arguments.out, 'check.txt')}")
    print(verdict)
    if failed:
        sys.exit(1)


def check(arguments, items):
    faults = Faults(items)
    notes = []
    summary = []
    masters = read_lef(arguments.lef)
    lef_vias, widths = read_technology(arguments.lef)
    with open(arguments.settings) as settings:
        text = settings.read()
    match = re.search(r"^\s*set\s+macro_keepout\s+([0-9.]+)\s*$", text, re.M)
    if match is None:
        raise ParseError(f"no macro_keepout in {arguments.settings}")
    halo_um = float(match.group(1))
    revision2 = arguments.mode == "revision2"
    if revision2:
        match = re.search(r"^\s*set\s+spare_clock_window\s+\{([0-9. ]+)\}\s*$", text, re.M)
        if match is None or len(match.group(1).split()) != 4:
            raise ParseError(f"no spare_clock_window of four values in {arguments.settings}")
        window_um = [float(value) for value in match.group(1).split()]
        arguments.start = arguments.layout

    # In the revision 2 mode the layout is its own start, read once.
    floors = {"start": read_floor(arguments.start)}
    floors["layout"] = floors["start"] if revision2 else read_floor(arguments.layout)
    start = load(arguments.start, masters)
    layout = start if revision2 else load(arguments.layout, masters)
    flood = arguments.used is not None
    layout_name, heading = ("ECO layout", "ECO   ") if flood else \
        ("revision 2 layout", "layout") if revision2 else ("spares layout", "spares")
    units = start["units"]
    if layout["units"] != units:
        raise ParseError(f"units {units} in the start and {layout['units']} in the {layout_name}")
    if revision2:
        notes.append(f"{heading} {arguments.layout} (read in {layout['seconds']:.1f} s), its own start")
    else:
        notes.append(f"start  {arguments.start} (read in {start['seconds']:.1f} s)")
        notes.append(f"{heading} {arguments.layout} (read in {layout['seconds']:.1f} s)")
    floor = floors["layout"]
    for key, title in (("die", "die area"), ("rows", "rows")):
        if floors["start"][key] != floor[key]:
            faults.add("places", f"the {title} of the {layout_name} differ from the start's")
    for name in LINK_REGIONS:
        if name not in floor["regions"]:
            raise ParseError(f"{arguments.layout}: no region {name}")
        if floors["start"]["regions"].get(name) != floor["regions"][name]:
            faults.add("places", f"region {name} differs from the start's")

    components = layout["components"]
    nets = layout["nets"]

    # names and masters
    expected = {}
    for group in range(GROUP_COUNT):
        for role, master in GROUP_CELLS:
            expected[f"spare_{group:02d}_{role}"] = (f"{group:02d}", role, LIBRARY + master)
    tie_nets = {f"spare_{group:02d}_{suffix}" for group in range(GROUP_COUNT) for _, _, suffix in TIE_PINS}
    used = {}
    removed = set()
    if flood:
        held = [name for name in expected
                if start["components"].get(name, {}).get("master") == expected[name][2]]
        if len(held) != len(expected):
            raise ParseError(f"{arguments.start} holds {len(held)} of the {len(expected)} planned spare cells, so it is "
                             f"not the spares layout that a used list needs")
        used = read_used(arguments.used, expected, faults)
        notes.append(f"used   {arguments.used} ({len(used)} cells)")
        removed = {name for name in tie_nets if name in start["nets"] and name not in nets}
    diodes = []
    for name, component in sorted(components.items()):
        if not plain(name).startswith("spare_"):
            continue
        if name in expected:
            if component["master"] != expected[name][2]:
                faults.add("cells", f"{name} is a {component['master']}, not a {expected[name][2]}")
        elif DIODE.fullmatch(name):
            diodes.append(name)
            if "diode" not in component["master"]:
                faults.add("cells", f"{name} is a {component['master']}, not an antenna diode")
        else:
            faults.add("cells", f"cell {plain(name)} ({component['master']}) is no planned spare cell")
        if component["location"] is None:
            faults.add("cells", f"{plain(name)} is not placed")
    missing = sorted(set(expected) - set(components))
    for name in missing:
        faults.add("cells", f"{name} ({expected[name][2]}) is missing")
    if len(diodes) > DIODE_LIMIT:
        faults.add("cells", f"{len(diodes)} spare antenna diodes, more than {DIODE_LIMIT}")
    for name in sorted(nets):
        if plain(name).startswith("spare_") and name not in tie_nets:
            faults.add("cells", f"net {plain(name)} is no planned tie net")
    for name in sorted(tie_nets - set(nets) - removed):
        faults.add("cells", f"tie net {name} is missing")
    for name in layout["pins"]:
        if plain(name).startswith("spare_"):
            faults.add("cells", f"port {plain(name)} is named as a spare")
    present = {name for name in expected if name in components and components[name]["location"] is not None}
    groups_found = sorted({expected[name][0] for name in present})
    faults.note("cells", f"{len(present)} of {len(expected)} spare cells in {len(groups_found)} groups by name and "
                         f"master, {len(diodes)} antenna diodes, {len(tie_nets & set(nets))} tie nets, no other "
                         f"spare_* names")

    # pins of spare cells on nets, every net a pin is on
    spare_pins = collections.defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            if instance != "PIN" and plain(instance).startswith("spare_"):
                spare_pins[(instance, pin.split()[0])].append(name)
    for key, found in sorted(spare_pins.items()):
        if len(found) > 1:
            faults.add("ties", f"{key[0]} {key[1]} is on {len(found)} nets ({', '.join(plain(n) for n in found)})")

    # ties and outputs
    tied_inputs = 0
    used_inputs = 0
    conb_loads = []
    listing_ties = {}
    for net in sorted(removed):
        left = [f"{plain(instance)} {pin.split()[0]}" for instance, pin in sorted(start["nets"][net]["connections"])
                if not instance.endswith(("_tie_0", "_tie_1")) and instance not in used]
        if left:
            faults.add("ties", f"tie net {net} is removed, while in the start it tied {left[0]} and {len(left) - 1} "
                               f"more inputs of cells not in the used list")
    for group in range(GROUP_COUNT):
        prefix = f"spare_{group:02d}_"
        own = {prefix + role for role, _ in GROUP_CELLS}
        loads = {}
        for tie, pin, suffix in TIE_PINS:
            net = prefix + suffix
            cell = prefix + tie
            if cell not in components:
                continue
            if spare_pins.get((cell, pin)) != [net] and not (net in removed and (cell, pin) not in spare_pins):
                faults.add("ties", f"{cell} {pin} is on {', '.join(map(plain, spare_pins.get((cell, pin), []))) or 'no net'}, "
                                   f"not on {net}")
            if net not in nets:
                continue
            found = []
            for instance, terminal in sorted(nets[net]["connections"]):
                terminal = terminal.split()[0]
                if (instance, terminal) == (cell, pin):
                    continue
                if instance not in own or instance.endswith(("_tie_0", "_tie_1")) or \
                        pin_direction(masters, components[instance], terminal) != "INPUT":
                    faults.add("ties", f"tie net {net} loads {plain(instance)} {terminal}, not an input of a "
                                       f"group {group:02d} spare cell")
                else:
                    found.append((instance, terminal))
            loads[suffix] = found
            if suffix in LOW_NETS and not found:
                faults.add("ties", f"tie net {net} ties no input and is not removed")
        if (prefix + "tie_1", "HI") in spare_pins:
            faults.add("ties", f"{prefix}tie_1 HI is on {', '.join(map(plain, spare_pins[(prefix + 'tie_1', 'HI')]))}, "
                               f"not unconnected")
        for tie, suffixes in (("tie_0", ("low_0", "high")), ("tie_1", ("low_1",))):
            if prefix + tie not in components:
                continue
            count = sum(len(loads.get(suffix, [])) for suffix in suffixes)
            conb_loads.append(count)
            listing_ties[prefix + tie] = ", ".join(f"{suffix} removed" if prefix + suffix in removed else
                                                   f"{suffix} {prefix}{suffix} ({len(loads.get(suffix, []))})"
                                                   for suffix in suffixes)
            if count > CONB_LOAD_LIMIT:
                faults.add("ties", f"{prefix}{tie} drives {count} inputs, more than {CONB_LOAD_LIMIT}")
        high = prefix + "high"
        if high in nets and loads.get("high") is not None and loads["high"] != [(prefix + "reg", "RESET_B")]:
            faults.add("ties", f"{high} loads {', '.join(f'{i} {p}' for i, p in loads['high']) or 'nothing'}, "
                               f"not {prefix}reg RESET_B alone")
        for role, master in GROUP_CELLS:
            cell = prefix + role
            if cell not in components or components[cell]["master"] != LIBRARY + master or role.startswith("tie"):
                continue
            for pin, way in sorted(masters[LIBRARY + master]["pins"].items()):
                on = spare_pins.get((cell, pin), [])
                if way == "INPUT":
                    if role == "reg" and pin == "CLK":
                        continue
                    wanted = [prefix + "high"] if role == "reg" and pin == "RESET_B" else \
                        [prefix + suffix for suffix in LOW_NETS]
                    before = start["terminal"].get((cell, pin)) if flood else None
                    if cell in used:
                        if on == [before]:
                            tied_inputs += 1
                        elif len(on) == 1 and driven(layout, masters, on[0], tie_nets):
                            used_inputs += 1
                        else:
                            faults.add("ties", f"{cell} {pin} is on {', '.join(map(plain, on)) or 'no net'}, neither "
                                               f"on {plain(before) if before else 'no net'} as in the start nor on a "
                                               f"driven net other than a spare tie")
                    elif len(on) != 1 or on[0] not in wanted:
                        faults.add("ties", f"{cell} {pin} is on {', '.join(map(plain, on)) or 'no net'}, not on "
                                           f"{' or '.join(wanted)}")
                    elif flood and on != [before]:
                        faults.add("ties", f"{cell} {pin} is on {plain(on[0])}, on {plain(before) if before else 'no net'} "
                                           f"in the start")
                    else:
                        tied_inputs += 1
                elif way == "OUTPUT" and cell in used:
                    if not any(other_pins(nets, net, cell, pin) for net in on):
                        faults.add("ties", f"{cell} {pin} drives no load, while the cell is in the used list")
                elif way == "OUTPUT":
                    for net in on:
                        others = [(i, p.split()[0]) for i, p in nets[net]["connections"] if (i, p.split()[0]) != (cell, pin)]
                        if others:
                            faults.add("ties", f"{cell} {pin} drives net {plain(net)}, which has {len(others)} other "
                                               f"pins ({', '.join(f'{plain(i)} {p}' for i, p in sorted(others)[:3])})")
    planned = GROUP_COUNT * sum(1 for role, master in GROUP_CELLS if not role.startswith("tie")
                                for pin, way in masters[LIBRARY + master]["pins"].items()
                                if way == "INPUT" and (role, pin) != ("reg", "CLK"))
    loads_text = f"conb_1 loads {min(conb_loads) if conb_loads else 0} to {max(conb_loads) if conb_loads else 0} " \
                 f"(limit {CONB_LOAD_LIMIT})"
    if not flood:
        if tied_inputs < planned:
            faults.add("ties", f"{tied_inputs} of the {planned} spare inputs checked and tied as planned")
        faults.note("ties", f"{tied_inputs} spare inputs tied as planned, {loads_text}, no spare output loaded, tie "
                            f"nets load their own group alone")
    else:
        if tied_inputs + used_inputs < planned:
            faults.add("ties", f"{tied_inputs} tied and {used_inputs} used of the {planned} spare inputs checked")
        faults.note("ties", f"{tied_inputs} spare inputs on their tie nets of the start and {used_inputs} inputs of "
                            f"the {len(used)} used cells on driven nets, {loads_text}, no output of an unused cell "
                            f"loaded and every used cell's output loaded, {len(removed)} tie nets removed with no load "
                            f"left ({', '.join(sorted(removed)) or 'none'}), tie nets load their own group alone")

    # cells in use against the used list
    in_use = {}
    if flood:
        for name in sorted(present):
            if expected[name][1].startswith("tie"):
                continue
            reasons = []
            for pin, way in sorted(masters[components[name]["master"]]["pins"].items()):
                on = spare_pins.get((name, pin), [])
                if way == "INPUT" and (expected[name][1], pin) != ("reg", "CLK"):
                    if on != [start["terminal"].get((name, pin))]:
                        reasons.append(f"{pin} on {', '.join(map(plain, on)) or 'no net'}")
                elif way == "OUTPUT":
                    reasons.extend(f"{pin} drives {plain(net)}" for net in on if other_pins(nets, net, name, pin))
            if reasons:
                in_use[name] = reasons
        for name in sorted(set(in_use) - set(used)):
            faults.add("used", f"{name} is used ({'; '.join(in_use[name])}) and not in the used list")
        for name in sorted(set(used) - set(in_use)):
            faults.add("used", f"{name} is in the used list and not used: every input on its tie net of the start "
                               f"and no output driving a net")
        faults.note("used", f"{len(used)} cells in the used list and {len(in_use)} spare cells in use in the "
                            f"{layout_name} (an input off its net of the start or an output that drives a net), each "
                            f"used cell listed once; listed by function in the summary")

    # clock leaves
    root = core_root(start, masters)
    notes.append(f"core clock root: net {plain(root['net'])}, the output of {plain(root['mux'][-1])}; the test clock "
                 f"mux is the part in {CLOCK_RESET_UNIT.rstrip('.')} ({', '.join(map(plain, root['mux']))}) of the "
                 f"single-load chain from port {CORE_CLOCK_PORT} ({', '.join(map(plain, root['chain']))}); its other "
                 f"input {', '.join(map(plain, root['other'])) or 'none'}")
    selection = select(start, masters)
    if selection["faults"]:
        raise ParseError(f"transmit structures of the start: {'; '.join(selection['faults'])}")
    reach = round(arguments.transmit_reach * units)
    grid = transmit_grid(start, masters, selection, reach)
    notes.append(f"transmit structures of the start: {len(selection['instances'])} cells and "
                 f"{len(selection['nets'])} nets (the transmit compare's selection)")
    port_registers, port_forward, port_inputs, port_outputs = local_port_registers(start, masters)
    notes.append(f"local port registers of the start: {len(port_registers)} registers, latches and memories, "
                 f"{port_forward} of them behind the {port_inputs} inputs and the rest ahead of the "
                 f"{port_outputs} outputs, through logic alone")
    leaves = {}
    leaf_distance = None
    for group in range(GROUP_COUNT):
        register = f"spare_{group:02d}_reg"
        if register not in components:
            continue
        on = spare_pins.get((register, "CLK"), [])
        if flood and on != [start["terminal"].get((register, "CLK"))]:
            before = start["terminal"].get((register, "CLK"))
            faults.add("clocks", f"{register} CLK is on {', '.join(map(plain, on)) or 'no net'}, not on "
                                 f"{plain(before) if before else 'no net'}, its leaf in the start")
        if len(on) != 1:
            faults.add("clocks", f"{register} CLK is on {', '.join(map(plain, on)) or 'no net'}, not on one clock leaf")
            continue
        name = on[0]
        leaves.setdefault(name, []).append(register)
    diode_nets = {}
    for name in diodes:
        found = [net for (instance, pin), nets_on in spare_pins.items() if instance == name for net in nets_on]
        diode_nets[name] = found
        if len(found) != 1 or found[0] not in leaves:
            faults.add("cells", f"{name} is on {', '.join(map(plain, found)) or 'no net'}, not on a spare register's "
                                f"clock leaf")
    leaf_notes = {}
    for name, registers in sorted(leaves.items()):
        label = f"{', '.join(registers)} CLK on {plain(name)}"
        if name not in start["nets"]:
            faults.add("clocks", f"{label}: the net is not in the start layout")
            continue
        try:
            released = driver(start, masters, name)
            now = driver(layout, masters, name)
        except ParseError as error:
            faults.add("clocks", f"{label}: {error}")
            continue
        if released != now:
            faults.add("clocks", f"{label}: driven by {plain(now[0])} {now[1]}, by {plain(released[0])} "
                                 f"{released[1]} in the start")
        if released[0] == "PIN" or not BUFFER.fullmatch(start["components"][released[0]]["master"]):
            faults.add("clocks", f"{label}: driven by {plain(released[0])}, not a buffer")
            continue
        inner = [instance for instance, _ in net_loads(start, masters, name)
                 if instance == "PIN" or not is_stop(start, masters, instance)]
        if inner:
            faults.add("clocks", f"{label}: not a leaf, since it drives {plain(inner[0])} "
                                 f"({start['components'].get(inner[0], {}).get('master', 'a port')}) and "
                                 f"{len(inner) - 1} more loads other than registers and memories")
        # A revision 2 leaf was built with its spare register as a sink, so the local port registers on it keep
        # the arrival that the tree gave them, and a later change does not route the leaf again.
        port = sorted(instance for instance, _ in net_loads(start, masters, name) if instance in port_registers)
        if port and not revision2:
            faults.add("clocks", f"{label}: clocks the local port register {plain(port[0])} and {len(port) - 1} "
                                 f"more")
        fault, cells, inversions = trace_leaf(start, masters, name, root["net"])
        if fault:
            faults.add("clocks", f"{label}: its input chain {fault}")
        leaf_notes[name] = f"{plain(name)} ({len(cells)} cells to the root, {inversions} inverting)"
        for layout_here, where in ((start, "start"), (layout, layout_name)):
            gates = [instance for instance, _ in net_loads(layout_here, masters, name)
                     if instance != "PIN" and CLOCK_GATE.fullmatch(layout_here["components"][instance]["master"])]
            if gates:
                faults.add("clocks", f"{label}: the net drives the clock gate {plain(gates[0])} in the {where}")
        before = start["nets"][name]["connections"]
        after = nets[name]["connections"]
        for instance, pin in sorted(before - after):
            faults.add("clocks", f"{label}: ( {plain(instance)} {pin} ) of the start is gone")
        for instance, pin in sorted(after - before):
            if instance not in registers and diode_nets.get(instance) != [name]:
                faults.add("clocks", f"{label}: ( {plain(instance)} {pin} ) added, neither its spare register nor a "
                                     f"spare diode")
        elements = elements_of(start, name)
        if not elements:
            faults.add("clocks", f"{label}: no released wiring in the start layout")
        best = None
        for element in elements:
            box = element_box(element)
            hit = grid.nearest(box, reach) if box else None
            if hit and (best is None or hit[0] < best[0]):
                best = hit
        if best and not revision2:
            faults.add("clocks", f"{label}: released wiring ({best[2]}) {best[0] / units:.3f} um from the transmit "
                                 f"{best[1]} ({best[3]}), under {arguments.transmit_reach:g} um")
        nearest = nearest_distance(grid, [element_box(element) for element in elements], units, 200.0)
        if nearest is not None and (leaf_distance is None or nearest < leaf_distance[0]):
            leaf_distance = (nearest, plain(name))
    if sum(len(registers) for registers in leaves.values()) < GROUP_COUNT:
        faults.add("clocks", f"{sum(len(r) for r in leaves.values())} of the {GROUP_COUNT} spare registers on a leaf "
                             f"and checked")
    if revision2:
        faults.note("clocks", f"{sum(len(r) for r in leaves.values())} spare registers on {len(leaves)} core_clk "
                              f"leaves, each buffer-driven, traced through buffers and inverters to {plain(root['net'])} "
                              f"without a clock gate, driving no gate (local port registers on the leaves and the "
                              f"leaves' distance to the transmit structures are not judged, since the tree was built "
                              f"with the spare registers as sinks)")
    else:
        faults.note("clocks", f"{sum(len(r) for r in leaves.values())} spare registers on {len(leaves)} core_clk leaves, "
                              f"each buffer-driven, traced through buffers and inverters to {plain(root['net'])} without "
                              f"a clock gate, driving no gate, clocking no local port register, released wiring at "
                              f"least {arguments.transmit_reach:g} um "
                              f"from the transmit structures" + (", each on its leaf of the start" if flood else ""))

    # places
    rows = collections.defaultdict(list)
    for row in floor["rows"]:
        rows[row["y"]].append(row)
    row_heights = sorted(rows)
    row_index = {y: index for index, y in enumerate(row_heights)}
    srams = {name: cell_box(component, masters, units) for name, component in components.items()
             if component["master"] == SRAM}
    if not srams:
        raise ParseError(f"{arguments.layout}: no {SRAM} instance")
    halo = round(halo_um * units)
    capture = {}
    for name, component in start["components"].items():
        match = CAPTURE.fullmatch(plain(name))
        if match and component["location"] is not None:
            capture.setdefault(match.group(1), []).append(cell_box(component, masters, units))
    columns = {}
    margin = round(arguments.capture_margin * units)
    for side in "ab":
        boxes = capture.get(side, [])
        if len(boxes) != CAPTURE_PER_SIDE:
            raise ParseError(f"{len(boxes)} receive capture registers of side {side} in the start, not "
                             f"{CAPTURE_PER_SIDE}")
        columns[side] = widen((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                               max(b[3] for b in boxes)), margin)
        notes.append(f"receive capture column of side {side}: {box_text(columns[side], units)} (the 18 capture "
                     f"registers' box widened by {arguments.capture_margin:g} um)")
    regions = {name: floor["regions"][name] for name in LINK_REGIONS}

    outlines = {name: cell_box(components[name], masters, units) for name in sorted(present) + diodes
                if components[name]["location"] is not None}
    group_boxes = {}
    transmit_distance = None
    for group in groups_found:
        prefix = f"spare_{group}_"
        cells = [name for name in sorted(present) if name.startswith(prefix)]
        boxes = [outlines[name] for name in cells]
        group_box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                     max(b[3] for b in boxes))
        group_boxes[group] = group_box
        rows_taken = set()
        for name in cells:
            component = components[name]
            x, y = component["location"]
            box = outlines[name]
            fits = [row for row in rows.get(y, []) if row["x"] <= x and box[2] <= row["end"]
                    and (x - row["x"]) % row["step"] == 0]
            if not fits:
                faults.add("places", f"{name} at {point_text((x, y), units)} is on no row site")
            elif component["orient"] not in {"N": ("N", "FN"), "FS": ("FS", "S")}.get(fits[0]["orient"], ()):
                faults.add("places", f"{name} is {component['orient']} on row {fits[0]['name']} "
                                     f"({fits[0]['orient']})")
            else:
                rows_taken.add(row_index[y])
            for region, region_boxes in regions.items():
                for region_box in region_boxes:
                    if overlaps(box, region_box):
                        faults.add("places", f"{name} at {point_text((x, y), units)} is inside {region}")
            for sram, sram_box in srams.items():
                distance = gap(box, sram_box)
                if distance < halo or overlaps(box, sram_box):
                    where = "on" if overlaps(box, sram_box) else f"{distance / units:.3f} um from"
                    faults.add("places", f"{name} at {point_text((x, y), units)} is {where} the SRAM {plain(sram)}, "
                                         f"inside its {halo_um:g} um halo")
            hit = grid.nearest(box, reach)
            if hit:
                faults.add("places", f"{name} at {point_text((x, y), units)} is {hit[0] / units:.3f} um from the "
                                     f"transmit {hit[1]} ({hit[3]}), under {arguments.transmit_reach:g} um")
            nearest = nearest_distance(grid, [box], units, 200.0)
            if nearest is not None and (transmit_distance is None or nearest < transmit_distance[0]):
                transmit_distance = (nearest, name)
            for side, column in columns.items():
                if overlaps(box, column):
                    faults.add("places", f"{name} at {point_text((x, y), units)} is in the receive capture column of "
                                         f"side {side}")
        if rows_taken and (len(rows_taken) not in (2, 3) or max(rows_taken) - min(rows_taken) != len(rows_taken) - 1):
            heights = ', '.join(um(row_heights[i], units) for i in sorted(rows_taken))
            faults.add("places", f"group {group} takes the rows at y = {heights} um, "
                                 f"not two or three adjacent rows")
        width = group_box[2] - group_box[0]
        if width > arguments.cluster * units:
            faults.add("places", f"group {group} spans {width / units:.3f} um in x, more than {arguments.cluster:g} um")

    # overlaps with every other cell
    spare_grid = Grid(20 * units)
    for name, box in outlines.items():
        spare_grid.add(box, name)
    crossing = set()
    for name, component in components.items():
        if component["location"] is None:
            continue
        box = cell_box(component, masters, units)
        for i in range(box[0] // spare_grid.step, box[2] // spare_grid.step + 1):
            for j in range(box[1] // spare_grid.step, box[3] // spare_grid.step + 1):
                for other, owner in spare_grid.cells.get((i, j), ()):
                    if owner != name and overlaps(box, other) and (name not in outlines or name < owner) \
                            and (owner, name) not in crossing:
                        crossing.add((owner, name))
                        faults.add("places", f"{owner} overlaps {plain(name)} ({component['master']})")

    # released met1 over a spare cell
    vias = dict(lef_vias)
    vias.update(def_vias(start, units))
    metal = Metal("met1", vias, widths, units)
    shapes = 0
    under = set()
    skipped = 0
    for name, net in ({} if revision2 else start["nets"]).items():
        if any(attribute.split()[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for attribute in net["attributes"]):
            continue
        # the start's own wiring to its spare cells reaches their pins
        if flood and any(plain(instance).startswith("spare_") for instance, _ in net["connections"]):
            skipped += 1
            continue
        for element in elements_of(start, name):
            for shape in metal.shapes(element):
                shapes += 1
                for i in range(int(shape[0]) // spare_grid.step, int(shape[2]) // spare_grid.step + 1):
                    for j in range(int(shape[1]) // spare_grid.step, int(shape[3]) // spare_grid.step + 1):
                        for other, owner in spare_grid.cells.get((i, j), ()):
                            if overlaps(shape, other) and (owner, name) not in under:
                                under.add((owner, name))
                                faults.add("places", f"{owner} lies under released met1 of net {plain(name)} "
                                                     f"({um(shape[0], units)}, {um(shape[1], units)} to "
                                                     f"{um(shape[2], units)}, {um(shape[3], units)})")
    if len(group_boxes) < GROUP_COUNT:
        faults.add("places", f"{len(group_boxes)} of the {GROUP_COUNT} groups placed and checked")
    faults.note("places", f"{len(group_boxes)} groups on two or three adjacent rows, each within "
                          f"{arguments.cluster:g} um in x, clear of {', '.join(LINK_REGIONS)}, {len(srams)} SRAMs with "
                          f"{halo_um:g} um halos, the transmit structures by {arguments.transmit_reach:g} um, both "
                          f"receive capture columns, other cells" +
                          ("" if revision2 else f" and {shapes} released met1 shapes") +
                          (f" (the start's {skipped} nets to spare cells left out)" if flood else ""))
    if revision2:
        crossings(faults, layout, metal, outlines, group_boxes, window_um, units)
        chain_check(faults, arguments.chains, components)

    # released cells
    # The revision 2 layout is its own start, so it has no released cells to hold.
    if not revision2:
        for name, before in start["components"].items():
            if FILL.fullmatch(before["master"]) and not flood:
                continue
            after = components.get(name)
            if after is None:
                faults.add("released", f"{plain(name)} ({before['master']}) is missing")
                continue
            for key in ("master", "location", "orient"):
                if before[key] != after[key]:
                    values = [point_text(value, units) if key == "location" and value else value
                              for value in (before[key], after[key])]
                    faults.add("released", f"{plain(name)}: {key} {values[0]} in the start, {values[1]} in the "
                                           f"{layout_name}")
                    break
        added = [name for name, component in components.items() if name not in start["components"]
                 and (flood or not plain(name).startswith("spare_") and not FILL.fullmatch(component["master"]))]
        for name in sorted(added):
            faults.add("released", f"{plain(name)} ({components[name]['master']}) is new" +
                       ("" if flood else " and neither a spare nor fill"))
        fill_before = sum(1 for c in start["components"].values() if FILL.fullmatch(c["master"]))
        fill_after = sum(1 for c in components.values() if FILL.fullmatch(c["master"]))
        if flood:
            faults.note("released", f"{len(start['components'])} cells of the start, {fill_before} fill cells and the "
                                    f"spares among them, kept with master, place and orientation; {len(components)} cells "
                                    f"in the {layout_name}, none added")
        else:
            faults.note("released", f"{len(start['components']) - fill_before} released cells besides fill kept with "
                                    f"master, place and orientation; fill cells {fill_before} in the start, {fill_after} in "
                                    f"the spares layout")

    # summary
    if not revision2:
        summary.append(f"start  {arguments.start}")
    summary.append(f"{heading} {arguments.layout}")
    if flood:
        summary.append(f"used   {arguments.used}")
    summary.append("")
    summary.extend(region_table(group_boxes, srams, floor["die"], units))
    summary.append("")
    names = [name for name, component in start["components"].items()
             if component["location"] is not None and not PHYSICAL.fullmatch(component["master"])
             and component["master"] != SRAM and not plain(name).startswith("spare_")]
    logic = [centre(cell_box(start["components"][name], masters, units)) for name in names]
    centres = [(group, centre(box)) for group, box in sorted(group_boxes.items())]
    worst = (0.0, None, None)
    beyond = 0
    if centres:
        for name, (x, y) in zip(names, logic):
            distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres)
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > arguments.reach * units:
                beyond += 1
        summary.append(f"largest distance from a logic cell{'' if revision2 else ' of the start'} to the nearest group centre: "
                       f"{worst[0] / units:.1f} um ({plain(worst[1])} to group {worst[2]}); {beyond} of {len(logic)} "
                       f"logic cells are more than {arguments.reach:g} um from every group centre (straight-line "
                       f"distance between outline centres; fill, decap, tap and diode cells and the SRAMs left out)")
    else:
        summary.append("largest distance from a logic cell to the nearest group centre: no group found")
    if revision2:
        if beyond or not centres:
            faults.add("reach", f"{beyond} of {len(logic)} logic cells are more than {arguments.reach:g} um from every "
                                f"group centre, the farthest {plain(worst[1]) if worst[1] else '-'} at "
                                f"{worst[0] / units:.1f} um")
        faults.note("reach", f"{len(logic)} logic cells, each within {arguments.reach:g} um of a group centre, the "
                             f"farthest {plain(worst[1]) if worst[1] else '-'} at {worst[0] / units:.1f} um from group "
                             f"{worst[2]}")
    summary.append(f"spare antenna diodes: {len(diodes)} ({', '.join(diodes) or 'none'}; limit {DIODE_LIMIT})")
    summary.append(f"spare registers: {sum(len(r) for r in leaves.values())} on {len(leaves)} distinct core_clk "
                   f"leaves")
    if leaf_distance:
        summary.append(f"nearest released leaf wiring to a transmit structure: {leaf_distance[0] / units:.3f} um "
                       f"({leaf_distance[1]}; searched up to 200 um)")
    if transmit_distance:
        summary.append(f"nearest spare cell to a transmit structure: {transmit_distance[0] / units:.3f} um "
                       f"({transmit_distance[1]}; searched up to 200 um)")
    summary.append(f"conb_1 loads: {min(conb_loads) if conb_loads else 0} to {max(conb_loads) if conb_loads else 0} "
                   f"inputs (limit {CONB_LOAD_LIMIT})")
    if flood:
        summary.append("")
        summary.extend(used_table(used))
        summary.append("")
        summary.extend(left_table(present, in_use, expected))

    # spare list
    listing = ["\t".join(("group", "cell", "type", "x_um", "y_um", "orientation", "tie_nets", "clock_leaf") +
                         (("function",) if flood else ()))]
    for name in sorted(present) + sorted(diodes):
        component = components[name]
        master = component["master"].replace(LIBRARY, "")
        x, y = component["location"]
        if name in expected:
            group = expected[name][0]
            if name in listing_ties:
                ties = listing_ties[name]
            else:
                ties = ", ".join(f"{pin} {','.join(map(plain, spare_pins.get((name, pin), []))) or '-'}"
                                 for pin, way in sorted(masters[component["master"]]["pins"].items())
                                 if way == "INPUT" and pin != "CLK" and
                                 (name not in used or spare_pins.get((name, pin), [None])[0] in tie_nets)) or "-"
            on = spare_pins.get((name, "CLK"), [])
            clock = leaf_notes.get(on[0], plain(on[0])) if expected[name][1] == "reg" and on else "-"
        else:
            group = "-"
            ties = "-"
            clock = ",".join(map(plain, diode_nets.get(name, []))) or "-"
        row = (group, name, master, um(x, units), um(y, units), component["orient"], ties, clock)
        listing.append("\t".join(row + ((used[name][1] if name in used else "-",) if flood else ())))
    return faults, notes, summary, listing


def other_pins(nets, net, instance, pin):
    return [(i, p.split()[0]) for i, p in nets[net]["connections"] if (i, p.split()[0]) != (instance, pin)]


def driven(layout, masters, net, tie_nets):
    if net not in layout["nets"] or net in tie_nets or plain(net).startswith("spare_"):
        return False
    try:
        driver(layout, masters, net)
    except ParseError:
        return False
    return True


# the used list: cell, type and function on each line, tab-separated
def read_used(path, expected, faults):
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise ParseError(f"{path}:{number}: cannot parse {line.strip()[:80]}")
            name, master, function = (field.strip() for field in fields)
            if name in used:
                faults.add("used", f"{name} is in the used list twice ({path}:{number})")
            elif name not in expected or expected[name][1].startswith("tie"):
                faults.add("used", f"{name} in the used list is no spare cell that a change can use")
            else:
                if LIBRARY + master != expected[name][2]:
                    faults.add("used", f"{name} is a {master} in the used list, not a "
                                       f"{expected[name][2].replace(LIBRARY, '')}")
                used[name] = (master, function)
    if not used:
        raise ParseError(f"{path}: no used cell")
    return used


def used_table(used):
    width = max(len(name) for name in used) + 2
    lines = ["used spare cells by function (the used list):", f"{'cell':{width}}{'type':10}function"]
    for name, (master, function) in sorted(used.items(), key=lambda item: (item[1][1], item[0])):
        lines.append(f"{name:{width}}{master:10}{function}")
    return lines


def left_table(present, in_use, expected):
    kinds = []
    for role, master in GROUP_CELLS:
        if not role.startswith("tie") and master not in kinds:
            kinds.append(master)
    placed = collections.Counter(expected[name][2].replace(LIBRARY, "") for name in present)
    taken = collections.Counter(expected[name][2].replace(LIBRARY, "") for name in in_use)
    lines = [f"spares left by type (cells of the {GROUP_COUNT} groups not in use; the conb_1 ties left out):",
             f"{'type':10}{'placed':>8}{'used':>8}{'left':>8}"]
    for kind in kinds:
        lines.append(f"{kind:10}{placed[kind]:8d}{taken[kind]:8d}{placed[kind] - taken[kind]:8d}")
    total = [sum(counter[kind] for kind in kinds) for counter in (placed, taken)]
    lines.append(f"{'total':10}{total[0]:8d}{total[1]:8d}{total[0] - total[1]:8d}")
    return lines


def nearest_distance(grid, boxes, units, limit_um):
    best = None
    reach = round(limit_um * units)
    for box in boxes:
        if box is None:
            continue
        hit = grid.nearest(box, reach)
        if hit and (best is None or hit[0] < best):
            best = hit[0]
    return best


# Columns split at the inner edges of the SRAM columns, bands at the edges of the two SRAM rows.
def region_table(group_boxes, srams, die, units):
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    boxes = list(srams.values())
    west = max(box[2] for box in boxes if centre(box)[0] < middle_x)
    east = min(box[0] for box in boxes if centre(box)[0] > middle_x)
    south_row = [box for box in boxes if centre(box)[1] < middle_y]
    north_row = [box for box in boxes if centre(box)[1] > middle_y]
    edges = [min(b[1] for b in south_row), max(b[3] for b in south_row), min(b[1] for b in north_row),
             max(b[3] for b in north_row)]
    bands = ["south band", "south SRAM row", "middle channel", "north SRAM row", "north band"]
    counts = collections.Counter()
    for box in group_boxes.values():
        x, y = centre(box)
        column = "west" if x < west else ("east" if x > east else "middle")
        band = bands[sum(y > edge for edge in edges)]
        counts[(band, column)] += 1
    lines = [f"groups by region of the die (group outline centres; columns split at x = {um(west, units)} and "
             f"{um(east, units)} um, the SRAM columns' inner edges; bands split at y = "
             f"{', '.join(um(edge, units) for edge in edges)} um, the SRAM rows' edges):",
             f"{'':16}{'west':>8}{'middle':>8}{'east':>8}{'total':>8}"]
    for band in reversed(bands):
        row = [counts[(band, column)] for column in ("west", "middle", "east")]
        lines.append(f"{band:16}" + "".join(f"{value:8d}" for value in row) + f"{sum(row):8d}")
    totals = [sum(counts[(band, column)] for band in bands) for column in ("west", "middle", "east")]
    lines.append(f"{'total':16}" + "".join(f"{value:8d}" for value in totals) + f"{sum(totals):8d}")
    return lines


if __name__ == "__main__":
    main()
