#!/usr/bin/env python3
# ==============================================================================
# mutant_miter.py : miter of design and mutant on one clock
# ==============================================================================

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ("core_clk", "reg_clk")
RESETS = ("core_rst_n", "reg_rst_n")
TIED_LOW = ("test_mode", "scan_en")
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
SWITCH = "mutant_switch"
LEMMA = "mutant_lemma"
PAIR = "mutant_pair"
REGISTERS = ("$dff", "$adff", "$aldff")
STATEFUL = ("$mem", "$dlatch", "$adlatch", "$ff", "$dff", "$adff", "$aldff", "$sdff", "$dffsr", "$anyinit")

# Macro ports that a read or write takes in, by port of the macro
MACRO_PORTS = {
    "0": {"clock": "clk0", "select": "csb0", "data": ("web0", "wmask0", "addr0", "din0")},
    "1": {"clock": "clk1", "select": "csb1", "data": ("addr1",)},
}


def fail(message):
    print(f"mutant_miter: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2)


class Builder:
    """Cells and ports of the new module, on fresh bit numbers."""

    def __init__(self, first_bit):
        self.next_bit = first_bit
        self.cells = {}
        self.ports = {}
        self.netnames = {}

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, kind, parameters, connections, directions):
        name = f"$miter${len(self.cells)}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def binary(self, kind, a, b):
        y = self.bits(1 if kind in ("$ne", "$eq") else len(a))
        width = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(y)}
        self.cell(kind, width, {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def unary(self, kind, a, width=None):
        y = self.bits(width or len(a))
        self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(y)}, {"A": a, "Y": y},
                  {"A": "input", "Y": "output"})
        return y

    def mux(self, low, high, select):
        y = self.bits(len(low))
        self.cell("$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": select, "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def connect(self, source, target):
        self.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(source), "Y_WIDTH": len(target)},
                  {"A": source, "Y": target}, {"A": "input", "Y": "output"})

    def register(self, data, name):
        q = self.bits(len(data))
        self.cell("$ff", {"WIDTH": len(data)}, {"D": data, "Q": q}, {"D": "input", "Q": "output"})
        self.netnames[name] = {"hide_name": 0, "bits": q, "attributes": {"init": "0" * len(q)}}
        return q

    def port(self, name, direction, bits):
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def any_of(self, bits):
        bits = [bit for bit in bits if bit != "0"]
        if not bits:
            return ["0"]
        if len(bits) == 1:
            return bits
        return self.unary("$reduce_or", bits, 1)

    def differs(self, a, b):
        if a == b:
            return ["0"]
        return self.binary("$ne", a, b)


class Design:
    """The flattened design of one JSON file, split into its kinds of cell."""

    def __init__(self, path):
        modules = json.loads(Path(path).read_text())["modules"]
        if "orw_engine" not in modules:
            fail(f"{path} holds no module orw_engine")
        module = modules["orw_engine"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.cells = module["cells"]
        for name in CLOCKS + RESETS + TIED_LOW:
            if name not in self.ports or len(self.ports[name]["bits"]) != 1:
                fail(f"port {name} is missing or wider than one bit")

        self.logic, self.registers, self.gates, self.macros, self.lemmas = {}, {}, {}, {}, {}
        self.switch = None
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == SWITCH:
                self.switch = cell["connections"]["y"][0]
            elif kind in (LEMMA, PAIR):
                self.lemmas[name] = cell
            elif kind in REGISTERS:
                if number(cell["parameters"]["CLK_POLARITY"]) != 1:
                    fail(f"register {name} is clocked on the falling edge")
                self.registers[name] = cell
            elif kind == CLOCK_GATE:
                self.gates[cell["connections"]["GCLK"][0]] = cell
            elif kind.startswith("sky130_sram_"):
                self.macros[name] = cell
            elif kind.startswith("$") and "port_directions" in cell and not kind.startswith(STATEFUL):
                self.logic[name] = cell
            else:
                fail(f"cell {name} of type {kind} has no model here")
        if self.switch is None:
            fail("the design holds no mutant switch")

    def names_of(self, bits):
        wanted = set(bits)
        found = [name for name, net in self.netnames.items()
                 if not net.get("hide_name") and wanted & set(net["bits"])]
        return sorted(found)[:3]


def build(design, duplicated, full):
    ports = design.ports
    substitute = {}
    for name in TIED_LOW:
        substitute[ports[name]["bits"][0]] = "0"
    used = [bits for net in design.netnames.values() for bits in [net["bits"]]]
    used += [bits for cell in design.cells.values() for bits in cell["connections"].values()]
    start = max(bit for bits in used for bit in bits if isinstance(bit, int)) + 1
    out = Builder(start)

    # Start of the run
    started = out.bits(1)
    out.cell("$ff", {"WIDTH": 1}, {"D": ["1"], "Q": started}, {"D": "input", "Q": "output"})
    out.netnames["started"] = {"hide_name": 0, "bits": started, "attributes": {"init": "0"}}
    first = out.unary("$not", started)

    # Both resets are asserted in the first step
    for name in RESETS:
        free = ports[name]["bits"]
        substitute[free[0]] = out.binary("$and", free, started)[0]

    def sub(bits):
        return [substitute.get(bit, bit) for bit in bits]

    for group in (design.logic, design.registers, design.gates, design.macros, design.lemmas):
        for cell in group.values():
            cell["connections"] = {pin: sub(bits) for pin, bits in cell["connections"].items()}

    # Clocks, through the clock gates down to a primary clock
    roots = {ports[name]["bits"][0]: name for name in CLOCKS}

    def clock_of(bit, trail=()):
        if bit in roots:
            return bit, list(trail)
        if bit in design.gates:
            gate = design.gates[bit]["connections"]
            return clock_of(gate["CLK"][0], trail + ((gate["GATE"][0], gate["SCE"][0]),))
        fail(f"clock bit {bit} ({design.names_of([bit])}) is neither a clock port nor a gated clock")

    # A clock may reach only clock pins, because the miter has no clock nets
    clocks = set(design.gates) | set(roots)
    clock_pins = {port["clock"] for port in MACRO_PORTS.values()} | {"CLK"}
    for group in (design.logic, design.registers, design.gates, design.macros, design.lemmas):
        for name, cell in group.items():
            for pin, bits in cell["connections"].items():
                if pin in clock_pins and group is not design.logic:
                    continue
                if cell.get("port_directions", {}).get(pin) == "input" and clocks & set(bits):
                    fail(f"a clock reaches pin {pin} of {name}")
    for name, port in ports.items():
        if port["direction"] == "output" and clocks & set(port["bits"]):
            fail(f"a clock drives output {name}")

    register_clock = {name: clock_of(cell["connections"]["CLK"][0]) for name, cell in design.registers.items()}
    macro_clock = {(name, key): clock_of(cell["connections"][port["clock"]][0])
                   for name, cell in design.macros.items() for key, port in MACRO_PORTS.items()}

    # Readers of each bit
    readers = defaultdict(list)
    for name, cell in design.logic.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    readers[bit].append(("logic", name))
    for name, cell in design.registers.items():
        controls = cell["connections"]["D"] + cell["connections"].get("ARST", [])
        controls += cell["connections"].get("ALOAD", []) + cell["connections"].get("AD", [])
        controls += [bit for pair in register_clock[name][1] for bit in pair]
        for bit in controls:
            readers[bit].append(("register", name))
    for name, cell in design.macros.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    readers[bit].append(("macro", name))
        for key in MACRO_PORTS:
            for pair in macro_clock[(name, key)][1]:
                for bit in pair:
                    readers[bit].append(("macro", name))

    # Fan-out cone of the switch. A duplicated register passes it on, a
    # shared one stops it and is checked instead.
    cone, touched, copies, macros_touched = {design.switch}, set(), set(), set()
    work = [design.switch]
    while work:
        bit = work.pop()
        for kind, name in readers.get(bit, ()):
            if kind == "logic":
                cell = design.logic[name]
                outputs = [b for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "output" for b in bits]
            elif kind == "register":
                touched.add(name)
                if not (full or name in duplicated):
                    continue
                copies.add(name)
                outputs = design.registers[name]["connections"]["Q"]
            else:
                macros_touched.add(name)
                continue
            for b in outputs:
                if isinstance(b, int) and b not in cone:
                    cone.add(b)
                    work.append(b)

    mutant_bit = {}
    for bit in sorted(b for b in cone if b != design.switch):
        mutant_bit[bit] = out.bits(1)[0]

    def version(bits, mutant):
        mapped = []
        for bit in bits:
            if bit == design.switch:
                mapped.append("1" if mutant else "0")
            elif mutant and bit in mutant_bit:
                mapped.append(mutant_bit[bit])
            else:
                mapped.append(bit)
        return mapped

    # Logic: one copy outside the cone, two inside
    for name, cell in design.logic.items():
        outputs = [b for pin, bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "output" for b in bits]
        inside = any(b in cone for b in outputs)
        for mutant in ((False, True) if inside else (False,)):
            copy = dict(cell)
            copy["connections"] = {pin: version(bits, mutant) for pin, bits in cell["connections"].items()}
            out.cells[name + (".mutant" if mutant else "")] = copy

    checks = []

    def enable_of(clock, mutant):
        tick, pairs = clock
        terms = [tick]
        for gate, test in pairs:
            terms += out.binary("$or", version([gate], mutant), version([test], mutant))
        while len(terms) > 1:
            terms = out.binary("$and", [terms[0]], [terms[1]]) + terms[2:]
        return terms

    # Registers on the one clock of the miter, each with its clock enable
    # and a free start value that both copies share
    for index, (name, cell) in enumerate(sorted(design.registers.items())):
        pins = cell["connections"]
        width = len(pins["Q"])
        start_value = out.bits(width)
        out.port(f"init_{index}", "input", start_value)
        asynchronous = cell["type"] in ("$adff", "$aldff")

        def next_state(state, mutant):
            current = out.mux(state, start_value, first)
            enable = enable_of(register_clock[name], mutant)
            following = out.mux(current, version(pins["D"], mutant), enable)
            value = current
            if asynchronous:
                pin, polarity = ("ARST", "ARST_POLARITY") if cell["type"] == "$adff" else ("ALOAD", "ALOAD_POLARITY")
                reset = version(pins[pin], mutant)
                if number(cell["parameters"][polarity]) == 0:
                    reset = out.unary("$not", reset)
                if cell["type"] == "$aldff":
                    level = version(pins["AD"], mutant)
                else:
                    level = cell["parameters"]["ARST_VALUE"]
                    level = [("1" if ch == "1" else "0") for ch in reversed(level.rjust(width, "0"))] \
                        if isinstance(level, str) else [str((level >> i) & 1) for i in range(width)]
                following = out.mux(following, level, reset)
                value = out.mux(current, level, reset)
            return following, value

        if name in copies:
            for mutant in (False, True):
                placeholder = out.bits(width)
                following, value = next_state(placeholder, mutant)
                state = out.register(following, f"state_{index}{'_mutant' if mutant else ''}")
                out.connect(state, placeholder)
                out.connect(value, version(pins["Q"], mutant))
            continue

        placeholder = out.bits(width)
        following, value = next_state(placeholder, False)
        state = out.register(following, f"state_{index}")
        out.connect(state, placeholder)
        out.connect(value, pins["Q"])
        if name in touched:
            other_following, other_value = next_state(placeholder, True)
            bad = out.any_of(out.differs(following, other_following) + out.differs(value, other_value))
            checks.append(("register", name, bad,
                           f"{design.names_of(pins['Q'])} {cell.get('attributes', {}).get('src', '')}"))

    # Macros: read data is free and shared, and every access must agree
    for name, cell in sorted(design.macros.items()):
        pins = cell["connections"]
        for pin, direction in sorted(cell["port_directions"].items()):
            if direction == "output":
                data = out.bits(len(pins[pin]))
                out.port(f"read_{name.replace('.', '_').replace('[', '_').replace(']', '_')}_{pin}", "input", data)
                out.connect(data, pins[pin])
        if name not in macros_touched:
            continue
        terms = []
        for key, port in MACRO_PORTS.items():
            clock = macro_clock[(name, key)]
            event = [enable_of(clock, mutant)[0] for mutant in (False, True)]
            select = [version(pins[port["select"]], mutant) for mutant in (False, True)]
            data = [[bit for pin in port["data"] for bit in version(pins[pin], mutant)] for mutant in (False, True)]
            terms += out.differs([event[0]], [event[1]])
            terms += out.binary("$and", [event[0]], out.differs(select[0], select[1]))
            active = out.binary("$and", [event[0]], out.unary("$not", select[0]))
            terms += out.binary("$and", active, out.differs(data[0], data[1]))
        checks.append(("macro", name, out.any_of(terms), cell["type"]))

    # Invariants of the design on the unmutated copy, and values that both
    # copies hold alike under a condition of the unmutated copy
    for name, cell in sorted(design.lemmas.items()):
        pins = cell["connections"]
        if cell["type"] == LEMMA:
            checks.append(("lemma", name, out.unary("$not", version(pins["holds"], False)), ""))
        else:
            differs = out.differs(version(pins["value"], False), version(pins["value"], True))
            checks.append(("lemma", name, out.binary("$and", version(pins["when"], False), differs), ""))

    # Primary outputs
    for name, port in sorted(ports.items()):
        if name in TIED_LOW or name in CLOCKS or name in RESETS:
            continue
        if port["direction"] == "input":
            out.port(name, "input", port["bits"])
            continue
        bits = port["bits"]
        if any(b in cone for b in bits):
            checks.append(("output", name, out.differs(version(bits, False), version(bits, True)), ""))
    for name in CLOCKS + RESETS:
        out.port(name, "input", ports[name]["bits"])

    for index, (kind, name, bad, note) in enumerate(checks):
        out.port(f"bad_{index}", "output", bad)

    # Names of the unmutated copy, for traces
    for name, net in design.netnames.items():
        if not net.get("hide_name") and name not in out.netnames:
            out.netnames[name] = {"hide_name": 0, "bits": version(net["bits"], False), "attributes": {}}

    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": out.ports, "cells": out.cells,
              "netnames": out.netnames}
    table = [{"output": f"bad_{index}", "kind": kind, "name": name, "note": note}
             for index, (kind, name, bad, note) in enumerate(checks)]
    summary = {"cone_bits": len(cone) - 1, "registers_touched": len(touched), "registers_duplicated": len(copies),
               "macros_touched": sorted(macros_touched), "checks": len(checks)}
    return {"modules": {"miter": module}}, table, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--checks", required=True, type=Path)
    parser.add_argument("--duplicate", default="", help="registers with a copy in each design, by cell name")
    parser.add_argument("--full", action="store_true", help="copy every register of the cone")
    args = parser.parse_args()

    design = Design(args.design)
    duplicated = set()
    if args.duplicate:
        duplicated = {line.strip() for line in Path(args.duplicate).read_text().splitlines() if line.strip()}
        unknown = duplicated - set(design.registers)
        if unknown:
            fail(f"no register named {sorted(unknown)[0]}")
    miter, table, summary = build(design, duplicated, args.full)
    if not table:
        fail("the switch reaches no register, macro or output")
    args.out.write_text(json.dumps(miter))
    args.checks.write_text(json.dumps({"summary": summary, "checks": table}, indent=1))
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
