#!/usr/bin/env python3
# ==============================================================================
# mutant_design.py : one mutant of the sign-off's mutated design
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SELECT = re.compile(r"module signoff_select\(output \[(\d+):0\] on\);.*?endmodule", re.S)


def fail(message):
    print(f"mutant_design: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, type=Path)
    parser.add_argument("--number", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    source = args.mutants / "mutated.v"
    table = args.mutants / "mutants.csv"
    for path in (source, table):
        if not path.is_file():
            fail(f"{path} is missing")

    text = source.read_text()
    selects = SELECT.findall(text)
    if len(selects) != 1:
        fail(f"{source} holds {len(selects)} select modules, expected 1")
    width = int(selects[0]) + 1

    # Select net of the top, which every mutated operator reads one bit of
    instance = re.search(r"signoff_select\s+\S+\s*\(\s*\.on\(([^)\s]+)\)\s*\)", text)
    if not instance:
        fail(f"{source} instantiates no select module")
    bus = re.escape(instance.group(1))

    # "none" keeps every mutant off and gives the unmutated design
    if args.number == "none":
        value = f"{width}'(0)"
        description = "no mutant"
    else:
        if not args.number.isdigit():
            fail(f"mutant number '{args.number}' is not a number")
        number = int(args.number)
        if number >= width:
            fail(f"mutant {number} is beyond the {width} selects of {source}")
        if not re.search(rf"{bus}\[{number}\]", text):
            fail(f"no operator of {source} reads select {number}")
        with table.open(newline="") as handle:
            rows = {row["number"]: row for row in csv.DictReader(handle)}
        if args.number not in rows:
            fail(f"mutant {number} is not listed in {table}")
        value = f"{width}'(1) << {number}"
        description = rows[args.number]["change"]

    design = SELECT.sub(
        f"module signoff_select(output [{width - 1}:0] on);\n"
        f"  assign on = {value};\nendmodule",
        text,
    )
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(design)
    (args.out.parent / "change.txt").write_text(description + "\n")


if __name__ == "__main__":
    main()
