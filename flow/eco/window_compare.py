#!/usr/bin/env python3
"""Holds the ECO layout's transmit window to the start layout's, check by check.

Each report holds one corner's window on the router's extraction, a line per side with the four checks
(setup and hold after each forwarded clock edge). Every check of the ECO layout must lie within the tolerance
of the same check of the start layout, and below it by no more than that.
"""

import argparse
import re
import sys


def checks(path):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", nargs="+", required=True, help="start layout's reports, one per corner")
    parser.add_argument("--eco", nargs="+", required=True, help="ECO layout's reports, in the same order")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not len(arguments.start) == len(arguments.eco) == len(arguments.corners):
        sys.exit("window: one start and one ECO report for each corner")

    lines, failures = [], 0
    names = ["setup after rise", "hold after rise", "setup after fall", "hold after fall"]
    lines.append(f"transmit window checks, start and ECO layout, tolerance {arguments.tolerance:.3f} ns")
    for corner, start_path, eco_path in zip(arguments.corners, arguments.start, arguments.eco):
        start, eco = checks(start_path), checks(eco_path)
        for side in "ab":
            for name, before, after in zip(names, start[side], eco[side]):
                change = after - before
                verdict = "FAIL" if abs(change) > arguments.tolerance + 1e-9 else "pass"
                failures += verdict == "FAIL"
                lines.append(f"{corner} side {side} {name:17s} start {before:7.3f} eco {after:7.3f} "
                             f"change {change:+.3f} {verdict}")
    lines.append(f"{'FAIL' if failures else 'PASS'} window: {failures} of {len(lines) - 1} checks moved more than "
                 f"{arguments.tolerance:.3f} ns")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
