#!/usr/bin/env python3
# ==============================================================================
# power_report.py : power by unit and kind, and static IR drop
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KINDS = [
    ("reg_clock", "Register clock pins"),
    ("reg_data", "Register data and outputs"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("logic", "Combinational logic"),
    ("hold", "Hold-repair cells"),
    ("spare", "Spare cells"),
    ("fill", "Fill, tap and antenna cells"),
    ("sram", "SRAMs, Liberty"),
]
KIND_NAMES = dict(KINDS)
SHORT = {
    "reg_clock": "Reg clock",
    "reg_data": "Reg data",
    "clock_tree": "Clock tree",
    "clock_gate": "Gates",
    "logic": "Logic",
    "hold": "Hold",
    "spare": "Spare",
    "fill": "Fill",
    "sram": "SRAM",
}
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_NAME = re.compile(r"spare_")
UNIT_NAME = re.compile(r"(u_[A-Za-z0-9_]+)\.")
NO_UNIT = "(no unit)"
TOLERANCE_MW = 0.1


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Session outputs
# ------------------------------------------------------------------------------

def read_instances(path):
    if not path.is_file():
        fail(f"power/{path.parent.name}  no instance table {path}")
    instances = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                for field in ("internal_w", "switching_w", "leakage_w", "clock_w", "port_w"):
                    row[field] = float(row[field]) * 1e3
            except (TypeError, ValueError, KeyError):
                fail(f"power/{path.parent.name}  unreadable line in {path}: {row}")
            row["total"] = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            row["clock_pins"] = row["clock_pins"].split(",") if row["clock_pins"] else []
            instances[row["instance"]] = row
    if not instances:
        fail(f"power/{path.parent.name}  empty instance table {path}")
    return instances


def read_pins(path):
    if not path.is_file():
        fail(f"power  no pin table {path}")
    nets = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("direction") not in ("INPUT", "OUTPUT", "INOUT"):
                fail(f"power  unreadable line in {path}: {row}")
            nets[row["net"]].append((row["instance"], row["pin"], row["direction"]))
    return nets


# ------------------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, nets):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin, direction in pins:
                if inst == "-":
                    if direction == "INPUT":
                        self.driver[net] = ("-", pin)
                    continue
                if inst not in instances:
                    fail(f"power  pin table names {inst}, which the instance table lacks")
                self.pins[inst].append((pin, direction, net))
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def outputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "OUTPUT"]

    def inputs(self, inst, only=None):
        return [net for pin, direction, net in self.pins[inst]
                if direction != "OUTPUT" and (only is None or pin in only)]


# Buffers, inverters and clock gates that carry a clock, traced back from the
# clock pins of registers and SRAMs to the ports
def clock_network(netlist):
    tree, gates, other = set(), set(), set()
    pending = []
    for name, row in netlist.instances.items():
        if row["kind"] in ("register", "macro"):
            pending += netlist.inputs(name, set(row["clock_pins"]))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        inst, pin = netlist.driver[net]
        if inst == "-":
            continue
        row = netlist.instances[inst]
        if row["kind"] == "clock_gate":
            gates.add(inst)
            pending += netlist.inputs(inst, set(row["clock_pins"]))
        elif row["kind"] in ("buffer", "inverter"):
            tree.add(inst)
            pending += netlist.inputs(inst)
        else:
            other.add(inst)
    return tree, gates, other


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


# Each cell without a unit in its name goes to the units of the named cells
# that its fanout reaches, or failing that its fanin, in proportion to how
# many of each unit it reaches.
def unit_shares(netlist, stops):
    anchors = sorted(name for name in netlist.instances if unit_of(name))
    index = {name: bit for bit, name in enumerate(anchors)}
    unit_masks = defaultdict(int)
    for name, bit in index.items():
        unit_masks[unit_of(name)] |= 1 << bit

    def successors(inst):
        for net in netlist.outputs(inst):
            for load, _ in netlist.loads[net]:
                yield load

    def predecessors(inst):
        for net in netlist.inputs(inst):
            driver = netlist.driver.get(net)
            if driver and driver[0] != "-":
                yield driver[0]

    def cone(start, neighbours, memo):
        stack = [(start, iter(neighbours(start)))]
        active = {start}
        mask = {start: 0}
        while stack:
            inst, walk = stack[-1]
            step = next(walk, None)
            if step is None:
                stack.pop()
                active.discard(inst)
                memo[inst] = mask.pop(inst)
                if stack:
                    mask[stack[-1][0]] |= memo[inst]
                continue
            if step in index:
                mask[inst] |= 1 << index[step]
            elif step in stops or step in active:
                continue
            elif step in memo:
                mask[inst] |= memo[step]
            else:
                active.add(step)
                mask[step] = 0
                stack.append((step, iter(neighbours(step))))
        return memo[start]

    forward, backward = {}, {}
    shares = {}
    for name in netlist.instances:
        unit = unit_of(name)
        if unit:
            shares[name] = {unit: 1.0}
            continue
        if name in stops:
            continue
        mask = forward[name] if name in forward else cone(name, successors, forward)
        if not mask:
            mask = backward[name] if name in backward else cone(name, predecessors, backward)
        counts = {unit: (mask & bits).bit_count() for unit, bits in unit_masks.items()}
        total = sum(counts.values())
        if total:
            shares[name] = {unit: count / total for unit, count in counts.items() if count}
    return shares


# ------------------------------------------------------------------------------
# Power by kind and unit
# ------------------------------------------------------------------------------

def split(instances, netlist):
    tree, gates, other = clock_network(netlist)
    stops = {name for name, row in instances.items()
             if row["kind"] in ("register", "macro", "clock_gate", "physical")
             or SPARE_NAME.match(name)}
    shares = unit_shares(netlist, stops)

    # (kind, unit) -> [internal, switching, leakage]
    table = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = defaultdict(int)
    srams = {}

    def add(kind, name, internal, switching, leakage):
        for unit, share in shares.get(name, {NO_UNIT: 1.0}).items():
            cell = table[(kind, unit)]
            cell[0] += internal * share
            cell[1] += switching * share
            cell[2] += leakage * share

    for name, row in instances.items():
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        kind = row["kind"]
        if SPARE_NAME.match(name):
            group = "spare"
        elif HOLD_NAME.match(name):
            group = "hold"
        elif kind == "physical":
            group = "fill"
        elif kind == "macro":
            group = "sram"
            srams[name] = row
        elif kind == "register":
            add("reg_clock", name, row["clock_w"], 0.0, 0.0)
            counts["reg_clock"] += 1
            group = "reg_data"
            internal -= row["clock_w"]
        elif kind == "clock_gate":
            group = "clock_gate"
        elif name in tree:
            group = "clock_tree"
        else:
            group = "logic"
        add(group, name, internal, switching, leakage)
        counts[group] += 1
    return table, counts, srams, {"tree": len(tree), "gates": len(gates), "other": sorted(other)}


def kind_totals(table):
    totals = defaultdict(lambda: [0.0, 0.0, 0.0])
    for (kind, _), values in table.items():
        for index, value in enumerate(values):
            totals[kind][index] += value
    return totals


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def unit_table(table):
    units = sorted({unit for _, unit in table}, key=lambda unit: (unit == NO_UNIT, unit))
    totals = {unit: sum(sum(values) for (kind, owner), values in table.items() if owner == unit)
              for unit in units}
    units.sort(key=lambda unit: (unit == NO_UNIT, -totals[unit]))
    kinds = [kind for kind, _ in KINDS if any(key[0] == kind for key in table)]
    rows = []
    for unit in units:
        rows.append([unit] + [mw(sum(table[(kind, unit)])) if (kind, unit) in table else "0"
                              for kind in kinds] + [mw(totals[unit])])
    grand = [sum(sum(values) for (owner, _), values in table.items() if owner == kind) for kind in kinds]
    rows.append(["Total"] + [mw(value) for value in grand] + [mw(sum(grand))])
    return rst_table(["Unit"] + [SHORT[kind] for kind in kinds] + ["Total"], rows)


def kind_table(table, counts, total):
    totals = kind_totals(table)
    rows = []
    for kind, title in KINDS:
        if kind not in totals:
            continue
        internal, switching, leakage = totals[kind]
        value = internal + switching + leakage
        rows.append([title, f"{counts[kind]:,}", mw(internal), mw(switching), mw(leakage), mw(value),
                     f"{100 * value / total:.1f}"])
    sums = [sum(values[index] for values in totals.values()) for index in range(3)]
    rows.append(["Total", f"{sum(counts.values()) - counts['reg_clock']:,}", mw(sums[0]), mw(sums[1]),
                 mw(sums[2]), mw(sum(sums)), "100.0"])
    return rst_table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total mW", "%"], rows)


def sram_table(srams, adder):
    rows = []
    sums = [0.0] * 5
    for name in sorted(srams):
        row = srams[name]
        clk0, clk1 = row["clock_w"], row["port_w"]
        values = [clk0, clk1, row["total"] - clk0 - clk1, row["total"], row["total"] + adder[row["cell"]]]
        sums = [total + value for total, value in zip(sums, values)]
        rows.append([name] + [mw(value) for value in values])
    rows.append(["Total"] + [mw(value) for value in sums])
    return rst_table(["SRAM", "clk0", "clk1", "Other", "Liberty", "With adder"], rows)


def corner_table(corners):
    names = list(corners)
    rows = []
    for kind, title in KINDS:
        values = [corners[name]["kinds_mw"].get(kind) for name in names]
        if any(value is not None for value in values):
            rows.append([title] + [mw(value or 0.0) for value in values])
    rows.append(["Total, Liberty"] + [mw(corners[name]["total_mw"]) for name in names])
    rows.append(["Total with the SRAM adder"] + [mw(corners[name]["with_adder_mw"]) for name in names])
    return rst_table(["Kind"] + names, rows)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def macro_adder(limits, instances):
    if not limits.is_file():
        fail(f"power  cannot read {limits}")
    with open(limits, "rb") as handle:
        section = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(section, dict):
        fail(f"power  no [power] macro_mw in {limits}")
    adder = {}
    for row in instances.values():
        if row["kind"] == "macro":
            if row["cell"] not in section:
                fail(f"power  {limits} gives no macro_mw for {row['cell']}")
            adder[row["cell"]] = float(section[row["cell"]])
    return adder


def signoff_figures(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"power  no sign-off report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    for name in ("power_mw", "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"power  {report} has no figure {name}")
    return figures


def tables(args):
    run = Path(args.run)
    power = Path(args.power)
    nets = read_pins(power / args.corners[0] / "pins.tsv")
    summary = {"run": str(run), "corners": {}}
    text = []
    status = 0
    reference = None
    for corner in args.corners:
        instances = read_instances(power / corner / "instances.tsv")
        if reference is None:
            reference = set(instances)
        elif set(instances) != reference:
            fail(f"power/{corner}  the instances differ from those at {args.corners[0]}")
        netlist = Netlist(instances, nets)
        table, counts, srams, clock = split(instances, netlist)
        adder = macro_adder(Path(args.limits), instances)
        total = sum(row["total"] for row in instances.values())
        added = sum(adder[row["cell"]] for row in srams.values())
        by_kind = {kind: sum(values) for kind, values in kind_totals(table).items()}
        by_unit = defaultdict(float)
        for (kind, unit), values in table.items():
            by_unit[unit] += sum(values)
        for label, parts in (("kinds", by_kind), ("units", by_unit)):
            if abs(sum(parts.values()) - total) > 1e-6:
                print(f"FAIL  power/{corner}/{label}  the {label} add to {sum(parts.values()):.6f} mW "
                      f"against {total:.6f} mW")
                status = 1
        summary["corners"][corner] = {
            "total_mw": total, "macro_adder_mw": added, "with_adder_mw": total + added,
            "kinds_mw": by_kind, "units_mw": dict(by_unit),
            "srams_mw": {name: {"clk0": row["clock_w"], "clk1": row["port_w"], "total": row["total"]}
                         for name, row in srams.items()},
        }
        if clock["other"]:
            print(f"NOTE  power/{corner}  cells on clock nets that are neither buffer, inverter nor "
                  f"clock gate: {' '.join(clock['other'])}")
        text += [f"Corner {corner}: {total:.3f} mW from Liberty, {total + added:.3f} mW with "
                 f"{added:.0f} mW for the SRAMs; {clock['tree']} clock tree cells, {clock['gates']} "
                 "clock gates on the clock nets", "",
                 unit_table(table), "", kind_table(table, counts, total), "", sram_table(srams, adder), ""]
        print(f"POWER {corner} {total:.3f} mW Liberty, {total + added:.3f} mW with the SRAM adder")
        if corner == args.check_corner:
            figures = signoff_figures(run)
            expected = figures["power_mw"] - added
            difference = total - expected
            verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
            print(f"{verdict}  power/{corner}/total  {total:.3f} mW against the sign-off's "
                  f"{figures['power_mw']:.3f} - {added:.0f} = {expected:.3f} mW ({difference:+.4f} mW, "
                  f"at most {TOLERANCE_MW})")
            if verdict == "FAIL":
                status = 1
    if args.check_corner not in args.corners:
        fail(f"power  corner {args.check_corner} to check is not among {args.corners}")
    text += ["Corners, mW", "", corner_table(summary["corners"]), ""]
    Path(args.out).write_text("\n".join(text))
    Path(args.out).with_suffix(".json").write_text(json.dumps(summary, indent=1))
    return status


# Instance power at one corner, or at the corner with the most power, with
# the SRAM adder. The last line gives the corner and its supply.
def ir_power(args):
    corners = json.loads(Path(args.summary).read_text())["corners"]
    corner = args.corner
    if corner == "highest":
        corner = max(corners, key=lambda name: corners[name]["with_adder_mw"])
    if corner not in corners:
        fail(f"ir  no power at {corner} in {args.summary}")
    match = re.search(r"_(\d)v(\d\d)$", corner)
    if not match:
        fail(f"ir  no supply in the corner name {corner}")
    instances = read_instances(Path(args.power) / corner / "instances.tsv")
    adder = macro_adder(Path(args.limits), instances)
    with open(args.out, "w") as handle:
        for name, row in instances.items():
            watts = (row["total"] + (adder[row["cell"]] if row["kind"] == "macro" else 0.0)) / 1e3
            if watts > 0:
                handle.write(f"{name}\t{watts!r}\n")
    print(f"{corner} {match.group(1)}.{match.group(2)} {corners[corner]['with_adder_mw']:.3f}")
    return 0


def worst_drop(path, volts):
    if not path.is_file():
        fail(f"ir  no voltage file {path}")
    worst = 0.0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                value = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"ir  unreadable line in {path}: {row}")
            worst = max(worst, abs(value - volts))
    return worst


def ir(args):
    status = 0
    drops = {}
    for net, volts in (("VPWR", args.volts), ("VGND", 0.0)):
        drops[net] = worst_drop(Path(args.folder) / f"{net}.voltage.csv", volts) * 1e3
    worst = max(drops.values())
    percent = 100 * worst / (args.volts * 1e3)
    print(f"IR {args.label} VPWR {drops['VPWR']:.2f} mV VGND {drops['VGND']:.2f} mV worst {worst:.2f} mV "
          f"{percent:.3f} % of {args.volts} V")
    if args.signoff:
        figures = signoff_figures(Path(args.signoff))
        reference = figures["ir_drop_mv"]
        ratio = worst / reference
        verdict = "PASS" if abs(ratio - 1) <= args.tolerance else "FAIL"
        print(f"{verdict}  ir/{args.label}  {worst:.2f} mV against the sign-off's {reference:.2f} mV "
              f"({100 * (ratio - 1):+.1f} %, at most {100 * args.tolerance:.0f} %)")
        status = verdict == "FAIL"
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("tables")
    command.add_argument("--run", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--limits", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--check-corner", default="tt_025C_1v80")
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir-power")
    command.add_argument("--summary", required=True)
    command.add_argument("--corner", default="highest")
    command.add_argument("--power", required=True)
    command.add_argument("--limits", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--folder", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--signoff")
    command.add_argument("--tolerance", type=float, default=0.1)

    args = parser.parse_args()
    handler = {"tables": tables, "ir-power": ir_power, "ir": ir}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
