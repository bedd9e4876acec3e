#!/usr/bin/env python3
import re
import sys

setup, hold = [], []
for path in sys.argv[1:]:
    corner = re.search(r"_(ss|tt|ff)\.txt$", path)
    if not corner:
        sys.exit(f"new logic: {path} names no corner")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("new logic at "):
        sys.exit(f"new logic: {path} has no header")
    for line in lines[1:]:
        match = re.match(r"^(\S+)\s+(\S+)\s+setup\s+(-?[0-9.]+) hold\s+(-?[0-9.]+)$", line)
        if match:
            slack_setup, slack_hold = float(match.group(3)), float(match.group(4))
            if corner.group(1) == "ss":
                setup.append((slack_setup, match.group(1), path))
            if corner.group(1) == "ff":
                hold.append((slack_hold, match.group(1), path))
        elif "no constrained path" not in line:
            sys.exit(f"new logic: cannot parse {path}: {line}")
if not setup or not hold:
    sys.exit("new logic: no path at ss or at ff")
worst_setup, worst_hold = min(setup), min(hold)
print(f"new logic: worst setup {worst_setup[0]:.3f} ns at ss ({worst_setup[1]}), "
      f"worst hold {worst_hold[0]:.3f} ns at ff ({worst_hold[1]})")
sys.exit(1 if worst_setup[0] < 0 or worst_hold[0] < 0 else 0)
