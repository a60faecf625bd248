#!/usr/bin/env python3
# ==============================================================================
# def_splice.py : routed nets of one DEF into another
# ==============================================================================

import argparse
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def net_entries(lines, path):
    """Start and end line of each entry of the NETS section, by net name."""
    start = next((n for n, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((n for n, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def_splice: no NETS section in {path}")
    entries = {}
    n = start + 1
    while n < end:
        if not lines[n].startswith("    - "):
            sys.exit(f"def_splice: {path} line {n + 1} starts no net: {lines[n][:60]}")
        first = n
        while not lines[n].rstrip().endswith(";"):
            n += 1
            if n >= end:
                sys.exit(f"def_splice: {path} net at line {first + 1} has no end")
        entries[plain(lines[first].split()[1])] = (first, n)
        n += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description="Nets of a routed DEF spliced into a design DEF")
    parser.add_argument("--design", required=True, help="DEF whose listed nets carry no wires")
    parser.add_argument("--routed", required=True, help="DEF that holds the listed nets routed")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [plain(line.strip()) for line in Path(args.nets).read_text().splitlines() if line.strip()]
    design = Path(args.design).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    _, _, design_entries = net_entries(design, args.design)
    _, _, routed_entries = net_entries(routed, args.routed)

    # Each listed net: unrouted in the design, routed in the other file, with
    # the same pins in both
    replace = {}
    for name in names:
        if name not in design_entries or name not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from one of the files")
        first, last = design_entries[name]
        old = "".join(design[first:last + 1])
        first, last = routed_entries[name]
        new = "".join(routed[first:last + 1])
        if "ROUTED" in old:
            sys.exit(f"def_splice: net {name} is already routed in {args.design}")
        if "ROUTED" not in new:
            sys.exit(f"def_splice: net {name} is not routed in {args.routed}")
        pins_old = old.split("+")[0].split()
        pins_new = new.split("+")[0].split()
        if sorted(pins_old[2:]) != sorted(pins_new[2:]):
            sys.exit(f"def_splice: net {name} has other pins in {args.routed}")
        replace[design_entries[name][0]] = (design_entries[name][1], new)

    out = []
    n = 0
    while n < len(design):
        if n in replace:
            last, text = replace[n]
            out.append(text)
            n = last + 1
        else:
            out.append(design[n])
            n += 1
    Path(args.out).write_text("".join(out))
    print(f"def_splice: {len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
