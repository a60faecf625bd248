#!/usr/bin/env python3
# ==============================================================================
# move_trunk_segment.py : routed DEF with one trunk wire near a strap
# ==============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s+(?:\+ ROUTED|NEW) met4 \( )(-?\d+)( (-?\d+) \) \( \* (-?\d+) \)\s*;?\s*)$")
STRAP = re.compile(r"(?:ROUTED|NEW) met4 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
RULE_LAYER = re.compile(r"\+ LAYER met4 WIDTH (\d+) SPACING (\d+)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect", required=True)
parser.add_argument("--gap", type=float, default=0.3)
parser.add_argument("--least-length", type=float, default=10.0)
args = parser.parse_args()

with open(args.def_file) as handle:
    lines = handle.readlines()

# ------------------------------------------------------------------------------
# Units, trunk rule and met4 straps
# ------------------------------------------------------------------------------

dbu = None
rules = {}
straps = []
section = None
rule = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = int(words[3])
    elif words[0] in ("NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "NONDEFAULTRULES":
        if words[0] == "-":
            rule = words[1]
        match = RULE_LAYER.search(line)
        if match:
            rules[rule] = (int(match.group(1)) // 2, int(match.group(2)))
    elif section == "SPECIALNETS":
        match = STRAP.search(line)
        if match and int(match.group(1)) > 0 and match.group(4) in ("*", match.group(2)):
            half = int(match.group(1)) // 2
            x, y0, y1 = int(match.group(2)), int(match.group(3)), int(match.group(5))
            straps.append((x, half, min(y0, y1), max(y0, y1)))

if dbu is None or not rules or not straps:
    sys.exit("move_trunk_segment: no units, no met4 trunk rule or no met4 straps in " + args.def_file)

# ------------------------------------------------------------------------------
# Trunk segment to move
# ------------------------------------------------------------------------------

# The first vertical met4 trunk segment whose gap to a strap lies between the
# rule spacing and the rule spacing plus the gap asked for. It moves by less
# than the rule spacing, so on a DEF that keeps the rule it overlaps no shape.
target = round(args.gap * dbu)
least_length = round(args.least_length * dbu)
choice = None
net = None
net_rule = None
section = None
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] == "NETS":
        section = "NETS"
        continue
    if section != "NETS":
        continue
    if words and words[0] == "END":
        break
    if words and words[0] == "-":
        net = words[1]
        net_rule = None
    if "NONDEFAULTRULE" in words:
        net_rule = words[words.index("NONDEFAULTRULE") + 1]
    if net_rule not in rules:
        continue
    match = SEGMENT.match(line)
    if not match:
        continue
    half, spacing = rules[net_rule]
    x, y0, y1 = int(match.group(2)), int(match.group(4)), int(match.group(5))
    y0, y1 = min(y0, y1), max(y0, y1)
    if y1 - y0 < least_length:
        continue
    for strap_x, strap_half, strap_y0, strap_y1 in straps:
        if strap_y0 > y0 - half or strap_y1 < y1 + half:
            continue
        gap = abs(x - strap_x) - half - strap_half
        if spacing <= gap < spacing + target:
            shift = gap - target
            moved = x - shift if x > strap_x else x + shift
            choice = (number, net, moved, y0, y1, half, strap_x)
            break
    if choice:
        break

if not choice:
    sys.exit("move_trunk_segment: no met4 trunk segment lies within reach of a strap")

number, net, moved, y0, y1, half, strap_x = choice
match = SEGMENT.match(lines[number])
lines[number] = match.group(1) + str(moved) + match.group(3)

with open(args.out, "w") as handle:
    handle.writelines(lines)


def um(value):
    return value / dbu


where = "(%.2f %.2f)-(%.2f %.2f)" % (um(moved - half), um(y0 - half), um(moved + half), um(y1 + half))
with open(args.expect, "w") as handle:
    handle.write("close  %s %s on met4\n" % (net, where))
print("moved %s %s on met4 to %.3f um from the strap at x = %.2f um"
      % (net, where, args.gap, um(strap_x)))
