#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT"}
NET_KEYS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FIXEDBUMP",
            "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"}
SEQUENTIAL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}

# transmit structures by name, after the flow's clock tree and the RTL's output cells
TRANSMIT_PIN = re.compile(r"tx[ab]_(cad\[[0-7]\]|ctl|clk)")
CLOCK_PORTS = ("tx_clk", "tx_clk90")
STRUCTURE_INSTANCE = re.compile(
    r"u_tx_phy_[ab]\.(g_out\[[0-8]\]\.u_out|u_clk_out)\.[a-z_]+"
    r"|u_tx_phy_[ab]\.(rise|fall)_data\[[0-8]\]\$\w+"
    r"|tx_clk(90)?_[ab]_(root[0-9]*_buffer|(select|complement)_(lead|buffer))"
    r"|tx_clk90_[ab]_(tie|dummy[0-9]+_[a-z_]+)")
STRUCTURE_NET = re.compile(
    r"tx_clk(90)?|tx[ab]_(cad\[[0-7]\]|ctl|clk)"
    r"|u_tx_phy_[ab]\.(rise|fall)_data\[[0-8]\]"
    r"|tx_clk(90)?_[ab]_(root[0-9]+_net|run_net|(select|complement)(_lead)?_net)"
    r"|tx_clk90_[ab]_(high|low)_net")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return masters


# statements of the DEF sections that are read, as token lists with their first line
def read_def(path):
    layout = {"units": None, "path": path}
    for section in SECTIONS:
        layout[section] = {}
    section = None
    statement = []
    first = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() \
                            or words[4] != ";":
                        raise ParseError(f"{path}:{number}: cannot parse {line.strip()}")
                    layout["units"] = int(words[3])
                elif words[0] in SECTIONS:
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                section = None
                continue
            if not statement:
                if words[0] != "-":
                    raise ParseError(f"{path}:{number}: cannot parse {line.strip()} in {section}")
                first = number
            statement.extend(words)
            if statement[-1] == ";":
                name = statement[1] if len(statement) > 2 else None
                if name is None:
                    raise ParseError(f"{path}:{first}: statement without a name in {section}")
                if name in layout[section]:
                    raise ParseError(f"{path}:{first}: {name} is given twice in {section}")
                layout[section][name] = (first, statement)
                statement = []
    if section is not None or statement:
        raise ParseError(f"{path}: ends inside {section}")
    if layout["units"] is None:
        raise ParseError(f"{path}: no UNITS")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if not layout[section]:
            raise ParseError(f"{path}: no {section}")
    return layout


def groups(tokens, path, line):
    found = []
    depth = 0
    current = None
    head = []
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth < 0:
                raise ParseError(f"{path}:{line}: cannot parse, unbalanced parentheses")
        if token == "+" and depth == 0:
            current = []
            found.append(current)
        elif current is None:
            head.append(token)
        else:
            current.append(token)
    if depth != 0:
        raise ParseError(f"{path}:{line}: cannot parse, unbalanced parentheses")
    for group in found:
        if not group:
            raise ParseError(f"{path}:{line}: empty '+' group")
    return head, found


def parse_component(path, line, tokens):
    if tokens[-1] != ";" or len(tokens) < 4:
        raise ParseError(f"{path}:{line}: cannot parse component {' '.join(tokens)}")
    head, found = groups(tokens[1:-1], path, line)
    if len(head) != 2:
        raise ParseError(f"{path}:{line}: cannot parse component {' '.join(tokens)}")
    component = {"master": head[1], "status": "UNPLACED", "location": None, "orient": None, "other": []}
    for group in found:
        key = group[0]
        if key in PLACEMENTS:
            if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                raise ParseError(f"{path}:{line}: cannot parse placement {' '.join(group)}")
            try:
                component["location"] = (int(group[2]), int(group[3]))
            except ValueError:
                raise ParseError(f"{path}:{line}: cannot parse placement {' '.join(group)}")
            component["status"] = key
            component["orient"] = group[5]
        elif key == "UNPLACED" and len(group) == 1:
            component["status"] = key
        elif key in COMPONENT_KEYS:
            component["other"].append(" ".join(group))
        else:
            raise ParseError(f"{path}:{line}: cannot parse component group + {' '.join(group)}")
    return component


def number(token, previous, path, line):
    if token == "*":
        if previous is None:
            raise ParseError(f"{path}:{line}: '*' without a previous point")
        return previous
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{path}:{line}: cannot parse coordinate {token}")


def parse_wiring(kind, tokens, rule, rules, path, line):
    # Segments keep their end points in order, so that a wire drawn the other way compares equal. A point after
    # a via lies on the via's other layer, which the label names without the via's definition.
    elements = []
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    for words in paths:
        if not words:
            raise ParseError(f"{path}:{line}: empty wiring path")
        layer = words[0]
        index = 1
        width = "default"
        if rule is not None:
            width = rules.get(rule, {}).get(layer, f"rule {rule}")
        style = None
        if index < len(words) and words[index] == "TAPER":
            width = "default"
            index += 1
        elif index < len(words) and words[index] == "TAPERRULE":
            taper = words[index + 1]
            width = rules.get(taper, {}).get(layer, f"rule {taper}")
            index += 2
        if index < len(words) and words[index] == "STYLE":
            style = words[index + 1]
            index += 2
        label = layer
        point = None
        mask = None
        count = len(elements)
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    end = words.index(")", index)
                except ValueError:
                    raise ParseError(f"{path}:{line}: unclosed point in wiring")
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    raise ParseError(f"{path}:{line}: cannot parse point {' '.join(words[index:end + 1])}")
                x = number(values[0], point[0] if point else None, path, line)
                y = number(values[1], point[1] if point else None, path, line)
                new = (x, y, values[2] if len(values) == 3 else None)
                if point is not None:
                    ends = sorted([point, new], key=lambda p: (p[0], p[1], p[2] or ""))
                    elements.append(("wire", kind, label, width, style, mask, ends[0], ends[1]))
                point = new
                mask = None
                index = end + 1
            elif word == "MASK" and index + 1 < len(words):
                mask = words[index + 1]
                index += 2
            elif word == "RECT":
                if point is None or words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                    raise ParseError(f"{path}:{line}: cannot parse patch {' '.join(words[index:index + 7])}")
                try:
                    offsets = [int(value) for value in words[index + 2:index + 6]]
                except ValueError:
                    raise ParseError(f"{path}:{line}: cannot parse patch {' '.join(words[index:index + 7])}")
                box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
                elements.append(("rect", kind, label, mask, box))
                mask = None
                index += 7
            elif word == "VIRTUAL":
                if point is None or words[index + 1:index + 2] != ["("] or words[index + 4:index + 5] != [")"]:
                    raise ParseError(f"{path}:{line}: cannot parse virtual point")
                x = number(words[index + 2], point[0], path, line)
                y = number(words[index + 3], point[1], path, line)
                elements.append(("virtual", kind, label, (point[0], point[1]), (x, y)))
                point = (x, y, None)
                index += 5
            elif point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$./-]*", word):
                orient = None
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                elements.append(("via", kind, word, orient, mask, (point[0], point[1])))
                label = f"{layer} past {word}"
                mask = None
                index += 1
            else:
                raise ParseError(f"{path}:{line}: cannot parse wiring at {' '.join(words[index:index + 6])}")
        if point is None:
            raise ParseError(f"{path}:{line}: wiring path without a point")
        if len(elements) == count:
            elements.append(("point", kind, label, width, style, point))
    return elements


def parse_net(path, line, tokens, rules):
    if tokens[-1] != ";" or len(tokens) < 3:
        raise ParseError(f"{path}:{line}: cannot parse net {' '.join(tokens[:20])}")
    head, found = groups(tokens[1:-1], path, line)
    net = {"connections": collections.Counter(), "attributes": [], "rule": None, "wiring": [], "tapers": set()}
    index = 1
    while index < len(head):
        must = False
        if head[index] == "MUSTJOIN":
            must = True
            index += 1
        if index >= len(head) or head[index] != "(":
            raise ParseError(f"{path}:{line}: cannot parse connection at {' '.join(head[index:index + 4])}")
        end = head.index(")", index)
        inside = head[index + 1:end]
        if len(inside) == 2:
            flag = ""
        elif len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            flag = " SYNTHESIZED"
        else:
            raise ParseError(f"{path}:{line}: cannot parse connection ( {' '.join(inside)} )")
        net["connections"][(inside[0], inside[1] + flag + (" MUSTJOIN" if must else ""))] += 1
        index = end + 1
    for group in found:
        key = group[0]
        if key in WIRE_TYPES:
            net["wiring"].append(group)
            for position, word in enumerate(group[:-1]):
                if word == "TAPERRULE":
                    net["tapers"].add(group[position + 1])
        elif key in NET_KEYS:
            if len(group) < 2:
                raise ParseError(f"{path}:{line}: cannot parse net group + {' '.join(group)}")
            net["attributes"].append(" ".join(group))
            if key == "NONDEFAULTRULE":
                net["rule"] = group[1]
        else:
            raise ParseError(f"{path}:{line}: cannot parse net group + {' '.join(group[:6])}")
    net["text"] = " | ".join(" ".join(group) for group in net["wiring"])
    return net


def wiring_elements(net, rules, path, line):
    elements = collections.Counter()
    for group in net["wiring"]:
        elements.update(parse_wiring(group[0], group[1:], net["rule"], rules, path, line))
    return elements


def parse_rules(layout):
    rules = {}
    for name, (line, tokens) in layout["NONDEFAULTRULES"].items():
        head, found = groups(tokens[1:-1], layout["path"], line)
        rules[name] = {}
        for group in found:
            if group[0] == "LAYER":
                if "WIDTH" not in group:
                    raise ParseError(f"{layout['path']}:{line}: rule {name} layer {group[1]} without WIDTH")
                rules[name][group[1]] = group[group.index("WIDTH") + 1]
            elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise ParseError(f"{layout['path']}:{line}: cannot parse rule group + {' '.join(group)}")
    return rules


def parse_pin(path, line, tokens):
    head, found = groups(tokens[1:-1], path, line)
    if tokens[-1] != ";" or len(head) != 1:
        raise ParseError(f"{path}:{line}: cannot parse pin {' '.join(tokens[:12])}")
    pin = {"net": None, "direction": None, "text": " ".join(tokens)}
    for group in found:
        if group[0] == "NET":
            pin["net"] = group[1]
        elif group[0] == "DIRECTION":
            pin["direction"] = group[1]
    if pin["net"] is None:
        raise ParseError(f"{path}:{line}: pin {head[0]} without a net")
    return pin


def load(path, masters):
    started = time.time()
    layout = read_def(path)
    rules = parse_rules(layout)
    components = {name: parse_component(path, line, tokens) for name, (line, tokens) in layout["COMPONENTS"].items()}
    pins = {name: parse_pin(path, line, tokens) for name, (line, tokens) in layout["PINS"].items()}
    nets = {}
    terminal = {}
    conflicts = []
    for name, (line, tokens) in layout["NETS"].items():
        net = parse_net(path, line, tokens, rules)
        net["line"] = line
        # every wiring line is parsed here, so that a line that cannot be read fails the check
        wiring_elements(net, rules, path, line)
        nets[name] = net
        for instance, pin in net["connections"]:
            key = (instance, pin.split()[0])
            if key in terminal and terminal[key] != name:
                conflicts.append((key, terminal[key], name))
            terminal[key] = name
    for name, component in components.items():
        if component["master"] not in masters:
            raise ParseError(f"{path}: master {component['master']} of {name} is in no LEF")
    seconds = time.time() - started
    return {"path": path, "units": layout["units"], "rules": rules, "rule_text": layout["NONDEFAULTRULES"],
            "vias": layout["VIAS"], "components": components, "pins": pins, "nets": nets, "terminal": terminal,
            "conflicts": conflicts, "seconds": seconds}


def elements_of(layout, name):
    net = layout["nets"][name]
    if "elements" not in net:
        net["elements"] = wiring_elements(net, layout["rules"], layout["path"], net["line"])
    return net["elements"]


def direction(layout, masters, instance, pin):
    if instance == "PIN":
        return "OUTPUT" if layout["pins"][pin]["direction"] == "INPUT" else "INPUT"
    master = masters[layout["components"][instance]["master"]]
    if pin not in master["pins"]:
        raise ParseError(f"{layout['path']}: {instance} has no pin {pin} in its LEF")
    return master["pins"][pin]


def driver(layout, masters, name):
    found = [(instance, pin.split()[0]) for instance, pin in layout["nets"][name]["connections"]
             if direction(layout, masters, instance, pin.split()[0]) == "OUTPUT"]
    if len(found) != 1:
        raise ParseError(f"{layout['path']}: net {name} has {len(found)} drivers")
    return found[0]


def sequential(layout, masters, instance):
    return bool(SEQUENTIAL_PINS & set(masters[layout["components"][instance]["master"]]["pins"]))


# Each transmit pin's net is followed back from driver to inputs through the combinational cells, up to the
# clock ports and the data registers, which are taken without their inputs.
def trace(layout, masters, port):
    instances = []
    nets = [layout["pins"][port]["net"]]
    ports = set()
    registers = []
    queue = list(nets)
    while queue:
        name = queue.pop()
        if name not in layout["nets"]:
            raise ParseError(f"{layout['path']}: net {name} of {port}'s branch is not in NETS")
        instance, pin = driver(layout, masters, name)
        if instance == "PIN":
            ports.add(pin)
            continue
        if instance in instances:
            continue
        instances.append(instance)
        if len(instances) > 500:
            raise ParseError(f"{layout['path']}: the branch of {port} passes more than 500 cells")
        if sequential(layout, masters, instance):
            registers.append(instance)
            continue
        for pin, way in masters[layout["components"][instance]["master"]]["pins"].items():
            net = layout["terminal"].get((instance, pin))
            if way == "INPUT" and net is not None and net not in nets:
                nets.append(net)
                queue.append(net)
    return instances, nets, ports, registers


def select(layout, masters):
    faults = []
    ports = sorted(name for name in layout["pins"] if TRANSMIT_PIN.fullmatch(name))
    outputs = [name for name in ports if layout["pins"][name]["direction"] == "OUTPUT"]
    if len(outputs) != 20:
        faults.append(f"{len(outputs)} transmit output pins, not 18 lanes and 2 forwarded clocks")
    traced_instances = {}
    traced_nets = {}
    for port in outputs:
        instances, nets, reached, registers = trace(layout, masters, port)
        for instance in instances:
            traced_instances.setdefault(instance, port)
        for net in nets:
            traced_nets.setdefault(net, port)
        forwarded = port.endswith("_clk")
        clock = "tx_clk90" if forwarded else "tx_clk"
        if reached != {clock}:
            faults.append(f"{port} reaches the ports {sorted(reached) or 'none'}, not {clock} alone")
        if len(registers) != (0 if forwarded else 2):
            faults.append(f"{port} reaches {len(registers)} registers")
        driver_name = plain(driver(layout, masters, layout["pins"][port]["net"])[0])
        if not re.fullmatch(r"u_tx_phy_[ab]\.(g_out\[[0-8]\]\.u_out|u_clk_out)\.pin_inverter", driver_name):
            faults.append(f"{port} is driven by {driver_name}, not by its output cell's pin inverter")
    named_instances = {name for name in layout["components"] if STRUCTURE_INSTANCE.fullmatch(plain(name))}
    named_nets = {name for name in layout["nets"] if STRUCTURE_NET.fullmatch(plain(name))}
    for side in "ab":
        for clock in CLOCK_PORTS:
            for role in ("run_net", "select_net", "complement_net", "select_lead", "complement_lead"):
                name = f"{clock}_{side}_{role}"
                if name not in named_nets and name not in named_instances:
                    faults.append(f"no {name} in {layout['path']}")
        if f"tx_clk90_{side}_tie" not in named_instances:
            faults.append(f"no tx_clk90_{side}_tie in {layout['path']}")
    instances = sorted(set(traced_instances) | named_instances)
    nets = sorted(set(traced_nets) | named_nets)
    return {"pins": sorted(set(ports) | set(CLOCK_PORTS)), "instances": instances, "nets": nets,
            "by_name_only": sorted(named_instances - set(traced_instances)),
            "by_trace_only": sorted(set(traced_instances) - named_instances),
            "nets_by_name_only": sorted(named_nets - set(traced_nets)),
            "nets_by_trace_only": sorted(set(traced_nets) - named_nets), "faults": faults}


def describe(element, units):
    def at(point):
        extension = f", ext {point[2]}" if len(point) > 2 and point[2] else ""
        return f"({point[0] / units:.3f}, {point[1] / units:.3f}{extension})"
    kind = element[0]
    if kind == "wire":
        _, wire, layer, width, style, mask, start, end = element
        extra = (f" style {style}" if style else "") + (f" mask {mask}" if mask else "")
        return f"{wire} segment {layer} width {width}{extra} {at(start)} to {at(end)}"
    if kind == "via":
        _, wire, name, orient, mask, point = element
        return f"{wire} via {name}{' ' + orient if orient else ''}{' mask ' + mask if mask else ''} at {at(point)}"
    if kind == "rect":
        _, wire, layer, mask, box = element
        return f"{wire} patch {layer}{' mask ' + mask if mask else ''} {at(box[:2])} to {at(box[2:])}"
    if kind == "virtual":
        return f"{element[1]} virtual step {element[2]} {at(element[3])} to {at(element[4])}"
    return f"{element[1]} lone point {element[2]} width {element[3]} at {at(element[5])}"


def compare_instance(name, start, eco, masters, units):
    if name not in start["components"]:
        return [f"instance {plain(name)}: not in the start layout"]
    if name not in eco["components"]:
        return [f"instance {plain(name)}: missing from the ECO layout"]
    before = start["components"][name]
    after = eco["components"][name]
    differences = []
    for key in ("master", "status", "orient"):
        if before[key] != after[key]:
            differences.append(f"instance {plain(name)}: {key} {before[key]} in the start, {after[key]} in the ECO")
    if before["location"] != after["location"]:
        where = [f"({point[0] / units:.3f}, {point[1] / units:.3f})" if point else "none"
                 for point in (before["location"], after["location"])]
        differences.append(f"instance {plain(name)}: location {where[0]} in the start, {where[1]} in the ECO")
    if before["other"] != after["other"]:
        differences.append(f"instance {plain(name)}: properties {before['other']} in the start, "
                           f"{after['other']} in the ECO")

    # pins on other nets, such as a dummy gate's output joined to a new net, with a register's inputs left out
    register = sequential(start, masters, name)
    for pin, way in sorted(masters[before["master"]]["pins"].items()):
        if register and way != "OUTPUT":
            continue
        nets = [layout["terminal"].get((name, pin)) for layout in (start, eco)]
        if nets[0] != nets[1]:
            differences.append(f"instance {plain(name)}: pin {pin} on {plain(nets[0] or 'no net')} in the start, "
                               f"on {plain(nets[1] or 'no net')} in the ECO")
    return differences


def compare_net(name, start, eco, units):
    if name not in start["nets"]:
        return [f"net {plain(name)}: not in the start layout"]
    if name not in eco["nets"]:
        return [f"net {plain(name)}: missing from the ECO layout"]
    before = start["nets"][name]
    after = eco["nets"][name]
    differences = []
    for connection in sorted(before["connections"] - after["connections"]):
        differences.append(f"net {plain(name)}: connection ( {plain(connection[0])} {connection[1]} ) "
                           "only in the start")
    for connection in sorted(after["connections"] - before["connections"]):
        differences.append(f"net {plain(name)}: connection ( {plain(connection[0])} {connection[1]} ) "
                           "only in the ECO")
    if before["attributes"] != after["attributes"]:
        differences.append(f"net {plain(name)}: attributes {' + '.join(before['attributes'])} in the start, "
                           f"{' + '.join(after['attributes'])} in the ECO")
    if before["text"] != after["text"]:
        old = elements_of(start, name)
        new = elements_of(eco, name)
        for element in sorted(old - new, key=repr):
            differences.append(f"net {plain(name)}: {describe(element, units)} only in the start")
        for element in sorted(new - old, key=repr):
            differences.append(f"net {plain(name)}: {describe(element, units)} only in the ECO")
    return differences


def compare_rules(start, eco, selection):
    differences = []
    rules = set()
    vias = set()
    for name in selection["nets"]:
        for layout in (start, eco):
            if name in layout["nets"]:
                net = layout["nets"][name]
                rules.update(net["tapers"])
                if net["rule"]:
                    rules.add(net["rule"])
                vias.update(element[2] for element in elements_of(layout, name) if element[0] == "via")
    for kind, names, section in (("rule", rules, "rule_text"), ("via", vias, "vias")):
        for name in sorted(names):
            texts = [" ".join(layout[section][name][1]) if name in layout[section] else None for layout in (start, eco)]
            if kind == "rule" and texts[0] is None:
                differences.append(f"{kind} {name}: not defined in the start layout")
            if texts[0] != texts[1]:
                differences.append(f"{kind} {name}: defined as {texts[0]} in the start, {texts[1]} in the ECO")
    return differences, len(rules), len(vias)


# boxes for the neighbourhood search
def element_box(element):
    kind = element[0]
    if kind == "wire":
        points = element[6:8]
    elif kind == "via":
        points = [element[5], element[5]]
    elif kind == "rect":
        box = element[4]
        return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]), element[2])
    elif kind == "virtual":
        return None
    else:
        points = [element[5], element[5]]
    layer = element[2] if kind != "via" else f"via {element[2]}"
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points),
            layer)


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"] or (0.0, 0.0)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units), "outline")


def gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return (dx * dx + dy * dy) ** 0.5


class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = collections.defaultdict(list)

    def add(self, box, owner):
        for i in range(box[0] // self.step, box[2] // self.step + 1):
            for j in range(box[1] // self.step, box[3] // self.step + 1):
                self.cells[(i, j)].append((box, owner))

    def nearest(self, box, reach):
        best = None
        for i in range((box[0] - reach) // self.step, (box[2] + reach) // self.step + 1):
            for j in range((box[1] - reach) // self.step, (box[3] + reach) // self.step + 1):
                for other, owner in self.cells.get((i, j), ()):
                    distance = gap(box, other)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, owner, box[4], other[4])
        return best


def neighbourhood(start, eco, selection, masters, reach_um):
    units = eco["units"]
    reach = round(reach_um * units)
    grid = Grid(max(reach, units))
    chosen = set(selection["nets"])
    for name in selection["nets"]:
        if name in eco["nets"]:
            for element in elements_of(eco, name):
                box = element_box(element)
                if box:
                    grid.add(box, plain(name))
    selected = set(selection["instances"])
    for name in selected:
        component = eco["components"].get(name)
        if component and component["location"] is not None:
            grid.add(cell_box(component, masters, units), plain(name))
    found = []
    for name, net in eco["nets"].items():
        if name in chosen:
            continue
        if name not in start["nets"]:
            change, elements = "new net", elements_of(eco, name)
        elif net["text"] != start["nets"][name]["text"]:
            elements = elements_of(eco, name) - elements_of(start, name)
            if not elements:
                continue
            change = "rerouted net"
        else:
            continue
        best = None
        for element in elements:
            box = element_box(element)
            hit = grid.nearest(box, reach) if box else None
            if hit and (best is None or hit[0] < best[0]):
                best = hit
        if best:
            found.append((best[0] / units, f"{change} {plain(name)}", best))
    for name, component in eco["components"].items():
        if name in selected:
            continue
        before = start["components"].get(name)
        if before is None:
            change = "new cell"
        elif (before["master"], before["location"], before["orient"], before["status"]) != \
                (component["master"], component["location"], component["orient"], component["status"]):
            change = "changed cell"
        else:
            continue
        if component["location"] is None:
            continue
        hit = grid.nearest(cell_box(component, masters, units), reach)
        if hit:
            found.append((hit[0] / units, f"{change} {plain(name)} ({component['master']})", hit))
    for name, component in start["components"].items():
        if name in eco["components"] or name in selected or component["location"] is None:
            continue
        hit = grid.nearest(cell_box(component, masters, units), reach)
        if hit:
            found.append((hit[0] / units, f"removed cell {plain(name)} ({component['master']})", hit))
    found.sort(key=lambda item: (item[0], item[1]))
    return [f"{distance:7.3f} um  {what}: {layer} near {owner} ({other})"
            for distance, what, (_, owner, layer, other) in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--distance", type=float, default=10.0)
    # Each side has nine lanes of six cells and two registers, the forwarded clock cell's four cells and its tie,
    # and two runs with two drivers and four chain cells each, so 178 cells without the dummy gates. The nets
    # are the lanes' eight, the forwarded clock's five and the runs' six a side, and the two clock ports.
    parser.add_argument("--min-instances", type=int, default=178)
    parser.add_argument("--min-nets", type=int, default=180)
    arguments = parser.parse_args()

    lines = []
    differences = []
    try:
        masters = read_lef(arguments.lef)
        began = time.time()
        start = load(arguments.start, masters)
        eco = start if arguments.eco == arguments.start else load(arguments.eco, masters)
        if start["units"] != eco["units"]:
            raise ParseError(f"units {start['units']} in the start and {eco['units']} in the ECO")
        units = start["units"]
        selection = select(start, masters)

        # the ECO's own branches, traced the same way
        check = select(eco, masters) if eco is not start else selection
        for name in sorted(set(check["instances"]) - set(selection["instances"])):
            differences.append(f"instance {plain(name)}: in the ECO's transmit branches, not in the start's")
        for name in sorted(set(check["nets"]) - set(selection["nets"])):
            differences.append(f"net {plain(name)}: in the ECO's transmit branches, not in the start's")
        differences.extend(f"ECO layout: {fault}" for fault in check["faults"] if check is not selection)

        # a pin on two nets, which the trace would follow only once
        chosen = set(selection["instances"]) | set(selection["nets"])
        for layout, where in ((start, "start"), (eco, "ECO")):
            for (instance, pin), first, second in layout["conflicts"]:
                if {instance, first, second} & chosen:
                    differences.append(f"pin {plain(instance)} {pin}: on the nets {plain(first)} and {plain(second)} "
                                       f"in the {where} layout")
            if eco is start:
                break

        for name in selection["pins"]:
            before = start["pins"].get(name)
            after = eco["pins"].get(name)
            if before is None or after is None or before["text"] != after["text"]:
                differences.append(f"pin {name}: {before and before['text']} in the start, "
                                   f"{after and after['text']} in the ECO")
        for name in selection["instances"]:
            differences.extend(compare_instance(name, start, eco, masters, units))
        segments = 0
        for name in selection["nets"]:
            differences.extend(compare_net(name, start, eco, units))
            segments += sum(elements_of(start, name).values())
        rule_differences, rule_count, via_count = compare_rules(start, eco, selection)
        differences.extend(rule_differences)
        compared = time.time()
        nearby = neighbourhood(start, eco, selection, masters, arguments.distance)
        finished = time.time()
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"FAIL transmit branch compare: {error}")

    faults = list(selection["faults"])
    if len(selection["instances"]) < arguments.min_instances:
        faults.append(f"{len(selection['instances'])} instances selected, fewer than {arguments.min_instances}")
    if len(selection["nets"]) < arguments.min_nets:
        faults.append(f"{len(selection['nets'])} nets selected, fewer than {arguments.min_nets}")

    lines.append(f"start  {arguments.start}")
    lines.append(f"ECO    {arguments.eco}")
    lines.append("selection: the 20 transmit output pins (tx[ab]_cad[0-7], tx[ab]_ctl, tx[ab]_clk) and the clock "
                 "ports tx_clk and tx_clk90; every cell and net from each transmit pin back through its drivers to "
                 "the clock port and the data registers (registers without their inputs); and every cell and net "
                 "named as the clock tree and the RTL name the transmit structures (output cells, data registers, "
                 "run drivers, run nets, select and complement chains, forwarded clock ties and dummy gates)")
    lines.append("compared: each pin's statement; each instance's master, placement status, location, orientation "
                 "and properties, and the net on each of its pins (outputs alone for registers); each net's "
                 "connections, attributes and wiring (segments, vias and patches with their layer, width and points) "
                 "and the definitions of the rules and vias that they use")
    lines.append(f"selected by name only: {len(selection['by_name_only'])} instances "
                 f"({', '.join(plain(name) for name in selection['by_name_only'][:6])}"
                 f"{' ...' if len(selection['by_name_only']) > 6 else ''}), "
                 f"{len(selection['nets_by_name_only'])} nets; by connectivity only: "
                 f"{len(selection['by_trace_only'])} instances, {len(selection['nets_by_trace_only'])} nets "
                 f"({', '.join(plain(name) for name in selection['nets_by_trace_only'][:4])}"
                 f"{' ...' if len(selection['nets_by_trace_only']) > 4 else ''})")
    reading = start["seconds"] + (eco["seconds"] if eco is not start else 0.0)
    lines.append(f"read and parsed in {reading:.1f} s, selected and compared in {compared - began - reading:.1f} s, "
                 f"neighbourhood searched in {finished - compared:.1f} s")
    lines.append("")
    lines.extend(f"selection fault: {fault}" for fault in faults)
    lines.extend(differences)
    lines.append("")
    lines.append(f"new, rerouted, changed or removed cells and nets of the ECO layout within {arguments.distance:g} um "
                 f"of the transmit wiring and cells, by centre lines, via centres and cell outlines (information for "
                 f"the window check): {len(nearby)}")
    lines.extend(nearby)
    lines.append("")
    summary = (f"{len(selection['pins'])} pins, {len(selection['instances'])} instances and {len(selection['nets'])} "
               f"nets ({segments} wiring elements, {rule_count} rules, {via_count} via types) compared, "
               f"{len(differences)} differences, {len(faults)} selection faults, {len(nearby)} nearby changes")
    verdict = "FAIL" if differences or faults else "PASS"
    lines.append(f"{verdict} transmit branch compare: {summary}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[:7]))
    for line in (faults and [f"selection fault: {fault}" for fault in faults]) + differences[:40]:
        print(line)
    if len(differences) > 40:
        print(f"... {len(differences) - 40} more differences in {arguments.out}")
    print(f"{len(nearby)} nearby changes, listed in {arguments.out}")
    print(lines[-1])
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
