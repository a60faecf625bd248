#!/usr/bin/env python3
# ==============================================================================
# eco_design_json.py : design description of a patched copy
# ==============================================================================
import argparse
import json
import sys
from pathlib import Path


def moved(copy, paths):
    out = []
    for path in paths:
        target = Path(copy) / path
        if not target.exists():
            sys.exit(f"eco_design_json: {target} does not exist")
        out.append(str(target))
    return out


def main():
    parser = argparse.ArgumentParser(
        description="Design description of a patched copy, with every path moved into the copy")
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default="tests/cases/model_cells.hex")
    args = parser.parse_args()

    design = json.loads((Path(args.copy) / "design.json").read_text())
    bench = design["bench"]

    # Sources, bench and model
    design["files"] = moved(args.copy, design["files"])
    design["inc"] = moved(args.copy, design["inc"])
    bench["files"] = moved(args.copy, bench["files"])
    bench["inc"] = moved(args.copy, bench["inc"])
    bench["data"] = moved(args.copy, bench["data"])
    design["model"] = moved(args.copy, [design["model"]])[0]

    # The bench reads the copy's case file, named by a plusarg.
    cases = moved(args.copy, [args.cases])[0]
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
