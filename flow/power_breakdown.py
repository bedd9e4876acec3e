#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import shlex
import sys
import tomllib
import traceback

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
NUMBER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
REFERENCE_COLUMNS = ("table", "name", "instances", "mw")
TOTAL_LIMIT_MW = 0.01

STANDARD_CELL = re.compile(r"sky130_(fd|ef)_sc_hd__\w+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_[0-9]+")
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]+|dl[rx][a-z]+)_[0-9]+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clkinv|clkinvlp|inv|bufinv)_[0-9]+")
PHYSICAL = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|decap|tap|tapvpwrvgnd|tapvgnd2?|diode|fakediode)_[0-9]+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
MACRO_CLOCK_PIN = re.compile(r"clk[0-9]*")

CLASSES = (
    ("sram", "SRAM own power"),
    ("allowance", "SRAM allowance"),
    ("gates", "clock gates"),
    ("gated", "gated registers"),
    ("ungated", "ungated registers"),
    ("clock", "clock buffers"),
    ("logic", "other logic"),
    ("physical", "fill, tap and diodes"),
)
GROUPS = ("top", "clock tree", "spares", "fill, tap and diodes")
ALLOWANCE_ROW = "SRAM allowance"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")


def plain(name):
    return name.replace("\\", "")


# limits: the allowance per macro and the clock names

def read_limits(path):
    need_file(path, "limits file")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"limits file {path} cannot be read: {error}")
    allowances = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowances, dict) or not allowances:
        raise Failure(f"limits file {path} has no [power] macro_mw table")
    for cell, value in allowances.items():
        if not isinstance(value, (int, float)):
            raise Failure(f"limits file {path}: macro_mw.{cell} is not a number")
    clocks = []
    for clock in limits.get("timing", {}).get("clock", []):
        clocks += [name for name in clock.get("name", []) if not any(char in name for char in "*?[")]
    if not clocks:
        raise Failure(f"limits file {path} names no clock in [[timing.clock]]")
    return {cell: float(value) for cell, value in allowances.items()}, clocks


def read_report(path):
    need_file(path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Failure(f"sign-off report {path} cannot be read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"sign-off report {path} has no figures")
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or not math.isfinite(power):
        raise Failure(f"sign-off report {path} has no figure power_mw")
    return report, float(power)


# instance report

def read_instances(path):
    need_file(path, "power instance report")
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                raise Failure(f"{path} has no column {column} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in COLUMNS}
        number = 1
        for line in handle:
            number += 1
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not name or not cell:
                raise Failure(f"{path} line {number} has an empty instance or cell")
            values = {}
            for column in NUMBER_COLUMNS:
                text = fields[index[column]]
                try:
                    values[column] = float(text)
                except ValueError:
                    raise Failure(f"{path} line {number}: {column} '{text}' is not a number")
                if not math.isfinite(values[column]):
                    raise Failure(f"{path} line {number}: {column} '{text}' is not a finite number")
            if name in rows:
                raise Failure(f"{path} line {number}: instance {name} is listed twice")
            rows[name] = (cell, values["total_w"] * 1000.0)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


# netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_nets = {}
        self.buses = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}


def read_netlist(path):
    need_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def fail(message):
        raise Failure(f"netlist {path}: {message} (near token {position}: "
                      f"{' '.join(tokens[max(0, position - 3):position + 4])})")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected, '{token}' found")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def integer():
        token = take()
        if not token.isdigit():
            fail(f"'{token}' is not an index")
        return int(token)

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        high = integer()
        take(":")
        low = integer()
        take("]")
        return high, low

    def bits(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            nets = expression()
            while peek() == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        token = take()
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 1
            return [None] * width
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            fail(f"'{token}' is not a net")
        name = plain(token)
        if peek() == "[":
            take("[")
            high = integer()
            if peek() == ":":
                take(":")
                low = integer()
                take("]")
                return bits(name, (high, low))
            take("]")
            return [f"{name}[{high}]"]
        return bits(name, netlist.buses.get(name))

    take("module")
    take()
    if peek() == "(":
        take("(")
        while peek() != ")":
            take()
        take(")")
    take(";")

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            span = declared_range()
            while True:
                name = plain(take())
                if span is not None:
                    netlist.buses[name] = span
                if keyword != "wire":
                    for bit in bits(name, span):
                        netlist.ports[bit] = keyword
                if peek() != ",":
                    break
                take(",")
            take(";")
            continue
        if keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        cell = keyword
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", cell):
            fail(f"'{cell}' is not a cell name")
        name = plain(take())
        if name in netlist.cells:
            fail(f"instance {name} appears twice")
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = [] if peek() == ")" else expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.cells[name] = cell
        netlist.pins[name] = connections

    # one name per electrical net
    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    for name, connections in netlist.pins.items():
        for pin, nets in connections.items():
            connections[pin] = [root(net) if net is not None else None for net in nets]
    for port, direction in netlist.ports.items():
        net = netlist.port_nets[port] = root(port)
        if direction == "input":
            netlist.drivers[net] = ("port", port)
        elif direction == "output":
            netlist.loads[net].append(("port", port))

    for name, connections in netlist.pins.items():
        for pin, nets in connections.items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in netlist.drivers:
                        raise Failure(f"netlist {path}: net {net} has two drivers, {netlist.drivers[net][0]} "
                                      f"{netlist.drivers[net][1]} and {name} {pin}")
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


# classes and clock tracing

def kinds(netlist, allowances):
    kind = {}
    for name, cell in netlist.cells.items():
        if cell in allowances:
            kind[name] = "macro"
        elif not STANDARD_CELL.fullmatch(cell):
            raise Failure(f"instance {name} is of cell {cell}, which is neither a standard cell nor a macro "
                          f"with a macro_mw allowance in the limits file")
        elif CLOCK_GATE.fullmatch(cell):
            kind[name] = "gate"
        elif REGISTER.fullmatch(cell):
            kind[name] = "register"
        elif PHYSICAL.fullmatch(cell):
            kind[name] = "physical"
        else:
            kind[name] = "logic"
    return kind


def clock_pins(netlist, kind, name):
    connections = netlist.pins[name]
    if kind[name] == "register":
        pins = [pin for pin in REGISTER_CLOCK_PINS if pin in connections]
    elif kind[name] == "gate":
        pins = ["CLK"] if "CLK" in connections else []
    else:
        pins = [pin for pin in connections if MACRO_CLOCK_PIN.fullmatch(pin)]
    if not pins:
        raise Failure(f"{kind[name]} {name} ({netlist.cells[name]}) has no clock pin")
    return [net for pin in pins for net in connections[pin]]


def trace_clocks(netlist, kind, clock_names):
    ports = [name for name in clock_names if name in netlist.ports]
    if not ports:
        raise Failure(f"no clock of the limits file ({', '.join(clock_names)}) is a port of the netlist")

    # back from every clock pin
    sinks = []
    for name in netlist.cells:
        if kind[name] in ("register", "gate", "macro"):
            sinks += clock_pins(netlist, kind, name)
    sinks += [netlist.port_nets[port] for port in ports if netlist.ports[port] == "output"]
    feeding = set()
    seen = set()
    work = [net for net in sinks if net is not None]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver in (None, "port") or kind[driver] in ("register", "macro", "physical"):
            continue
        feeding.add(driver)
        inputs = ["CLK"] if kind[driver] == "gate" else \
            [name for name in netlist.pins[driver] if name not in OUTPUT_PINS]
        work += [input_net for name in inputs for input_net in netlist.pins[driver].get(name, []) if input_net]

    # forward from the clock ports
    driven = set()
    seen = set()
    work = [netlist.port_nets[port] for port in ports if netlist.ports[port] == "input"]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port" or kind[load] in ("register", "macro", "physical"):
                continue
            if kind[load] == "gate" and pin != "CLK":
                continue
            driven.add(load)
            work += [output_net for name, nets in netlist.pins[load].items() if name in OUTPUT_PINS
                     for output_net in nets if output_net]
    clock_cells = {name for name in feeding & driven if kind[name] == "logic"}
    loose = {name for name in driven - feeding if kind[name] == "logic"}
    return ports, clock_cells, loose, seen


def behind_gate(netlist, kind, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver in (None, "port"):
            return False
        if kind[driver] == "gate":
            return True
        if not (BUFFER.fullmatch(netlist.cells[driver]) or INVERTER.fullmatch(netlist.cells[driver])):
            return False
        net = (netlist.pins[driver].get("A") or [None])[0]
    return False


def unit_of(name, klass):
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith("spare_"):
        return "spares"
    if klass == "physical":
        return "fill, tap and diodes"
    if klass in ("clock", "gates"):
        return "clock tree"
    return "top"


def breakdown(instances, netlist, allowances, clock_names):
    kind = kinds(netlist, allowances)

    # instances against the netlist
    missing = [name for name in instances if name not in netlist.cells]
    if missing:
        raise Failure(f"{len(missing)} instances of the power report are not in the netlist, such as "
                      f"{', '.join(sorted(missing)[:5])}")
    changed = [name for name, (cell, _) in instances.items() if netlist.cells[name] != cell]
    if changed:
        name = sorted(changed)[0]
        raise Failure(f"{len(changed)} instances have another cell in the netlist than in the power report, such as "
                      f"{name} ({instances[name][0]} in the report, {netlist.cells[name]} in the netlist)")
    absent = [name for name in netlist.cells if kind[name] in ("register", "gate", "macro") and name not in instances]
    if absent:
        raise Failure(f"{len(absent)} registers, clock gates or macros of the netlist are not in the power report, "
                      f"such as {', '.join(sorted(absent)[:5])}")
    others = sum(1 for name in netlist.cells if name not in instances)

    ports, clock_cells, loose, reached = trace_clocks(netlist, kind, clock_names)
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    gated_macro_pins = macro_pins = unclocked = 0
    for name, (cell, power) in instances.items():
        if kind[name] == "macro":
            klass = "sram"
            for net in clock_pins(netlist, kind, name):
                macro_pins += 1
                gated_macro_pins += behind_gate(netlist, kind, net)
        elif kind[name] == "gate":
            klass = "gates"
        elif kind[name] == "register":
            nets = clock_pins(netlist, kind, name)
            klass = "gated" if all(behind_gate(netlist, kind, net) for net in nets) else "ungated"
            unclocked += not any(net in reached for net in nets)
        elif kind[name] == "physical":
            klass = "physical"
        elif name in clock_cells:
            klass = "clock"
        else:
            klass = "logic"
        classes[klass][0] += 1
        classes[klass][1] += power
        unit = units[unit_of(name, klass)]
        unit[0] += 1
        unit[1] += power

    macros = [name for name in netlist.cells if kind[name] == "macro"]
    allowance = sum(allowances[netlist.cells[name]] for name in macros)
    classes["allowance"] = [len(macros), allowance]
    clock_kinds = collections.Counter(
        "buffers" if BUFFER.fullmatch(netlist.cells[name]) else
        "inverters" if INVERTER.fullmatch(netlist.cells[name]) else "other cells" for name in clock_cells)
    notes = {
        "ports": ports,
        "clock_kinds": clock_kinds,
        "macro_pins": macro_pins,
        "gated_macro_pins": gated_macro_pins,
        "unclocked": unclocked,
        "loose": (len(loose), sum(instances[name][1] for name in loose if name in instances)),
        "others": others,
        "rates": sorted({(netlist.cells[name], allowances[netlist.cells[name]]) for name in macros}),
    }
    return classes, units, notes


# committed reference

def read_reference(path):
    need_file(path, "reference breakdown")
    classes, units, totals = {}, {}, {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, [])
    for column in REFERENCE_COLUMNS:
        if column not in header:
            raise Failure(f"reference breakdown {path} has no column {column}")
    for number, fields in enumerate(reader, 1):
        if len(fields) != len(header):
            raise Failure(f"reference breakdown {path} data row {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        try:
            count = int(row["instances"]) if row["instances"] else 0
            power = float(row["mw"])
        except ValueError:
            raise Failure(f"reference breakdown {path} data row {number} has a count or power that is not a number")
        table = {"class": classes, "unit": units, "total": totals}.get(row["table"])
        if table is None:
            raise Failure(f"reference breakdown {path} data row {number}: table '{row['table']}' is unknown")
        table[row["name"]] = [count, power]
    labels = dict(CLASSES)
    for key, label in CLASSES:
        if label not in classes:
            raise Failure(f"reference breakdown {path} has no class '{label}'")
    if "power_mw" not in totals:
        raise Failure(f"reference breakdown {path} has no total power_mw")
    class_sum = sum(power for _, power in classes.values())
    unit_sum = sum(power for _, power in units.values())
    if abs(class_sum - totals["power_mw"][1]) > TOTAL_LIMIT_MW or \
            abs(unit_sum - totals["power_mw"][1]) > TOTAL_LIMIT_MW:
        raise Failure(f"reference breakdown {path}: classes sum to {class_sum:.3f} mW and units to {unit_sum:.3f} mW, "
                      f"not its power_mw {totals['power_mw'][1]:.3f}")
    return {key: classes[labels[key]] for key, _ in CLASSES}, units, totals


def write_reference(path, label, classes, units, power, command, report):
    with open(path, "w", newline="") as handle:
        handle.write(f"# power breakdown of {label}, generated by flow/power_breakdown.py from sign-off run "
                     f"{report.get('name')} (sign-off {report.get('version')}, verdict {report.get('verdict')}): "
                     f"{command}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(REFERENCE_COLUMNS)
        for key, title in CLASSES:
            count, value = classes.get(key, [0, 0.0])
            writer.writerow(["class", title, count, f"{value:.6f}"])
        for name in unit_order(units):
            count, value = units[name]
            writer.writerow(["unit", name, count, f"{value:.6f}"])
        writer.writerow(["total", "power_mw", "", f"{power:.6f}"])


# tables

def unit_order(*tables):
    names = set()
    for table in tables:
        names.update(table)
    return sorted(name for name in names if name not in GROUPS and name != ALLOWANCE_ROW) + \
        [name for name in GROUPS if name in names] + ([ALLOWANCE_ROW] if ALLOWANCE_ROW in names else [])


def table(title, rows, old_label, new_label):
    width = max([len(title)] + [len(row[0]) for row in rows]) + 2
    lines = [f"{title:<{width}}{'cells':>8}{old_label:>16}{'cells':>8}{new_label:>26}{'difference':>12}"]
    for name, old, new in rows:
        old_count = "" if old[0] is None else str(old[0])
        new_count = "" if new[0] is None else str(new[0])
        difference = round(round(new[1], 3) - round(old[1], 3), 3) + 0.0
        lines.append(f"{name:<{width}}{old_count:>8}{old[1]:>16.3f}{new_count:>8}{new[1]:>26.3f}"
                     f"{difference:>+12.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--reference", help="the committed breakdown that the run is compared with")
    parser.add_argument("--reference-label", default="release 1.5")
    parser.add_argument("--label", help="this run's name in the tables; the sign-off run's name by default")
    parser.add_argument("--write-reference", help="write this run's breakdown as a reference file instead")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not arguments.reference and not arguments.write_reference:
        parser.error("give --reference or --write-reference")

    lines = []
    try:
        allowances, clock_names = read_limits(arguments.limits)
        report, power = read_report(arguments.report)
        instances = read_instances(arguments.instances)
        reference = read_reference(arguments.reference) if arguments.reference else None
        netlist = read_netlist(arguments.netlist)
        classes, units, notes = breakdown(instances, netlist, allowances, clock_names)

        cells = sum(value for _, value in instances.values())
        allowance = classes["allowance"][1]
        unit_table = dict(units)
        unit_table[ALLOWANCE_ROW] = classes["allowance"]
        total = cells + allowance
        difference = total - power
        rates = ", ".join(f"{rate:g} mW per {cell}" for cell, rate in notes["rates"])
        check = (f"cells {cells:.3f} mW + SRAM allowance {allowance:.3f} mW ({classes['allowance'][0]} macros, {rates}) "
                 f"= {total:.3f} mW, power_mw of {arguments.report} {power:.3f} mW, difference {difference:+.4f} mW "
                 f"(limit {TOTAL_LIMIT_MW} mW)")
        if abs(difference) > TOTAL_LIMIT_MW:
            raise Failure(f"total does not match: {check}")

        if arguments.write_reference:
            command = "python3 " + " ".join(shlex.quote(word) for word in sys.argv)
            label = arguments.label or report.get("name", "this run")
            write_reference(arguments.write_reference, label, classes, unit_table, power, command, report)
            lines.append(f"PASS total: {check}")
            lines.append(f"PASS power breakdown: wrote {arguments.write_reference}")
        else:
            old_classes, old_units, old_totals = reference
            old_label = arguments.reference_label
            new_label = arguments.label or str(report.get("name", "this run"))
            zero = [0, 0.0]
            rows = [(label, old_classes[key], classes.get(key, zero)) for key, label in CLASSES]
            rows.append(("total", [None, old_totals["power_mw"][1]], [None, total]))
            lines += [f"Power on the sign-off workload, in mW: {old_label} from {arguments.reference}, "
                      f"{new_label} from {arguments.instances}", ""]
            lines += table("class", rows, old_label, new_label)
            rows = [(name, old_units.get(name, zero), unit_table.get(name, zero))
                    for name in unit_order(old_units, unit_table)]
            rows.append(("total", [None, old_totals["power_mw"][1]], [None, total]))
            lines += [""] + table("unit", rows, old_label, new_label)
            clock_kinds = notes["clock_kinds"]
            lines += [
                "",
                f"Clock buffers are the {clock_kinds['buffers']} buffers, {clock_kinds['inverters']} inverters and "
                f"{clock_kinds['other cells']} other cells (muxes and gates) on a path from a clock port "
                f"({', '.join(notes['ports'])}) to a register, clock gate or macro clock pin or a clock output port.",
                "A register is gated when its clock pin is reached from a clock gate's GCLK through buffers and "
                f"inverters only. {notes['gated_macro_pins']} of the {notes['macro_pins']} macro clock pins are "
                f"behind a clock gate. {notes['unclocked']} registers are reached from no clock port and are counted "
                f"as ungated. {notes['loose'][0]} cells ({notes['loose'][1]:.3f} mW) that a clock port reaches but "
                "that lead to no clock pin, such as the transmit DDR select drivers and output cells, are counted as "
                "other logic.",
                "A unit is the first level of the instance name. Instances at the top level are grouped: spare_* "
                "cells as spares, fill, tap and antenna diode cells as fill, tap and diodes, clock buffers and gates "
                "as clock tree, and every other cell (synthesis and repair buffer names) as top. The SRAM allowance "
                "is the limits file's macro_mw for each macro instance, which sign-off adds to power_mw and which "
                "no instance carries.",
            ]
            if notes["others"]:
                lines.append(f"{notes['others']} netlist instances that are neither registers, clock gates nor "
                             "macros are not in the power report and are left out.")
            lines += ["", f"PASS instances: {len(instances)} in the power report, each in the netlist with the same "
                          "cell, and every register, clock gate and macro of the netlist in the report",
                      f"PASS total: {check}", "PASS power breakdown"]
    except Failure as error:
        lines.append(f"FAIL power breakdown: {error}")
    except (OSError, UnicodeDecodeError) as error:
        lines.append(f"FAIL power breakdown: {error}")
    except Exception as error:
        frame = traceback.extract_tb(error.__traceback__)[-1]
        lines.append(f"FAIL power breakdown: {type(error).__name__} {error} at line {frame.lineno}")

    print("\n".join(lines))
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if lines[-1].startswith("FAIL") else 0)


if __name__ == "__main__":
    main()
