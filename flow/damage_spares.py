#!/usr/bin/env python3
"""Writes a copy of the revision 2 layout's DEF, or of its chain list, with one fault of the spare groups, as a
bad input for check_spares.py. Prints the names that the check's message will hold.

  met1     a met1 wire of another net moved across group 00's middle row
  input    spare_00_nand2_0 A moved from its tie net onto a live net
  output   spare_01_inv_0 Y joined to a live net
  link     group 02 shifted into link_a_region
  gated    spare_03_reg CLK moved onto a leaf behind a clock gate
  chain    spare_04_reg added to the first chain of the chain list
  unread   a spare cell's component line cut, so that it cannot be read
"""

import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")
SYNTHESIS_NET = re.compile(r"^_[0-9]+_$")
STATUS = re.compile(r"\+ (PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)")


def sections(lines):
    found = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", line)
        if match:
            current = match.group(1)
            found[current] = [index + 1, None]
        elif current and line.startswith(f"END {current}"):
            found[current][1] = index
            current = None
    return found


def nets(lines, span):
    """Each net's name, the index of its first line and its connections."""
    found = []
    index = span[0]
    while index < span[1]:
        match = NET_START.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        text = []
        while index < span[1]:
            text.append(lines[index])
            index += 1
            if lines[index - 1].rstrip().endswith(";"):
                break
        joined = " ".join(text)
        head = joined.split("+")[0]
        found.append((match.group(1), first, index, re.findall(r"\( (\S+) (\S+) \)", head)))
    return found


def location(lines, span, name):
    for index in range(*span):
        if lines[index].startswith(f"    - {name} "):
            match = STATUS.search(lines[index])
            if match:
                return index, int(match.group(2)), int(match.group(3))
    sys.exit(f"damage_spares: no placed component {name}")


def live_net(found, taken=()):
    for name, first, end, connections in found:
        if SYNTHESIS_NET.match(name) and len(connections) >= 2 and name not in taken and \
                not any(instance.startswith("spare_") for instance, _ in connections):
            return name, first
    sys.exit("damage_spares: no live net found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("met1", "input", "output", "link", "gated", "chain", "unread"))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    lines = open(arguments.source).read().split("\n")

    if arguments.fault == "chain":
        for index, line in enumerate(lines):
            if line.startswith("chain "):
                lines.insert(index + 1, "  spare_04_reg")
                break
        else:
            sys.exit(f"damage_spares: no chain in {arguments.source}")
        open(arguments.target, "w").write("\n".join(lines))
        print("spare_04_reg")
        return

    parts = sections(lines)
    components = parts["COMPONENTS"]
    found = nets(lines, parts["NETS"])

    if arguments.fault == "met1":
        _, x, y = location(lines, components, "spare_00_reg")
        middle = y + 2720 + 1360
        for name, first, end, connections in found:
            if name.startswith("spare_") or not SYNTHESIS_NET.match(name):
                continue
            for index in range(first, end):
                match = re.search(r"NEW met1 \( (\d+) (\d+) \) \( (\d+) \* \)$", lines[index])
                if match:
                    lines[index] = lines[index][:match.start()] + f"NEW met1 ( {x - 2000} {middle} ) ( {x + 25000} * )"
                    open(arguments.target, "w").write("\n".join(lines))
                    print(name)
                    return
        sys.exit("damage_spares: no plain met1 wire found")

    if arguments.fault == "input":
        name, first = live_net(found)
        for tie in ("spare_00_low_0", "spare_00_low_1"):
            for net, start, end, _ in found:
                if net != tie:
                    continue
                for index in range(start, end):
                    lines[index] = lines[index].replace(" ( spare_00_nand2_0 A )", "")
        lines[first] = lines[first].replace(f"- {name} ", f"- {name} ( spare_00_nand2_0 A ) ", 1)
        print(name)
    elif arguments.fault == "output":
        name, first = live_net(found)
        lines[first] = lines[first].replace(f"- {name} ", f"- {name} ( spare_01_inv_0 Y ) ", 1)
        print(name)
    elif arguments.fault == "link":
        # the group's west edge moves to x = 150 um and its bottom row to y = 60 um, on the same rows' pattern
        _, x, y = location(lines, components, "spare_02_reg")
        shift_x = (150000 - x) // 460 * 460
        shift_y = (60000 - y) // 5440 * 5440
        moved = 0
        for index in range(*components):
            if re.match(r"^    - spare_02_", lines[index]):
                match = STATUS.search(lines[index])
                lines[index] = lines[index][:match.start(2)] + f"{int(match.group(2)) + shift_x} " \
                    f"{int(match.group(3)) + shift_y}" + lines[index][match.end(3):]
                moved += 1
        if moved != 14:
            sys.exit(f"damage_spares: {moved} cells of group 02 moved, not 14")
        print("spare_02_reg")
    elif arguments.fault == "gated":
        # a clock gate's output, then a buffer on it, whose output is a leaf behind the gate
        gated = [(name, connections) for name, _, _, connections in found
                 if any(pin == "GCLK" for _, pin in connections)]
        leaf = None
        for name, connections in gated:
            buffers = {instance for instance, pin in connections if pin == "A"}
            for net, first, _, pins in found:
                if any(instance in buffers and pin == "X" for instance, pin in pins):
                    leaf = (net, first)
                    break
            if leaf:
                break
        if leaf is None:
            sys.exit("damage_spares: no buffered leaf behind a clock gate")
        for net, start, end, pins in found:
            if ("spare_03_reg", "CLK") in pins:
                for index in range(start, end):
                    lines[index] = lines[index].replace(" ( spare_03_reg CLK )", "")
        lines[leaf[1]] = lines[leaf[1]].replace(f"- {leaf[0]} ", f"- {leaf[0]} ( spare_03_reg CLK ) ", 1)
        print(leaf[0])
    elif arguments.fault == "unread":
        index, _, _ = location(lines, components, "spare_05_mux2")
        lines[index] = re.sub(r"\( (\d+) (\d+) \) ", r"( \1 \2 ", lines[index], count=1)
        print("spare_05_mux2")
    open(arguments.target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
