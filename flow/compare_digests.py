#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

# the format that sha256sum writes and sha256sum -c reads
LINE = re.compile(r"([0-9a-f]{64}) [ *](\S.*)")


def file_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


parser = argparse.ArgumentParser(description="Compare layouts with their recorded SHA-256 digests.")
parser.add_argument("--digests", required=True, help="recorded digests, as sha256sum writes them")
parser.add_argument("--root", required=True, help="folder that the recorded paths start from")
parser.add_argument("layouts", nargs="+", metavar="NAME=PATH")
arguments = parser.parse_args()

# recorded digests
recorded = {}
try:
    lines = open(arguments.digests).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {arguments.digests} cannot be read: {error.strerror}")
for number, line in enumerate(lines, 1):
    match = LINE.fullmatch(line)
    if not match:
        sys.exit(f"FAIL {arguments.digests} line {number} is not a digest and a path: {line!r}")
    if match.group(2) in recorded:
        sys.exit(f"FAIL {arguments.digests} line {number} repeats {match.group(2)}")
    recorded[match.group(2)] = match.group(1)

# layouts
passed = failed = 0
compared = set()
for item in arguments.layouts:
    name, _, path = item.partition("=")
    if not name or not path:
        sys.exit(f"FAIL layout {item!r} is not NAME=PATH")
    compared.add(path)
    full = os.path.join(arguments.root, path)
    if path not in recorded:
        result, detail = "FAIL", "no recorded digest"
    elif not os.path.isfile(full):
        result, detail = "FAIL", f"missing, recorded {recorded[path]}"
    else:
        digest = file_digest(full)
        if digest == recorded[path]:
            result, detail = "PASS", digest
        else:
            result, detail = "FAIL", f"{digest}, recorded {recorded[path]}"
    passed += result == "PASS"
    failed += result == "FAIL"
    print(f"{result} {name:<10} {path}  {detail}")

# A recorded layout that no one compares is a fault of the make target or of the record.
for path in sorted(set(recorded) - compared):
    failed += 1
    print(f"FAIL {'':<10} {path}  recorded but not compared")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
