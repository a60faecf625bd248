#!/usr/bin/env python3
# ==============================================================================
# check_views_spef.py : hand-off SPEF nets and capacitance against sign-off
# ==============================================================================

import argparse
import sys
from pathlib import Path

# The router's extraction reads about 6% more capacitance than sign-off's with
# the same rules. A larger gap would mean other rules or missing wires.
CAPACITANCE_TOLERANCE = 0.08

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def totals(path):
    """Number of nets and their total capacitance in pF."""
    scale, nets, capacitance = None, 0, 0.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                scale = float(number) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
    if scale is None or not nets:
        raise ValueError(f"{path}: no *C_UNIT or *D_NET")
    return nets, capacitance * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    failures = items = 0

    def item(passed, name, text):
        nonlocal failures, items
        items += 1
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {text}")

    try:
        for path in (args.spef, args.reference):
            if not Path(path).is_file():
                raise ValueError(f"cannot read {path}")
        nets, capacitance = totals(args.spef)
        reference_nets, reference_capacitance = totals(args.reference)
    except (ValueError, KeyError, IndexError) as error:
        item(False, f"spef/{args.corner}/inputs", str(error))
    else:
        ratio = capacitance / reference_capacitance
        item(nets == reference_nets, f"spef/{args.corner}/nets", f"{nets} nets, sign-off {reference_nets}")
        item(abs(ratio - 1) <= CAPACITANCE_TOLERANCE, f"spef/{args.corner}/capacitance",
             f"{capacitance:.1f} pF, sign-off {reference_capacitance:.1f} pF, {100 * (ratio - 1):+.1f}% "
             f"(tolerance {100 * CAPACITANCE_TOLERANCE:.0f}%)")
        with open(args.figures, "w") as out:
            out.write("figure\tcorner\tviews\tsignoff\n")
            out.write(f"nets\t{args.corner}\t{nets}\t{reference_nets}\n")
            out.write(f"capacitance_pf\t{args.corner}\t{capacitance:.2f}\t{reference_capacitance:.2f}\n")
    print(f"SUMMARY {failures} of {items} items failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
