#!/usr/bin/env python3
"""Holds the ECO layout's transmit window to the start layout's, check by check.

For each corner the window stage leaves a report, with each side's four checks (setup and hold after each
forwarded clock edge) to the picosecond, and a Tcl file with the arrivals that give them at full precision.
A check's change is taken from the arrivals, with the terms that the checks subtract: setup after the rising
edge is the clock's early rise less the lanes' late rise, hold after it the lanes' early rise less the
clock's late fall, and the same after the falling edge. Every change must lie within the tolerance.
"""

import argparse
import re
import sys

NAMES = ["setup after rise", "hold after rise", "setup after fall", "hold after fall"]


def report_checks(path):
    found = {}
    for line in open(path):
        match = re.match(r"^side ([ab]): lanes .* checks (\S+) (\S+) (\S+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = [float(value) for value in match.groups()[1:]]
        elif line.startswith("side"):
            sys.exit(f"window: cannot read '{line.strip()}' in {path}")
    if sorted(found) != ["a", "b"]:
        sys.exit(f"window: {path} does not hold both sides")
    return found


def arrivals(path):
    found = {}
    for line in open(path):
        numbers = r"\{\{(\S+) (\S+) (\S+) (\S+)\} \{(\S+) (\S+) (\S+) (\S+)\}\}"
        match = re.match(r"^dict set tx_windows (\w+) ([ab]) " + numbers + r"$", line.strip())
        if not match:
            sys.exit(f"window: cannot read '{line.strip()}' in {path}")
        values = [float(value) for value in match.groups()[2:]]
        found[match.group(2)] = (values[:4], values[4:])
    if sorted(found) != ["a", "b"]:
        sys.exit(f"window: {path} does not hold both sides")
    return found


def terms(data, clock):
    early_data_rise, late_data_rise, early_data_fall, late_data_fall = data
    early_rise, late_rise, early_fall, late_fall = clock
    return [early_rise - late_data_rise, early_data_rise - late_fall,
            early_fall - late_data_fall, early_data_fall - late_rise]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start layout's name in the build folder")
    parser.add_argument("--eco", required=True, help="ECO layout's name in the build folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines, failures, count = [], 0, 0
    lines.append(f"transmit window checks of {arguments.start} and {arguments.eco}, tolerance {arguments.tolerance:.3f} ns")
    for corner in arguments.corners:
        shown = {name: report_checks(f"{arguments.build}/reports/{name}_window_{corner}.txt")
                 for name in (arguments.start, arguments.eco)}
        exact = {name: arrivals(f"{arguments.build}/{name}_window_{corner}.tcl")
                 for name in (arguments.start, arguments.eco)}
        for side in "ab":
            before = terms(*exact[arguments.start][side])
            after = terms(*exact[arguments.eco][side])
            for index, name in enumerate(NAMES):
                change = after[index] - before[index]
                verdict = "FAIL" if abs(change) > arguments.tolerance else "pass"
                failures += verdict == "FAIL"
                count += 1
                lines.append(f"{corner} side {side} {name:17s} start {shown[arguments.start][side][index]:7.3f} "
                             f"eco {shown[arguments.eco][side][index]:7.3f} change {change:+.6f} {verdict}")
    lines.append(f"{'FAIL' if failures else 'PASS'} window: {failures} of {count} checks moved more than "
                 f"{arguments.tolerance:.3f} ns")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
