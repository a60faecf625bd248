#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ==============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Metal layers by GDS number; pins are drawn on datatype 16 and wires on 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# Fill shapes of the DEF go to the kit's fill layers, not to drawn metal
FILL_LAYERS = {
    "li1.FILL": (56, 28),
    "met1.FILL": (36, 28),
    "met2.FILL": (41, 28),
    "met3.FILL": (34, 28),
    "met4.FILL": (51, 28),
    "met5.FILL": (59, 28),
}


def fail(message):
    sys.exit(f"gds_merge: {message}")


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

# The platform's .lyt names its LEF files relative to the DEF, so a copy with
# absolute paths is written beside the output. A DEF streamed without them
# loses its vias with only a warning.
def write_technology(source, target, lefs):
    tree = ElementTree.parse(source)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None:
        fail(f"{source} has no LEF/DEF reader options")
    for element in lefdef.findall("lef-files"):
        lefdef.remove(element)
    for lef in lefs:
        element = ElementTree.SubElement(lefdef, "lef-files")
        element.text = str(Path(lef).resolve())
    lefdef.find("read-lef-with-def").text = "false"
    layer_map = lefdef.find("layer-map")
    entries = ";".join(f"'{name} : {layer}/{datatype}'" for name, (layer, datatype) in FILL_LAYERS.items())
    layer_map.text = layer_map.text.rstrip(")") + ";" + entries + ")"
    tree.getroot().find("base-path").text = str(Path(target).resolve().parent)
    tree.write(target)


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def merge(def_path, technology_path, gds_paths, top_name):
    technology = db.Technology()
    technology.load(str(technology_path))
    layout = db.Layout()
    layout.read(str(def_path), technology.load_layout_options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{def_path} has no cell {top_name}")

    # Each abstract cell that the DEF placed is emptied and takes the drawn
    # layout of the cell of that name, the first file that has it winning.
    # Every file is read into a layout of its own, because the two SRAMs share
    # subcell names with different contents. Subcells that are placed cells
    # too map onto those, and others are added as they are.
    wanted = {}
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not name.startswith("VIA"):
            wanted[name] = index
    for path in gds_paths:
        source = db.Layout()
        source.read(str(path))
        pairs = [(wanted.pop(cell.name), cell.cell_index()) for cell in source.each_cell() if cell.name in wanted]
        if not pairs:
            continue
        for target, _ in pairs:
            layout.cell(target).clear()
        mapping = db.CellMapping()
        mapping.for_multi_cells_full(layout, [target for target, _ in pairs], source, [cell for _, cell in pairs])
        layout.copy_tree_shapes(source, mapping)
    if wanted:
        fail(f"no layout for {len(wanted)} cells: {' '.join(sorted(wanted)[:20])}")

    # Pin shapes of the block are copied to the drawing datatype, or wires of
    # the level above can stop short of them.
    for number in METALS.values():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))
    return layout, top


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every placed cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    for path in [args.def_path, args.lyt, *args.lef, *args.gds]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    technology_path = out.with_suffix(".lyt")
    write_technology(args.lyt, technology_path, args.lef)
    layout, top = merge(args.def_path, technology_path, args.gds, args.top)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(str(out), options)
    print(f"gds_merge: {out} with {len(list(top.each_child_cell()))} cells under {args.top}")


if __name__ == "__main__":
    main()
