#!/usr/bin/env python3
# ==============================================================================
# report_sram_slack.py : worst slack of paths at the SRAM pins
# ==============================================================================

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", type=pathlib.Path)
parser.add_argument("--mode", default="func")
args = parser.parse_args()

corners = ["ss_100C_1v60", "ff_n40C_1v95"]
print(f"{'corner':14} {'check':6} {'paths':18} {'slack':>8}  endpoint <- startpoint")
for corner in corners:
    table = args.signoff_dir / "timing" / args.mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"report_sram_slack: no {table}")
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"report_sram_slack: unparsed line in {table}: {line}")
        _, kind, check, _, slack, endpoint, startpoint = fields
        if check not in ("setup", "hold"):
            continue
        for side, pin in (("from SRAM", startpoint), ("into SRAM", endpoint)):
            if ".u_macro/" not in pin:
                continue
            key = (check, side)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), endpoint, startpoint)
    if not worst:
        sys.exit(f"report_sram_slack: no SRAM path in {table}")
    for (check, side), (slack, endpoint, startpoint) in sorted(worst.items()):
        print(f"{corner:14} {check:6} {side:18} {slack:+8.3f}  {endpoint} <- {startpoint}")
