import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="sign-off's sta.tsv of one mode and corner")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL clock gate enables: {message}")
    sys.exit(1)


try:
    netlist = open(arguments.netlist).read()
except OSError as error:
    fail(f"{arguments.netlist} cannot be read: {error.strerror}")
gates = set()
for cell, name in re.findall(r"^\s*(sky130_fd_sc_hd__s?dlclkp_\d+)\s+(\S+)\s*\(", netlist, re.M):
    gates.add(name.lstrip("\\").replace("\\", ""))
if not gates:
    fail(f"{arguments.netlist} has no clock gate")

worst = {}
try:
    lines = open(arguments.table).read().splitlines()
except OSError as error:
    fail(f"{arguments.table} cannot be read: {error.strerror}")
for number, line in enumerate(lines, 1):
    fields = line.split("\t")
    if fields[:3] != ["slack", "max", "setup"] or not fields[5].endswith("/GATE"):
        continue
    if len(fields) < 7:
        fail(f"{arguments.table}:{number}: cannot parse '{line}'")
    try:
        slack = float(fields[4])
    except ValueError:
        fail(f"{arguments.table}:{number}: '{fields[4]}' is not a number")
    gate = fields[5][: -len("/GATE")]
    if gate not in worst or slack < worst[gate][0]:
        worst[gate] = (slack, fields[6])

missing = sorted(gates - set(worst))
if missing:
    fail(f"{len(missing)} clock gates have no setup check of their enable, such as {missing[0]}")

families = {}
for gate, (slack, start) in worst.items():
    families.setdefault(re.sub(r"\[\d+\]", "[]", gate), []).append((slack, gate, start))

with open(arguments.out, "w") as out:
    out.write(f"{'gates':>5} {'worst':>7}  family, worst gate and its enable's start\n")
    for family, members in sorted(families.items(), key=lambda item: min(item[1])):
        slack, gate, start = min(members)
        out.write(f"{len(members):5d} {slack:7.3f}  {family}\n{'':14}{gate} from {start}\n")
print(open(arguments.out).read(), end="")
least = min(slack for slack, _ in worst.values())
verdict = "PASS" if least >= 0 else "FAIL"
print(f"{verdict} clock gate enables: {len(worst)} gates, worst setup slack {least:.3f} ns")
sys.exit(0 if least >= 0 else 1)
