#!/usr/bin/env python3
# ==============================================================================
# report_scan_chains.py : scan chain lengths and ends in a netlist
# ==============================================================================

import argparse
import re
import sys

from def_layout import cell_sizes, read_def

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)")
SCAN_FLOP = re.compile(r"__s\w*df\w*tp")
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

text = open(args.netlist).read()
loads = {}
outputs = {}
masters = {}
for master, name, body in INSTANCE.findall(text):
    name = name.lstrip("\\")
    masters[name] = master
    for pin, net in CONNECTION.findall(body):
        net = net.replace("\\", "").strip()
        if pin in ("X", "Y", "Q", "Q_N"):
            outputs.setdefault(name, {})[pin] = net
        else:
            loads.setdefault(net, []).append((name, pin))
if not masters:
    sys.exit(f"report_scan_chains: no cell instances in {args.netlist}")

# Assignments join a port to a net under another name
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    loads.setdefault(right.replace("\\", ""), []).append((left.replace("\\", ""), "port"))


def next_stops(net):
    """Scan inputs and scan_out ports that a net reaches through buffers and
    inverters, with the count of inversions on the way."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.append((current, None, inversions))
        for name, pin in loads.get(current, []):
            if pin == "port" and name.startswith("scan_out["):
                stops.append((name, None, inversions))
            elif pin == "SCD" and SCAN_FLOP.search(masters[name]):
                stops.append((name, pin, inversions))
            elif pin == "A" and PASSING.search(masters.get(name, "")):
                inverting = "inv" in masters[name]
                for out in outputs.get(name, {}).values():
                    pending.append((out, inversions + inverting))
    return stops


# ------------------------------------------------------------------------------
# Each chain from scan_in to scan_out
# ------------------------------------------------------------------------------

components, pins = read_def(args.layout, cell_sizes(args.lef))
chained = set()
status = 0
for chain in range(CHAINS):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            print(f"FAIL  chain {chain}: {net} reaches {len(stops)} scan inputs or ports: {stops[:4]}")
            status = 1
            break
        stop, pin, inversions = stops[0]
        if pin is None:
            if stop != f"scan_out[{chain}]":
                print(f"FAIL  chain {chain}: ends at {stop}")
                status = 1
            break
        if stop in chained:
            print(f"FAIL  chain {chain}: {stop} is on a chain already")
            status = 1
            break
        chained.add(stop)
        flops.append(stop)
        net = outputs[stop].get("Q") or outputs[stop].get("Q_N")
    if not flops:
        continue
    scan_in_x = pins.get(f"scan_in[{chain}]", (float("nan"),))[0]
    scan_out_x = pins.get(f"scan_out[{chain}]", (float("nan"),))[0]
    print(f"CHAIN {chain}  flops {len(flops)}  scan_in x {scan_in_x:.2f}  scan_out x {scan_out_x:.2f}"
          f"  first {flops[0]}  last {flops[-1]}")

flops = sum(1 for master in masters.values() if SCAN_FLOP.search(master))
spares = sum(1 for name, master in masters.items() if SCAN_FLOP.search(master) and name.startswith("spare_"))
print(f"FLOPS scan flops {flops}, spare {spares}, on chains {len(chained)}")
if len(chained) != flops - spares:
    print("FAIL  scan flops off every chain: " + str(flops - spares - len(chained)))
    status = 1
sys.exit(status)
