# ==============================================================================
# def_layout.py : cell boxes and pin places from a DEF
# ==============================================================================

import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def statements(path):
    """Each line of a LEF or DEF that is not blank, with its words."""
    with open(path) as text:
        for line in text:
            words = line.split()
            if words:
                yield line, words


def cell_sizes(lef_paths):
    """Width and height in um of every MACRO of the LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        for _, words in statements(path):
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise SystemExit("def_layout: no MACRO sizes in " + " ".join(lef_paths))
    return sizes


def read_def(path, sizes):
    """Placed components as name -> (master, x0, y0, x1, y1) in um, and pin
    centres as name -> (x, y). Every component master must have a size."""
    units = None
    components = {}
    pins = {}
    section = None
    pin = None
    for line, words in statements(path):
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, _, x, y, orient = match.groups()
            if master not in sizes:
                raise SystemExit(f"def_layout: no size for {master} of {name}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            components[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
        elif section == "PINS":
            match = PIN_NAME.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
            place = PIN_PLACE.search(line)
            if place and pin:
                pins[pin] = (int(place.group(2)) / units, int(place.group(3)) / units)
    if units is None or not components:
        raise SystemExit(f"def_layout: {path} has no units or no placed components")
    return components, pins
