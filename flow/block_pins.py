import re

# pins of a macro in a LEF abstract: {name: {direction, use, layer, rects}}
def lef_pins(path):
    pins, size, current, layer = {}, None, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": "", "use": "", "layer": None, "rects": []})
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
            current["layer"] = layer
        elif current is not None and words[0] == "RECT":
            current["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and current is not None and len(words) == 2 and words[1] in pins:
            current = None
        elif words[0] == "OBS":
            current = None
    return size, pins


# signal pins of a DEF: {name: (direction, layer, x, y)} with the pin's centre in microns
def def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        layer, x0, y0, x1, y1 = re.search(
            r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        x, y = map(int, re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry).groups())
        centre_x = (x + (int(x0) + int(x1)) / 2) / units
        centre_y = (y + (int(y0) + int(y1)) / 2) / units
        pins[name] = (direction, layer, centre_x, centre_y)
    return pins


def centre(rect):
    _, x0, y0, x1, y1 = rect
    return (x0 + x1) / 2, (y0 + y1) / 2


def edge(x, y, size):
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distances, key=distances.get)
