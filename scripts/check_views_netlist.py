#!/usr/bin/env python3
# ==============================================================================
# check_views_netlist.py : supply connections of the power netlist in Yosys
# ==============================================================================

import argparse
import json
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report  # noqa: E402

# Supply pins of each kind of cell and the net that each must reach
CELL_SUPPLIES = {"VPWR": "VPWR", "VPB": "VPWR", "VGND": "VGND", "VNB": "VGND"}
SRAM_SUPPLIES = {"vccd1": "VPWR", "vssd1": "VGND"}
SRAM_PREFIX = "sky130_sram_"


def read_netlist(path, top, yosys, work):
    """The top module of a netlist as Yosys reads it, without the cell models."""
    out = Path(work) / (Path(path).stem + ".json")
    result = subprocess.run([yosys, "-q", "-p", f"read_verilog {path}; write_json {out}"],
                            capture_output=True, text=True)
    if result.returncode or not out.is_file():
        raise RuntimeError(f"yosys cannot read {path}: {result.stderr.strip()[:300]}")
    modules = json.loads(out.read_text())["modules"]
    if top not in modules:
        raise RuntimeError(f"{path} has no module {top}")
    return modules[top]


def supply_figures(module):
    """Counts of supply pin connections by pin and net, and the misconnected pins."""
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    ports = {name: port["direction"] for name, port in module["ports"].items()}
    counts, wrong, cells, srams = Counter(), [], 0, 0
    for instance, cell in module["cells"].items():
        kind = cell["type"]
        supplies = SRAM_SUPPLIES if kind.startswith(SRAM_PREFIX) else CELL_SUPPLIES
        if kind.startswith(SRAM_PREFIX):
            srams += 1
        else:
            cells += 1
        for pin, net in supplies.items():
            bits = cell["connections"].get(pin)
            reached = names.get(bits[0]) if bits else None
            if reached == net:
                counts[f"{pin}->{net}"] += 1
            else:
                wrong.append(f"{instance}.{pin}->{reached}")
    return counts, wrong, cells, srams, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="power netlist of the hand-off")
    parser.add_argument("--plain", required=True, help="netlist without supplies, for the instance count")
    parser.add_argument("--reference", required=True, help="power netlist that sign-off ran LVS on")
    parser.add_argument("--top", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    report = Report()
    for path in (args.netlist, args.plain, args.reference):
        if not Path(path).is_file():
            report.item(False, "inputs", f"cannot read {path}")
            report.finish()

    with tempfile.TemporaryDirectory() as work:
        try:
            views = read_netlist(args.netlist, args.top, args.yosys, work)
            plain = read_netlist(args.plain, args.top, args.yosys, work)
            signoff = read_netlist(args.reference, args.top, args.yosys, work)
        except RuntimeError as error:
            report.item(False, "inputs", str(error))
            report.finish()

    counts, wrong, cells, srams, ports = supply_figures(views)
    reference, reference_wrong, reference_cells, reference_srams, _ = supply_figures(signoff)
    instances = len(plain["cells"])

    report.item(ports.get("VPWR") == "inout" and ports.get("VGND") == "inout", "netlist/ports",
                f"VPWR {ports.get('VPWR')}, VGND {ports.get('VGND')}")
    report.item(cells + srams == instances, "netlist/instances",
                f"{cells} cells and {srams} SRAMs, {instances} in the netlist without supplies")
    expected = Counter({f"{pin}->{net}": cells for pin, net in CELL_SUPPLIES.items()})
    expected.update({f"{pin}->{net}": srams for pin, net in SRAM_SUPPLIES.items()})
    report.item(counts == expected and not wrong, "netlist/supplies",
                ", ".join(f"{key} {counts[key]}" for key in sorted(expected)) +
                f"; {len(wrong)} supply pins elsewhere {wrong[:3]}")
    report.item(counts == reference and cells == reference_cells and srams == reference_srams,
                "netlist/signoff",
                f"sign-off's LVS netlist: {reference_cells} cells, {reference_srams} SRAMs, "
                f"{sum(reference.values())} supply connections against {sum(counts.values())}, "
                f"{len(reference_wrong)} elsewhere")

    with open(args.figures, "w") as out:
        out.write("figure\tname\tviews\tsignoff\n")
        out.write(f"instances\tcells and SRAMs\t{cells + srams}\t{reference_cells + reference_srams}\n")
        for key in sorted(expected):
            out.write(f"supply\t{key}\t{counts[key]}\t{reference[key]}\n")
    report.finish()


if __name__ == "__main__":
    main()
