#!/usr/bin/env python3
# ==============================================================================
# check_views_gds.py : hand-off GDS against the routed DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report  # noqa: E402

# Positions and sizes agree to one database unit of the layout (1 nm).
TOLERANCE_UM = 0.001

# GDS layers of the kit: (layer, datatype)
BOUNDARY = (235, 4)
DEVICE_LAYERS = {"diff": (65, 20), "poly": (66, 20), "li1": (67, 20)}
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
DRAWING_DATATYPE = 20


def near(a, b):
    return abs(a - b) <= TOLERANCE_UM + 1e-9


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

def read_def(path):
    die, units, masters, pins = None, None, Counter(), set()
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    pins.add(match.group(1).replace("\\", ""))
    if die is None or units is None or not masters or not pins:
        raise ValueError(f"{path}: no DIEAREA, UNITS, COMPONENTS or PINS")
    return [value / units for value in die], masters, pins


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    report = Report()
    for path in [args.gds, args.def_file, *args.sram_lef]:
        if not Path(path).is_file():
            report.item(False, "inputs", f"cannot read {path}")
            report.finish()
    try:
        die, masters, def_pins = read_def(args.def_file)
        sram_sizes = lef_sizes(args.sram_lef)
    except ValueError as error:
        report.item(False, "inputs", str(error))
        report.finish()

    layout = db.Layout()
    layout.read(args.gds)
    figures = [("figure", "name", "gds", "reference")]

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    report.item(tops == [args.top], "gds/top", f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        report.finish()
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    figures.append(("bbox", "um", " ".join(f"{v:g}" for v in outline), " ".join(f"{v:g}" for v in die)))
    report.item(all(near(a, b) for a, b in zip(outline, die)), "gds/bbox",
                f"{box.width():g} x {box.height():g} um at ({box.left:g}, {box.bottom:g}), "
                f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    boundary = layout.find_layer(*BOUNDARY)
    boxes = [] if boundary is None else [shape.dbbox() for shape in top.shapes(boundary).each()]
    report.item(len(boxes) == 1 and all(near(a, b) for a, b in zip(
        [boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top], die)),
        "gds/boundary", f"{len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}")

    # Instances of the top by master
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    # SRAMs: each held as its full layout, of the LEF's size, as often as placed
    device_layers = {name: layout.find_layer(*number) for name, number in DEVICE_LAYERS.items()}
    for name, (width, height) in sorted(sram_sizes.items()):
        cell = layout.cell(name)
        if cell is None:
            report.item(False, f"gds/sram/{name}", "no such cell")
            continue
        cell_box = cell.dbbox()
        devices = {}
        for layer, index in device_layers.items():
            devices[layer] = 0 if index is None else sum(1 for _ in cell.begin_shapes_rec(index))
        wanted = masters.get(name, 0)
        figures.append(("sram", name, f"{placed[name]} placed, {cell_box.width():g} x {cell_box.height():g}",
                        f"{wanted} placed, {width:g} x {height:g}"))
        report.item(placed[name] == wanted and wanted > 0 and near(cell_box.width(), width)
                    and near(cell_box.height(), height) and min(devices.values()) > 1000,
                    f"gds/sram/{name}",
                    f"{placed[name]} placed (DEF {wanted}), {cell_box.width():g} x {cell_box.height():g} um "
                    f"(LEF {width:g} x {height:g}), shapes " + ", ".join(f"{k} {v}" for k, v in devices.items()))

    # Standard cells: each master of the DEF placed as often, with its layout
    cells = {name: count for name, count in masters.items() if name.startswith("sky130_fd_sc_hd__")}
    missing, hollow, miscounted = [], [], []
    for name, count in sorted(cells.items()):
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
            continue
        layers = [index for index in device_layers.values() if index is not None]
        if not any(not cell.shapes(index).is_empty() for index in layers):
            hollow.append(name)
        if placed[name] != count:
            miscounted.append(f"{name} {placed[name]}/{count}")
    total = sum(cells.values())
    figures.append(("cells", "standard cells", f"{sum(placed[n] for n in cells)}", f"{total}"))
    report.item(not missing and not hollow and not miscounted, "gds/cells",
                f"{len(cells)} masters, {total} instances; missing {missing[:3]}, without devices {hollow[:3]}, "
                f"miscounted {miscounted[:3]}")

    # Pins: one label each, named as the DEF's, over drawn metal
    labels, uncovered = set(), 0
    pin_shapes = 0
    for layer, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        drawing = layout.find_layer(number, DRAWING_DATATYPE)
        if pins is None:
            continue
        region = db.Region(top.shapes(pins))
        pin_shapes += region.count()
        for datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            texts = layout.find_layer(number, datatype)
            if texts is not None:
                for shape in top.shapes(texts).each(db.Shapes.STexts):
                    labels.add(shape.text.string)
        if drawing is not None:
            uncovered += (region - db.Region(top.begin_shapes_rec(drawing))).count()
        else:
            uncovered += region.count()
    figures.append(("pins", "labels", f"{len(labels)}", f"{len(def_pins)}"))
    report.item(labels == def_pins, "gds/pins/labels",
                f"{len(labels)} labels for {len(def_pins)} DEF pins, {pin_shapes} pin shapes; "
                f"unlabelled {sorted(def_pins - labels)[:3]}, unknown {sorted(labels - def_pins)[:3]}")
    report.item(uncovered == 0, "gds/pins/drawn", f"{uncovered} pin shapes not over drawn metal")

    with open(args.figures, "w") as out:
        for row in figures:
            out.write("\t".join(row) + "\n")
    report.finish()


if __name__ == "__main__":
    main()
