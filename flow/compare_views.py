import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="read-back folder of the layout")
parser.add_argument("--reference", required=True, help="folder with the reference release's tables")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL timing view compare: {message}")
    sys.exit(1)


def read_table(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: '{fields[1]}' is not a number")
    if not figures:
        fail(f"{path} holds no figures")
    return figures


rows = []
for corner in arguments.corners.split():
    new = read_table(f"{arguments.new}/liberty_{corner}.tsv")
    reference = read_table(f"{arguments.reference}/liberty_{corner}.tsv")
    if set(new) != set(reference):
        fail(f"{corner}: the tables name different figures: {sorted(set(new) ^ set(reference))}")
    for name in reference:
        rows.append((corner, name, reference[name], new[name], new[name] - reference[name]))

with open(arguments.out, "w") as out:
    out.write(f"{'corner':6} {'figure':42} {'reference':>10} {'new':>10} {'change':>8}\n")
    for corner, name, old, value, change in rows:
        out.write(f"{corner:6} {name:42} {old:10.3f} {value:10.3f} {change:+8.3f}\n")
print(open(arguments.out).read(), end="")
print(f"PASS timing view compare: {len(rows)} figures at {len(arguments.corners.split())} corners read and set beside the reference")
