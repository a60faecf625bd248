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
}

STUBS = """\
(* blackbox *) module mutant_switch(output y); endmodule
(* blackbox, keep *) module mutant_lemma(input holds); endmodule
(* blackbox, keep *) module mutant_pair(input when, input [7:0] value); endmodule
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

# Flattened design with memories as registers and plain flip-flops only
PREPARE = """\
read_verilog -lib stubs.v
read_slang --top orw_engine --threads 1 --ignore-timing --ignore-assertions -I rtl -I {scripts} {files}
hierarchy -top orw_engine
proc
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


def write_design(mutants, number, folder):
    if number not in MUTANTS:
        raise Undecided(f"mutant {number} has no RTL edit here (known: {sorted(MUTANTS)})")
    mutant = MUTANTS[number]
    with (mutants / "mutants.csv").open(newline="") as handle:
        rows = {row["number"]: row for row in csv.DictReader(handle)}
    row = rows.get(str(number))
    if row is None:
        raise Undecided(f"mutant {number} is not listed in {mutants / 'mutants.csv'}")
    if not row["change"].startswith(mutant["site"] + ":"):
        raise Undecided(f"mutant {number} of the draw is '{row['change']}', not at {mutant['site']}")

    files = json.loads((ROOT / "design.json").read_text())["files"]
    (folder / "rtl").mkdir(exist_ok=True)
    site = mutant["site"].split(":")[0]
    for name in files:
        lines = (ROOT / name).read_text().splitlines()
        if name == site:
            for line, old, new in sorted(mutant["edits"], reverse=True):
                if lines[line - 1].strip() != old:
                    raise Undecided(f"{name}:{line} reads '{lines[line - 1].strip()}', not '{old}'")
                indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
                lines[line - 1] = indent + new
        if name == "rtl/orw_engine.sv" and mutant["lemmas"]:
            end = max(index for index, text in enumerate(lines) if text.strip() == "endmodule")
            lemmas = [f"`define {lemma}" for lemma in mutant["lemmas"]] + ['`include "mutant_lemmas.svh"']
            lines[end:end] = lemmas
        (folder / "rtl" / Path(name).name).write_text("\n".join(lines) + "\n")

    (folder / "stubs.v").write_text(STUBS)
    (folder / "prepare.ys").write_text(PREPARE.format(
        scripts=SCRIPTS, files=" ".join(f"rtl/{Path(name).name}" for name in files)))
    (folder / "lower.ys").write_text(LOWER)
    return row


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
    rows = [line.strip() for line in (folder / "cex.txt").read_text().splitlines()
            if len(line.strip()) == len(inputs) and set(line.strip()) <= set("01x")]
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
    row = write_design(args.mutants, args.number, folder)
    report.append(row["change"])
    run(["yosys", "-q", "-s", "prepare.ys"], folder, "prepare.log", min(600, args.budget))

    # Registers that the lemmas compare between the copies start with a copy
    # in each design
    cells = json.loads((folder / "design.json").read_text())["modules"]["orw_engine"]["cells"]
    duplicated = []
    for pattern in MUTANTS[args.number].get("copies", []):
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


def verdicts(args):
    """First line of each verdict, and a failure unless every one is as expected."""
    status = 0
    for number in args.numbers:
        path = args.out / f"m{number}" / "verdict"
        lines = path.read_text().splitlines() if path.is_file() else []
        print(lines[0] if lines else f"mutant {number}: UNDECIDED, no verdict in {path}")
        if not lines or not lines[0].startswith(f"mutant {number}: {args.expect},"):
            status = 1
        elif args.expect == "DIFFERENT" and not any(line.startswith("  step 0:") for line in lines):
            print(f"mutant {number}: no trace in {path}")
            status = 1
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    single = commands.add_parser("prove")
    single.add_argument("--mutants", required=True, type=Path)
    single.add_argument("--number", required=True, type=int)
    single.add_argument("--out", required=True, type=Path)
    single.add_argument("--budget", type=float, default=1800)
    single.add_argument("--rounds", type=int, default=20)
    single.add_argument("--depth", type=int, default=2, help="longest induction")
    single.add_argument("--induction-budget", type=float, default=600)
    summary = commands.add_parser("verdicts")
    summary.add_argument("--out", required=True, type=Path)
    summary.add_argument("--expect", required=True, choices=("PROVED", "DIFFERENT"))
    summary.add_argument("numbers", nargs="+", type=int)
    args = parser.parse_args()
    if args.command == "verdicts":
        verdicts(args)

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
    lines = [f"mutant {args.number}: {verdict}, {spent:.0f} s, {where}"] + [f"  {line}" for line in report]
    (folder / "verdict").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PROVED" else 1)


if __name__ == "__main__":
    main()
