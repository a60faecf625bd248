#!/usr/bin/env python3
# ==============================================================================
# report_spare_reach.py : distance from centre-column logic to spare groups
# ==============================================================================

import argparse
import re
import sys

import numpy

from def_layout import cell_sizes, read_def

SPARE = re.compile(r"^spare_(\d\d)_")
BANK = re.compile(r"^u_tiles\.g_bank\[(\d)\]\.u_bank\.u_macro$")

# Cells that carry no logic of their own: physical cells, ties, buffers and
# delay cells of repair, and the clock trees' buffers and inverters
NOT_LOGIC = re.compile(r"__(fill|tap|decap|conb|buf|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|diode)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--label", required=True)
args = parser.parse_args()

components, _ = read_def(args.layout, cell_sizes(args.lef))

# ------------------------------------------------------------------------------
# Centre column between the bank columns
# ------------------------------------------------------------------------------

banks = {int(BANK.match(name).group(1)): box for name, box in components.items() if BANK.match(name)}
if sorted(banks) != list(range(8)):
    sys.exit(f"report_spare_reach: {args.label}: found banks {sorted(banks)}, not 0 to 7")
west = max(banks[index][3] for index in range(4))
east = min(banks[index][1] for index in range(4, 8))
if east <= west:
    sys.exit(f"report_spare_reach: {args.label}: bank columns overlap ({west:.2f}, {east:.2f})")

# ------------------------------------------------------------------------------
# Spare groups and logic cells
# ------------------------------------------------------------------------------

groups = {}
centres = []
for name, (master, x0, y0, x1, y1) in components.items():
    spare = SPARE.match(name)
    if spare:
        box = groups.setdefault(spare.group(1), [x0, y0, x1, y1])
        box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
        continue
    if not master.startswith("sky130_fd_sc_hd__") or NOT_LOGIC.search(master):
        continue
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if west <= x <= east:
        centres.append((x, y))

if len(groups) != 24:
    sys.exit(f"report_spare_reach: {args.label}: {len(groups)} spare groups, not 24")
if not centres:
    sys.exit(f"report_spare_reach: {args.label}: no logic cell in the centre column")

# ------------------------------------------------------------------------------
# Manhattan distance to the nearest group box
# ------------------------------------------------------------------------------

points = numpy.array(centres)
boxes = numpy.array([groups[key] for key in sorted(groups)])
dx = numpy.maximum(0, numpy.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]))
dy = numpy.maximum(0, numpy.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]))
nearest = (dx + dy).min(axis=1)

for key in sorted(groups):
    x0, y0, x1, y1 = groups[key]
    print(f"GROUP  {args.label}  {key}  x {x0:.2f} to {x1:.2f}  y {y0:.2f} to {y1:.2f}")
print(f"COLUMN {args.label}  x {west:.2f} to {east:.2f}  logic cells {len(points)}")
print(f"REACH  {args.label}  median {numpy.median(nearest):.1f} um  p99 {numpy.percentile(nearest, 99):.1f} um"
      f"  max {nearest.max():.1f} um")
