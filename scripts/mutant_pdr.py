#!/usr/bin/env python3
# ==============================================================================
# mutant_pdr.py : reachability proof of one mutant against the design
# ==============================================================================

import argparse
import csv
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent

# Each mutant of the draw that this proof takes, applied to a copy of the RTL
# at the expression that the sign-off's table names. The select comes from a
# black box, so that its fan-out can be traced in the flattened design.
SWITCH = "logic mutant_on;\n  mutant_switch u_mutant_switch (.y(mutant_on));"
TILES = "rtl/orw_tile_manager.sv"
HELD_CLEAR = "if (table_change | grant[0] | test_mode) begin"
SWITCH_TILES = (234, "logic        table_change;", "logic        table_change;\n  " + SWITCH)

MUTANTS = {
    5: {
        "site": "rtl/orw_engine.sv:288",
        "edits": [(288, "assign pipe_empty = ~h_cell & ~t_cell;",
                   SWITCH + "\n  assign pipe_empty = ~h_cell & (mutant_on ? 1'b1 : ~t_cell);")],
        "lemmas": ["LEMMA_PIPE"],
    },
    9: {
        "site": "rtl/orw_regs.sv:410",
        "edits": [(99, "logic        ack_q;", "logic        ack_q;\n  " + SWITCH),
                  (410, "if (reg_addr == ADDR_POSE + 8'(term))",
                   "if (reg_addr == ((ADDR_POSE + 8'(term)) ^ {4'd0, mutant_on, 3'd0}))")],
        "lemmas": [],
    },
    10: {
        "site": "rtl/orw_grid_walker.sv:122",
        "edits": [(122, "assign frame_active       = (state == FRAME_START) | (state == WALK) | (state == DRAIN);",
                   SWITCH + "\n  assign frame_active = ({state[2] ^ mutant_on, state[1:0]} == FRAME_START)"
                   " | (state == WALK) | (state == DRAIN);")],
        "lemmas": ["LEMMA_PIPE", "LEMMA_FRAME"],
    },
    26: {
        "site": "rtl/orw_tile_request.sv:197",
        "edits": [(183, "logic [2:0] treq_slot;", "logic [2:0] treq_slot;\n  " + SWITCH),
                  (197, "if (terrain_send) begin",
                   "if (terrain_send) begin\n        if (mutant_on) treq_slot[2] <= 1'b0;")],
        "lemmas": ["LEMMA_SLOT"],
        "copies": ["*u_tiles.u_request.treq_slot", "*u_tiles.u_fill.order_slot_q[[]*[]]"],
    },
    91: {
        "site": "rtl/orw_tile_manager.sv:303",
        "edits": [SWITCH_TILES,
                  (303, "assign port1_clock_enable = warp_request & ~(word_held[1] & column_same & (row_sum1 == last_row_sum1));",
                   "assign port1_clock_enable = (bank == 4 && mutant_on)"
                   " | (warp_request & ~(word_held[1] & column_same & (row_sum1 == last_row_sum1)));")],
        "lemmas": ["LEMMA_BANK", "LEMMA_PORT0", "LEMMA_USE"],
        "banks": [4],
        "copies": [f"*u_tiles.g_bank[[]4[]].{name}" for name in
                   ("word_held", "clocked", "held_word1", "u_bank.u_macro.g_model.address1",
                    "u_bank.u_macro.g_model.read1", "u_bank.u_macro.g_model.stamp1", "u_bank.u_macro.g_model.seen1")],
    },
}

# Clears of the word-held flags, each removed in one bank at a time and
# proved the same way. A bank's flags, port clocks and held words reach no
# other bank, so the eight proofs of a clear cover its removal in every bank.
BANK_PORT_REGISTERS = [f"u_bank.u_macro.g_model.{name}" for name in ("address[01]", "read[01]", "write0", "stamp[01]",
                                                                        "seen[01]")]
CLEARS = {
    "bank-write": {
        "clear": "if (table_change | (grant[0] & ~(bank == {bank} && mutant_on)) | test_mode) begin",
        "lemmas": ["LEMMA_BANK", "LEMMA_BANK_BOTH", "LEMMA_PORT0", "LEMMA_USE", "LEMMA_FILL"],
        "copies": ["word_held", "clocked", "held_word1"] + [name.replace("[01]", "1") for name in BANK_PORT_REGISTERS
                                                            if "write0" not in name],
    },
    "frame-start": {
        "clear": "if (((bank == {bank} && mutant_on) ? issue | first_beat | fill_done : table_change) | grant[0]"
                 " | test_mode) begin",
        "lemmas": ["LEMMA_BANK", "LEMMA_BANK_BOTH", "LEMMA_USE"],
        "copies": ["word_held", "clocked", "held_word[01]"] + BANK_PORT_REGISTERS,
    },
}
CHANGES = {
    f"{name}-{bank}": {
        "site": f"{TILES}:311",
        "edits": [SWITCH_TILES, (311, HELD_CLEAR, clear["clear"].format(bank=bank))],
        "lemmas": clear["lemmas"],
        "banks": [bank],
        "copies": [f"*u_tiles.g_bank[[]{bank}[]].{register}" for register in clear["copies"]],
    }
    for name, clear in CLEARS.items() for bank in range(8)
}

# Modelled banks: the macro of each listed bank becomes a memory in the
# proof's copy of the RTL (mutant_bank_model.sv)
WRAPPER = "rtl/orw_sram_1024x8.sv"
WRAPPER_EDITS = [
    (5, "module orw_sram_1024x8 (", "module orw_sram_1024x8 #(parameter bit MODEL = 1'b0) ("),
    (7, "input  logic       test_mode,", "input  logic       test_mode,\n  input  logic       copy_select,"),
    (37, "sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (",
     "mutant_bank_macro #(.MODEL(MODEL)) u_macro (\n    .core_clk (clk),\n    .copy_select (copy_select),"),
]
# The window takes the bank words only for a valid cell at B, so that words
# that no pixel uses stay out of the filter's multipliers. The filter check
# shows that the pixels do not depend on those words.
WINDOW_EDITS = [(94 + row, f"window[{row}]     <= rotated{1 - row // 2}[{32 * (row % 2) + 31}:{32 * (row % 2)}];",
                 f"if (b_cell && b_ok) window[{row}] <= rotated{1 - row // 2}[{32 * (row % 2) + 31}:{32 * (row % 2)}];")
                for row in range(4)]
BANK_EDIT = (348, "orw_sram_1024x8 u_bank (",
             "orw_sram_1024x8 #(.MODEL(BANK_MODELS[bank])) u_bank (\n      .copy_select (mutant_on),")

STUBS = """\
(* blackbox *) module mutant_switch(output y); endmodule
(* blackbox, keep *) module mutant_lemma(input holds); endmodule
(* blackbox, keep *) module mutant_pair(input when, input [127:0] value); endmodule
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_8x1024_8(
  input clk0, csb0, web0, input [0:0] wmask0, input [9:0] addr0, input [7:0] din0, output [7:0] dout0,
  input clk1, csb1, input [9:0] addr1, output [7:0] dout1);
endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(
  input clk0, csb0, web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
"""

# Flattened design with memories as registers and plain flip-flops only.
# With a bank model in it, the wires that the model marks anyseq, and every
# bit that the RTL leaves undefined, take a free value in every step, which
# both copies of the miter share outside the model. Without one, undefined
# bits are 0.
PREPARE = """\
read_verilog -lib stubs.v
read_slang --top orw_engine --threads 1 --ignore-timing --ignore-assertions -I rtl -I {scripts} {files}
hierarchy -top orw_engine
proc
setundef -undriven -anyseq a:anyseq %m
flatten
delete t:$scopeinfo
memory -nomap
memory_map
opt_clean
dffunmap
opt_clean
write_json design.json
"""

# Induction on the word-level miter, with undefined bits at 0 as in the
# AIGER file
INDUCTION = """\
read_json miter.json
hierarchy -top miter
opt_clean
setundef -zero
sat -tempinduct -maxsteps {depth} -set-init-zero {proofs}
"""

# Bit-level miter, every bad signal an output of the AIGER file
LOWER = """\
read_json miter.json
hierarchy -top miter
opt_clean
techmap
aigmap
opt -fast
setundef -zero
aigmap
opt_clean
write_aiger -zinit -map miter.map miter.aig
"""


# Undefined words through the filter: the filter's copy, the harness that
# feeds it X outside valid cells, and induction with undefined values
FILTER = "rtl/orw_bicubic.sv"
FILTER_BROKEN = (181, "if (!stage_ok[4] || rounded < 0) begin", "if (rounded < 0) begin")
FILTER_CHECK = """\
read_slang --top mutant_filter --threads 1 --ignore-timing --ignore-assertions -I rtl \\
  rtl/orw_tables_pkg.sv rtl/orw_bicubic.sv {scripts}/mutant_filter.sv
hierarchy -top mutant_filter
proc
flatten
delete t:$scopeinfo
memory -nomap
memory_map
async2sync
opt_clean
sat -tempinduct -maxsteps {depth} -set-init-def {defined} \\
  -set-all-undef undefined0 -set-all-undef undefined1 \\
  -prove pixel_check 0 -prove flag_check 0 -prove stage_check 0
"""
FILTER_INPUTS = ("core_clk", "core_rst_n", "b_cell", "b_ok", "b_last", "b_phase_x", "b_phase_y", "b_sel_x", "b_sel_y",
                 "b_rot_x", "b_rot_y", "words0", "words1")


class Undecided(Exception):
    pass


def run(command, folder, log, limit):
    started = time.monotonic()
    with open(folder / log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                    env=dict(os.environ, TMPDIR="/tmp", OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            raise Undecided(f"{command[0]} ran out of time after {limit:.0f} s ({folder / log})")
    if result.returncode != 0:
        raise Undecided(f"{command[0]} ended with exit {result.returncode} ({folder / log})")
    return time.monotonic() - started


def table_row(mutants, number, site):
    if mutants is None:
        raise Undecided(f"mutant {number} needs the sign-off's mutants folder (--mutants)")
    with (mutants / "mutants.csv").open(newline="") as handle:
        rows = {row["number"]: row for row in csv.DictReader(handle)}
    row = rows.get(str(number))
    if row is None:
        raise Undecided(f"mutant {number} is not listed in {mutants / 'mutants.csv'}")
    if not row["change"].startswith(site + ":"):
        raise Undecided(f"mutant {number} of the draw is '{row['change']}', not at {site}")
    return row["change"]


def edit(lines, name, edits):
    for line, old, new in sorted(edits, reverse=True):
        if lines[line - 1].strip() != old:
            raise Undecided(f"{name}:{line} reads '{lines[line - 1].strip()}', not '{old}'")
        indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
        lines[line - 1] = indent + new


def write_design(mutants, key, folder):
    if key in CHANGES:
        mutant = CHANGES[key]
        change = f"{mutant['site']}: {key} change"
    elif key.isdigit() and int(key) in MUTANTS:
        mutant = MUTANTS[int(key)]
        change = table_row(mutants, key, mutant["site"])
    else:
        raise Undecided(f"'{key}' has no RTL edit here (known: {sorted(MUTANTS)} and {sorted(CHANGES)})")

    # Edits by file: the mutant's own, and those that put the bank models in
    site = mutant["site"].split(":")[0]
    edits = {site: list(mutant["edits"])}
    banks = mutant.get("banks", [])
    sources = [f"rtl/{Path(name).name}" for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if banks:
        if site != TILES:
            raise Undecided(f"bank models need the switch in {TILES}, not in {site}")
        mask = sum(1 << bank for bank in banks)
        edits[TILES] += [BANK_EDIT, (236, "logic [13:0] last_tiles;",
                                     f"logic [13:0] last_tiles;\n  localparam bit [7:0] BANK_MODELS = 8'h{mask:02x};")]
        edits[WRAPPER] = list(WRAPPER_EDITS)
        edits[FILTER] = list(WINDOW_EDITS)
        sources.append(str(SCRIPTS / "mutant_bank_model.sv"))

    (folder / "rtl").mkdir(exist_ok=True)
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        lines = (ROOT / name).read_text().splitlines()
        edit(lines, name, edits.get(name, []))
        if name == "rtl/orw_engine.sv" and mutant["lemmas"]:
            end = max(index for index, text in enumerate(lines) if text.strip() == "endmodule")
            lemmas = [f"`define {lemma}" for lemma in mutant["lemmas"]]
            if banks:
                lemmas.append(f"`define LEMMA_BANKS 8'h{mask:02x}")
            lines[end:end] = lemmas + ['`include "mutant_lemmas.svh"']
        (folder / "rtl" / Path(name).name).write_text("\n".join(lines) + "\n")

    (folder / "stubs.v").write_text(STUBS)
    (folder / "prepare.ys").write_text(PREPARE.format(scripts=SCRIPTS, files=" ".join(sources)))
    (folder / "lower.ys").write_text(LOWER)
    return change


def free_values(folder):
    """Cells that give a free value in every step."""
    cells = json.loads((folder / "design.json").read_text())["modules"]["orw_engine"]["cells"]
    return sum(1 for cell in cells.values() if cell["type"] == "$anyseq")


def read_map(path):
    inputs, outputs = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("input", "output"):
            target = inputs if fields[0] == "input" else outputs
            target[int(fields[1])] = (fields[3], int(fields[2]))
    return inputs, outputs


def trace(folder, inputs):
    """Inputs of the design by step, from the counter-example of the engine."""
    # Free words of the bank models are inputs of the AIGER file without a name
    with open(folder / "miter.aig", "rb") as handle:
        count = int(handle.readline().split()[2])
    rows = [line.strip() for line in (folder / "cex.txt").read_text().splitlines()
            if len(line.strip()) == count and set(line.strip()) <= set("01x")]
    if not rows:
        raise Undecided(f"no trace could be read from {folder / 'cex.txt'}")
    ports = {}
    for index, (name, bit) in inputs.items():
        if not name.startswith(("init_", "read_")):
            ports.setdefault(name, {})[bit] = index
    lines = []
    for step, row in enumerate(rows):
        fields = []
        for name in sorted(ports):
            bits = ports[name]
            value = sum((row[index] == "1") << bit for bit, index in bits.items())
            width = max(bits) + 1
            fields.append(f"{name}={value:0{(width + 3) // 4}x}" if width > 1 else f"{name}={value}")
        lines.append(f"step {step}: " + " ".join(fields))
    return lines


def induction(folder, checks, depth, budget):
    """k-induction on the word-level miter. The length of a proof, or None."""
    proofs = " ".join(f"-prove {item['output']} 0" for item in checks["checks"])
    (folder / "induction.ys").write_text(INDUCTION.format(depth=depth, proofs=proofs))
    try:
        spent = run(["yosys", "-s", "induction.ys"], folder, "induction.log", budget)
    except Undecided:
        return None, budget
    log = (folder / "induction.log").read_text()
    lengths = re.findall(r"Trying induction with length (\d+)", log)
    if "Induction step proven: SUCCESS!" in log and "FAIL" not in log and lengths:
        return int(lengths[-1]), spent
    return None, spent


def reachability(folder, budget):
    """Property-directed reachability on the bit-level miter."""
    script = (f"read_aiger miter.aig; strash; print_stats; scleanup; print_stats; "
              f"pdr -T {int(budget)}; print_status; write_status status.txt; write_cex -a cex.txt")
    spent = run(["yosys-abc", "-c", script], folder, "abc.log", budget + 60)
    log = (folder / "abc.log").read_text()
    status = (folder / "status.txt").read_text().split("\n")[0] if (folder / "status.txt").exists() else ""
    proved = re.search(r"Property proved", log) is not None
    frames = (re.findall(r"Frames = (-?\d+)", log) or ["none"])[-1]
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", log)
    if proved and not failed:
        return "proved", None, None, spent
    if failed:
        return "failed", int(failed.group(1)), int(failed.group(2)), spent
    raise Undecided(f"no answer from the engine in {spent:.0f} s "
                    f"(status '{status.strip()}', frame {frames}, {folder / 'abc.log'})")


def check(folder, checks, args, deadline, report, label):
    """k-induction first, then reachability for the rest of the budget."""
    limit = min(args.induction_budget, deadline - time.monotonic())
    length, spent = induction(folder, checks, args.depth, limit)
    if length:
        report.append(f"{label}: k-induction of length {length} proves every check ({spent:.0f} s)")
        return "proved", None, None
    report.append(f"{label}: k-induction of length {args.depth} gave no proof ({spent:.0f} s)")
    outcome, output, frame, spent = reachability(folder, deadline - time.monotonic())
    if outcome == "proved":
        report.append(f"{label}: reachability proves every check in every reachable state ({spent:.0f} s)")
    return outcome, output, frame


def lower(folder, name, duplicated, limit):
    """Miter in folder/name, with the given registers copied or all of the cone."""
    step = folder / name
    step.mkdir(exist_ok=True)
    for source in ("design.json", "lower.ys"):
        (step / source).write_bytes((folder / source).read_bytes())
    command = [sys.executable, str(SCRIPTS / "mutant_miter.py"), "--design", "design.json", "--out", "miter.json",
               "--checks", "checks.json"]
    if duplicated is None:
        command.append("--full")
    else:
        (step / "duplicate.txt").write_text("".join(f"{register}\n" for register in duplicated))
        command += ["--duplicate", "duplicate.txt"]
    run(command, step, "miter.log", limit)
    run(["yosys", "-q", "-s", "lower.ys"], step, "lower.log", limit)
    return step, json.loads((step / "checks.json").read_text())


def failing(step, checks, output, frame, report, label):
    inputs, outputs = read_map(step / "miter.map")
    entry = next(item for item in checks["checks"] if item["output"] == outputs[output][0])
    what = {"register": "next value differs", "lemma": "does not hold", "macro": "access differs",
            "output": "differs"}[entry["kind"]]
    report.append(f"{label}: {entry['kind']} {entry['name']} {entry['note']}".rstrip() + f" {what} in step {frame}")
    return entry, inputs


def prove(args, folder, report):
    deadline = time.monotonic() + args.budget
    mutant = CHANGES.get(args.number) or MUTANTS.get(int(args.number) if args.number.isdigit() else None, {})
    report.append(write_design(args.mutants, args.number, folder))
    run(["yosys", "-q", "-s", "prepare.ys"], folder, "prepare.log", min(600, args.budget))
    if mutant.get("banks"):
        report.append(f"bank models: {', '.join(str(bank) for bank in mutant['banks'])}, "
                      f"{free_values(folder)} free values")
        outcome, note = undefined_words(folder / "filter", args.broken_filter, 3, deadline - time.monotonic())
        report.append(note)
        if outcome != "PROVED":
            raise Undecided(note)

    # Registers that the lemmas compare between the copies start with a copy
    # in each design
    cells = json.loads((folder / "design.json").read_text())["modules"]["orw_engine"]["cells"]
    duplicated = []
    for pattern in mutant.get("copies", []):
        found = sorted(name for name, cell in cells.items()
                       if cell["type"].startswith(("$dff", "$adff", "$aldff")) and fnmatch.fnmatchcase(name, pattern))
        if not found:
            raise Undecided(f"no register matches '{pattern}'")
        duplicated += found
    if duplicated:
        report.append(f"copied from the start: {len(duplicated)} registers ({', '.join(duplicated)})")

    # Refinement: a shared register whose next value differs in a
    # counter-example is given a copy in each design, and the proof restarts
    for round_number in range(args.rounds):
        label = f"round {round_number}"
        if deadline - time.monotonic() < 30:
            raise Undecided(f"budget of {args.budget:.0f} s spent after {round_number} rounds")
        step, checks = lower(folder, f"round{round_number}", duplicated, deadline - time.monotonic())
        summary = checks["summary"]
        report.append(f"{label}: {summary['registers_touched']} registers reached, "
                      f"{summary['registers_duplicated']} copied, {summary['checks']} checks")
        outcome, output, frame = check(step, checks, args, deadline, report, label)
        if outcome == "proved":
            return "PROVED", report, step
        entry, inputs = failing(step, checks, output, frame, report, label)
        if entry["kind"] == "register":
            duplicated.append(entry["name"])
            continue
        if entry["kind"] == "lemma":
            raise Undecided(f"lemma {entry['name']} is not an invariant of the design")

        # An output or a macro access differs: the whole cone is copied and
        # the difference must show at an output
        step, checks = lower(folder, "full", None, deadline - time.monotonic())
        outcome, output, frame = check(step, checks, args, deadline, report, "full miter")
        if outcome == "proved":
            return "PROVED", report, step
        entry, inputs = failing(step, checks, output, frame, report, "full miter")
        if entry["kind"] == "output":
            return "DIFFERENT", report + trace(step, inputs), step
        raise Undecided(f"the copies differ at {entry['kind']} {entry['name']}, not at an output")
    raise Undecided(f"no proof after {args.rounds} rounds")


def undefined_words(folder, broken, depth, budget):
    """The filter's pixel and flags stay defined with X words outside valid cells."""
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    for name in ("rtl/orw_tables_pkg.sv", FILTER):
        lines = (ROOT / name).read_text().splitlines()
        if broken and name == FILTER:
            edit(lines, name, [FILTER_BROKEN])
        (folder / name).write_text("\n".join(lines) + "\n")
    defined = " ".join(f"-set-def {name}" for name in FILTER_INPUTS)
    (folder / "filter.ys").write_text(FILTER_CHECK.format(scripts=SCRIPTS, depth=depth, defined=defined))
    run(["yosys", "-s", "filter.ys"], folder, "filter.log", budget)
    log = (folder / "filter.log").read_text()
    if "Induction step proven: SUCCESS!" in log and "FAIL" not in log:
        return "PROVED", "filter: pixel and flags stay defined with undefined words outside valid cells"
    if "model found for base case: FAIL!" in log:
        return "DIFFERENT", f"filter: an undefined word reaches a check output ({folder / 'filter.log'})"
    raise Undecided(f"filter: no induction proof of length {depth} ({folder / 'filter.log'})")


def filter_check(args):
    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "verdict").unlink(missing_ok=True)
    key = "filter-broken" if args.broken else "filter"
    started = time.monotonic()
    try:
        verdict, note = undefined_words(folder, args.broken, args.depth, args.budget)
    except Undecided as reason:
        verdict, note = "UNDECIDED", str(reason)
    line = f"{label(key)}: {verdict}, {time.monotonic() - started:.0f} s, {folder}"
    (folder / "verdict").write_text(f"{line}\n  {note}\n")
    print(f"{line}\n  {note}")
    sys.exit(0 if verdict == "PROVED" else 1)


def label(key):
    return f"mutant {key}" if key.isdigit() else f"change {key}"


def verdicts(args):
    """First line of each verdict, and a failure unless every one is as expected."""
    status = 0
    for number in args.numbers:
        path = args.out / f"m{number}" / "verdict"
        lines = path.read_text().splitlines() if path.is_file() else []
        print(lines[0] if lines else f"{label(number)}: UNDECIDED, no verdict in {path}")
        if not lines or not lines[0].startswith(f"{label(number)}: {args.expect},"):
            status = 1
        elif args.expect == "DIFFERENT" and not any(line.startswith("  step 0:") for line in lines):
            print(f"{label(number)}: no trace in {path}")
            status = 1
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    single = commands.add_parser("prove")
    single.add_argument("--mutants", type=Path, help="sign-off's mutants folder, for a mutant of its table")
    single.add_argument("--number", required=True, help="mutant number, or the name of a change")
    single.add_argument("--out", required=True, type=Path)
    single.add_argument("--budget", type=float, default=1800)
    single.add_argument("--rounds", type=int, default=20)
    single.add_argument("--depth", type=int, default=2, help="longest induction")
    single.add_argument("--induction-budget", type=float, default=1500)
    single.add_argument("--broken-filter", action="store_true", help="filter check on a filter that is wrong")
    undefined = commands.add_parser("filter")
    undefined.add_argument("--out", required=True, type=Path)
    undefined.add_argument("--broken", action="store_true", help="filter that passes an invalid cell's pixel")
    undefined.add_argument("--depth", type=int, default=3)
    undefined.add_argument("--budget", type=float, default=600)
    summary = commands.add_parser("verdicts")
    summary.add_argument("--out", required=True, type=Path)
    summary.add_argument("--expect", required=True, choices=("PROVED", "DIFFERENT"))
    summary.add_argument("numbers", nargs="+")
    args = parser.parse_args()
    if args.command == "verdicts":
        verdicts(args)
    if args.command == "filter":
        filter_check(args)

    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "verdict").unlink(missing_ok=True)
    started = time.monotonic()
    report = []
    try:
        verdict, report, where = prove(args, folder, report)
    except Undecided as reason:
        verdict, where = "UNDECIDED", folder
        report.append(str(reason))
    spent = time.monotonic() - started
    lines = [f"{label(args.number)}: {verdict}, {spent:.0f} s, {where}"] + [f"  {line}" for line in report]
    (folder / "verdict").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PROVED" else 1)


if __name__ == "__main__":
    main()
