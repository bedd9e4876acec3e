#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

CONTENTS = [
    ("frombork_htt.gds", "layout, merged with the standard cells and the SRAMs"),
    ("frombork_htt.lef", "abstract: pins, supply straps on met5, obstructions on li1 to met4"),
    ("frombork_htt.v", "netlist of the final layout, without supply pins"),
    ("frombork_htt.pg.v", "netlist of the final layout, with supply pins"),
    ("frombork_htt_ss_100C_1v60.lib", "timing view at ss, functional mode"),
    ("frombork_htt_tt_025C_1v80.lib", "timing view at tt, functional mode"),
    ("frombork_htt_ff_n40C_1v95.lib", "timing view at ff, functional mode"),
    ("frombork_htt_ss_100C_1v60.spef", "parasitics at ss (max rules)"),
    ("frombork_htt_tt_025C_1v80.spef", "parasitics at tt (nominal rules)"),
    ("frombork_htt_ff_n40C_1v95.spef", "parasitics at ff (min rules)"),
    ("frombork_htt_func.sdc", "constraints of the functional mode, as timed on the final layout"),
    ("frombork_htt_shift.sdc", "constraints of the shift mode, as timed on the final layout"),
    ("frombork_htt_lanes.txt", "per-lane skew report at ss and ff"),
    ("frombork_htt_scan_chains.txt", "scan chains: ports, domain, length and the flops in shift order"),
]
# in the sets of layouts with spare cells
OPTIONAL = [
    ("frombork_htt_spares.txt", "spare cells: group, cell, type, place, tie nets, clock leaf and, for a cell in use, its function"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--database", required=True)
arguments = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# The set depends on these paths alone, so it is named after the last commit that changed one of them.
inputs = ["rtl", "constraints", "flow", "tools", "design.json", "Makefile"]
commit = git("log", "-1", "--format=%h", "--", *inputs)
changed = git("status", "--porcelain", "--", *inputs)
lines = [
    "Hand-off set of frombork_htt",
    "",
    f"built from commit {commit}" + (" with uncommitted changes to the flow's inputs" if changed else ""),
    f"layout database {arguments.database}",
    "",
    f"{'file':34} {'bytes':>12}  {'sha256':16}  contents",
]
missing = []
present = [item for item in OPTIONAL if os.path.isfile(os.path.join(arguments.dir, item[0]))]
for name, text in CONTENTS + present:
    path = os.path.join(arguments.dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        missing.append(name)
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{name:34} {os.path.getsize(path):12d}  {digest.hexdigest()[:16]}  {text}")

lanes = os.path.join(arguments.dir, "frombork_htt_lanes.txt")
if os.path.isfile(lanes):
    lines += ["", "lane report:"]
    lines += ["  " + line for line in open(lanes).read().splitlines() if " over budget" in line]

with open(os.path.join(arguments.dir, "frombork_htt_manifest.txt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"handoff: {', '.join(missing)} missing or empty")
