#!/usr/bin/env python3
"""Takes the wiring of the ECO's routed nets into the edited layout.

The routing session held every other net as special wiring. The spliced DEF is that session's DEF, with the
cells it placed, in which the supply nets, the blockages and the wiring of every held net come back from the
edited layout, unchanged.
"""

import argparse
import re
import sys


def sections(path):
    head, parts, order = [], {}, []
    current = None
    for line in open(path):
        match = re.match(r"^([A-Z]+) (\d+) ;$", line)
        if current is None and match and match.group(1) in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            current = match.group(1)
            parts[current] = []
            order.append(current)
            continue
        if current is not None and line.strip() == f"END {current}":
            current = None
            continue
        if current is None:
            head.append(line)
            order.append(line)
        else:
            parts[current].append(line)
    return order, parts


def entries(lines, section):
    items, current = {}, None
    for line in lines:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            if current in items:
                sys.exit(f"splice: {section} holds {current} twice")
            items[current] = []
        if current is None:
            sys.exit(f"splice: a line of {section} outside any entry: {line.strip()}")
        items[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice: the last entry of {section} has no end")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    edited_order, edited = sections(arguments.edited)
    routed_order, routed = sections(arguments.routed)
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if section not in edited or section not in routed:
            sys.exit(f"splice: {section} missing")

    edited_special = entries(edited["SPECIALNETS"], "SPECIALNETS")
    edited_nets = entries(edited["NETS"], "NETS")
    routed_special = entries(routed["SPECIALNETS"], "SPECIALNETS")
    routed_nets = entries(routed["NETS"], "NETS")

    # supplies as the routing session left them, with its new cells on them
    special = {name: routed_special[name] for name in edited_special}
    missing = [name for name in edited_special if name not in routed_special]
    if missing:
        sys.exit(f"splice: supply nets missing after routing: {missing[:5]}")

    # Every net that the routing session routed comes from it, every other one from the edited layout.
    nets, held = {}, 0
    for name, lines in edited_nets.items():
        if name in changed:
            if name not in routed_nets:
                sys.exit(f"splice: changed net {name} is missing after routing")
            nets[name] = routed_nets[name]
        else:
            nets[name] = lines
            held += name in routed_special
    extra = [name for name in routed_nets if name not in edited_nets]
    if extra:
        sys.exit(f"splice: nets that only the routing session has: {extra[:5]}")
    stray = [name for name in routed_special if name not in edited_special and name not in edited_nets]
    if stray:
        sys.exit(f"splice: special nets that the edited layout does not have: {stray[:5]}")
    routed_changed = [name for name in changed if any("ROUTED" in line for line in nets[name])]

    chosen = {
        "COMPONENTS": routed["COMPONENTS"],
        "PINS": edited["PINS"],
        "BLOCKAGES": edited["BLOCKAGES"],
        "SPECIALNETS": [line for lines in special.values() for line in lines],
        "NETS": [line for lines in nets.values() for line in lines],
    }
    counts = {
        "COMPONENTS": len(entries(routed["COMPONENTS"], "COMPONENTS")),
        "PINS": len(entries(edited["PINS"], "PINS")),
        "BLOCKAGES": sum(1 for line in edited["BLOCKAGES"] if re.match(r"^\s*- ", line)),
        "SPECIALNETS": len(special),
        "NETS": len(nets),
    }
    with open(arguments.out, "w") as out:
        for item in routed_order:
            if item in chosen:
                out.write(f"{item} {counts[item]} ;\n")
                out.writelines(chosen[item])
                out.write(f"END {item}\n")
            else:
                out.write(item)
    print(f"splice: {len(routed_changed)} of {len(changed)} changed nets routed, {held} held nets with their edited "
          f"wiring, {len(nets)} nets, {counts['COMPONENTS']} cells")
    if len(routed_changed) != len(changed):
        sys.exit("splice: changed nets without wiring: "
                 + ", ".join(sorted(name for name in changed if name not in routed_changed)[:10]))


if __name__ == "__main__":
    main()
