#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chain tracer and shift testbench generator
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["core_clk"] * 7 + ["reg_clk"]
PERIOD_NS = 40.0
MARKER = [1, 1, 1, 1, 1, 0]
TAIL = 64

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFERS = re.compile(r"^(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds\d|clkdlybuf4s\d+)$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATES = re.compile(r"^s?dlclkp$")
CELL_NAME = re.compile(r"^sky130_fd_sc_hd__(\w+?)_\d+$")

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)


def net_name(tokens):
    text = "".join(token[1:] if token.startswith("\\") else token for token in tokens)
    return text or None


def split_top(tokens, separator):
    parts, depth, current = [], 0, []
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, top):
        text = COMMENT.sub(lambda match: match.group(1) or " ", Path(path).read_text())
        tokens = TOKEN.findall(text)
        start = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "module" and net_name([tokens[index + 1]]) == top:
                start = index
                break
        if start is None:
            raise SystemExit(f"scan_shift: no module {top} in {path}")
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        statement = []
        for token in tokens[tokens.index(";", start) + 1:]:
            if token == "endmodule":
                break
            if token == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token)

    def read_statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = int(names[1]), int(names[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[close + 1:]
            for part in split_top(names, ","):
                name = net_name(part)
                bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                for bit in bits:
                    (self.inputs if keyword == "input" else self.outputs).add(bit)
                    if keyword == "input":
                        self.driver[bit] = ("port", bit)
        elif keyword == "assign":
            target, source = split_top(tokens[1:], "=")
            self.add_cell(f"assign {net_name(target)}", "assign",
                          {"A": net_name(source), "X": net_name(target)})
        elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
            cell, instance = keyword, net_name([tokens[1]])
            body = tokens[tokens.index("(") + 1:-1]
            pins = {}
            for part in split_top(body, ","):
                if len(part) >= 3 and part[0] == ".":
                    inner = part[part.index("(") + 1:-1]
                    if inner and "{" not in inner:
                        pins[part[1]] = net_name(inner)
            self.add_cell(instance, cell, pins)

    def add_cell(self, instance, cell, pins):
        self.cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if net is None or "'" in net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        cell = self.cells[instance][0]
        if cell == "assign":
            return "buffer"
        match = CELL_NAME.match(cell)
        base = match.group(1) if match else ""
        if BUFFERS.match(base):
            return "buffer"
        if INVERTERS.match(base):
            return "inverter"
        if CLOCK_GATES.match(base):
            return "clock_gate"
        if "SCD" in self.cells[instance][1] and "SCE" in self.cells[instance][1]:
            return "scan_flop"
        return "logic"

    def pin(self, instance, name):
        return self.cells[instance][1].get(name)

    # Port or flop behind a net, through buffers and inverters
    def source(self, net, clock=False):
        inverted = False
        for _ in range(256):
            if net is None or net not in self.driver:
                return ("undriven", net, inverted)
            instance, pin = self.driver[net]
            if instance == "port":
                return ("port", pin, inverted)
            kind = self.kind(instance)
            if kind == "scan_flop":
                return ("flop", instance, inverted != (pin == "Q_N"))
            if kind == "inverter":
                inverted = not inverted
                net = self.pin(instance, "A")
            elif kind == "buffer":
                net = self.pin(instance, "A")
            elif kind == "clock_gate" and clock:
                net = self.pin(instance, "CLK")
            else:
                return ("logic", instance, inverted)
        return ("logic", net, inverted)


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Walks back from scan_out through the scan inputs. The flops that it
# reaches count as chained even when the walk ends elsewhere than at scan_in,
# so that only the flops cut off by a break are reported as loose.
def trace(netlist, index, faults, chained):
    output = f"scan_out[{index}]"
    if output not in netlist.outputs:
        faults.append(f"chain {index}: no port {output}")
        return None
    flops, inversions, seen = [], [], set()
    kind, name, inverted = netlist.source(output)
    while kind == "flop":
        if name in seen:
            faults.append(f"chain {index}: loops at {name}")
            return None
        seen.add(name)
        chained.add(name)
        flops.append(name)
        inversions.append(inverted)
        kind, name, inverted = netlist.source(netlist.pin(name, "SCD"))
    if kind != "port" or name != f"scan_in[{index}]":
        faults.append(f"chain {index}: {output} traces back to {kind} {name}, not scan_in[{index}], "
                      f"after {len(flops)} flops")
        return None
    flops.reverse()
    inversions.append(inverted)
    inversions.reverse()

    clocks, edges = set(), []
    for flop in flops:
        kind, port, inverted = netlist.source(netlist.pin(flop, "CLK"), clock=True)
        clocks.add(port if kind == "port" else f"{kind} {port}")
        edges.append("fall" if inverted else "rise")
    wanted = CHAIN_CLOCKS[index]
    if clocks != {wanted}:
        faults.append(f"chain {index}: clocked by {', '.join(sorted(clocks))}, not {wanted} alone")

    # The bench drives a bit a quarter period after the rising edge and reads
    # scan_out three quarters after it. A falling-edge flop takes the bit half
    # a cycle sooner than a rising-edge one.
    arrival = 0.25
    for edge in edges:
        arrival = (arrival // 1 + 1) if edge == "rise" else ((arrival - 0.5) // 1 + 1.5)
    return {
        "index": index,
        "clock": wanted,
        "flops": len(flops),
        "latency": int(arrival // 1),
        "inverted": sum(inversions) % 2,
        "falling": edges.count("fall"),
        "first": flops[0] if flops else "-",
        "last": flops[-1] if flops else "-",
    }


def read_table(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        chains[int(fields[0])] = {
            "index": int(fields[0]), "clock": fields[1], "flops": int(fields[2]),
            "latency": int(fields[3]), "inverted": int(fields[4]), "falling": int(fields[5]),
            "first": fields[6], "last": fields[7],
        }
    return chains


def write_table(path, chains, scan_flops):
    lines = [f"{'chain':<6} {'clock':<9} {'flops':>6} {'latency':>8} {'inverted':>9} {'falling':>8}  first  last"]
    for chain in chains.values():
        lines.append(f"{chain['index']:<6} {chain['clock']:<9} {chain['flops']:>6} {chain['latency']:>8} "
                     f"{chain['inverted']:>9} {chain['falling']:>8}  {chain['first']}  {chain['last']}")
    lines.append(f"# {sum(chain['flops'] for chain in chains.values())} of {scan_flops} scan flops on a chain")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_bench(path, top, chains):
    count = len(CHAIN_CLOCKS)
    present = [1 if index in chains else 0 for index in range(count)]
    latency = [chains[index]["latency"] if index in chains else 0 for index in range(count)]
    inverted = [chains[index]["inverted"] if index in chains else 0 for index in range(count)]
    on_reg = [1 if clock == "reg_clk" else 0 for clock in CHAIN_CLOCKS]
    longest = max(latency + [1])
    core_longest = max([value for value, reg in zip(latency, on_reg) if not reg] + [1])
    reg_longest = max([value for value, reg in zip(latency, on_reg) if reg] + [1])
    marker = "".join(str(bit) for bit in MARKER)
    Path(path).write_text(f"""\
`timescale 1ns / 1ps

// ==============================================================================
// {Path(path).name} : scan shift bench, written by scripts/scan_shift.py
// ==============================================================================

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  localparam int         CHAINS   = {count};
  localparam real        PERIOD   = {PERIOD_NS};
  localparam int         TAIL     = {TAIL};
  localparam bit [5:0]   MARKER   = 6'b{marker};
  localparam int         PRESENT  [CHAINS] = {sv_list(present)};
  localparam int         LATENCY  [CHAINS] = {sv_list(latency)};
  localparam int         INVERTED [CHAINS] = {sv_list(inverted)};
  localparam int         ON_REG   [CHAINS] = {sv_list(on_reg)};

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          reg_clk  = 1'b0;
  logic          core_run = 1'b0;
  logic          reg_run  = 1'b0;
  logic [7:0]    scan_in  = '0;
  wire  [7:0]    scan_out;

  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           fill_ready;
  wire           treq_valid;
  wire  [31:0]   treq_data;
  wire           pix_valid;
  wire  [31:0]   pix_data;
  wire           trk_out_valid;
  wire  [127:0]  trk_out_data;

  {top} dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'h00),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fill_valid    (1'b0),
    .fill_data     (64'h0),
    .fill_ready    (fill_ready),
    .treq_valid    (treq_valid),
    .treq_data     (treq_data),
    .treq_ready    (1'b0),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (1'b0),
    .trk_in_valid  (1'b0),
    .trk_in_data   (128'h0),
    .trk_out_valid (trk_out_valid),
    .trk_out_data  (trk_out_data),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) core_clk = core_run & ~core_clk;
  always #(PERIOD / 2) reg_clk  = reg_run & ~reg_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // The marker leads, then 0011 repeats, so that only the right delay
  // matches the whole stream. The stream starts at another point of 0011
  // for each chain and is inverted for chains 4 to 7 and in phase 2, so that
  // no two chains or phases carry the same bits.
  function automatic logic pattern(int position, int chain, int phase);
    logic bit_value;
    if (position < 6)
      bit_value = MARKER[5 - position];
    else
      bit_value = ((position - 6 + chain) % 4) >= 2;
    return bit_value ^ logic'(chain >= 4) ^ logic'(phase == 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift phases
  // ---------------------------------------------------------------------------

  int faults = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= 40)
      $display("FAIL  %s", text);
  endtask

  // Each clock that runs moves its chains by one bit a cycle. A chain whose
  // clock is stopped must hold its output.
  task automatic shift(int phase, logic run_core, logic run_reg, int cycles);
    logic expected;
    logic held     [CHAINS];
    logic observed [CHAINS][];
    int   moves    [CHAINS];
    int   seen     [CHAINS];

    foreach (observed[chain]) begin
      observed[chain] = new[cycles];
      moves[chain]    = 0;
      seen[chain]     = -1;
    end

    @(posedge core_clk or posedge reg_clk);
    #(PERIOD / 4);
    foreach (held[chain])
      held[chain] = scan_out[chain];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(cycle, chain, phase);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (scan_out[chain] !== held[chain])
          moves[chain]++;
        held[chain] = scan_out[chain];
      end
      #(PERIOD / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic runs;
      int   errors;
      runs = ON_REG[chain] ? run_reg : run_core;
      if (!PRESENT[chain]) begin
        fault($sformatf("phase %0d chain %0d: no chain was traced", phase, chain));
        continue;
      end
      if (!runs) begin
        if (moves[chain] != 0)
          fault($sformatf("phase %0d chain %0d: scan_out[%0d] moved %0d times with its clock stopped",
                          phase, chain, chain, moves[chain]));
        continue;
      end

      // Delay at which the marker first appears, for the report
      for (int delay = 0; delay + 6 <= cycles && seen[chain] < 0; delay++) begin
        logic found;
        found = 1'b1;
        for (int position = 0; position < 6; position++)
          if (observed[chain][delay + position] !== (pattern(position, chain, phase) ^ logic'(INVERTED[chain])))
            found = 1'b0;
        if (found)
          seen[chain] = delay;
      end

      errors = 0;
      for (int cycle = LATENCY[chain]; cycle < cycles; cycle++) begin
        expected = pattern(cycle - LATENCY[chain], chain, phase) ^ logic'(INVERTED[chain]);
        if (observed[chain][cycle] !== expected)
          errors++;
      end
      if (errors != 0)
        fault($sformatf("phase %0d chain %0d: %0d of %0d bits wrong, expected delay %0d, %s",
                        phase, chain, errors, cycles - LATENCY[chain], LATENCY[chain],
                        seen[chain] < 0 ? "marker not seen" : $sformatf("marker seen at %0d", seen[chain])));
      else
        $display("PASS  phase %0d chain %0d: %0d bits after a delay of %0d cycles",
                 phase, chain, cycles - LATENCY[chain], LATENCY[chain]);
    end
  endtask

  initial begin
    core_run = 1'b1;
    reg_run  = 1'b1;
    repeat (4) @(posedge core_clk);

    // Both clocks, then each clock alone
    shift(1, 1'b1, 1'b1, {longest} + TAIL);
    reg_run = 1'b0;
    shift(2, 1'b1, 1'b0, {core_longest} + TAIL);
    reg_run  = 1'b1;
    core_run = 1'b0;
    shift(3, 1'b0, 1'b1, {reg_longest} + TAIL);

    if (faults == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
""")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift testbench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="orw_engine")
    parser.add_argument("--out", required=True, help="folder for chains.txt and scan_shift_tb.sv")
    parser.add_argument("--expect", help="chain table of another netlist, whose delays the testbench then expects")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    scan_flops = {name for name in netlist.cells if netlist.kind(name) == "scan_flop"}

    # Spare flops stay off the chains by design and are counted apart.
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    faults = []
    chains = {}
    chained = set()
    for index in range(len(CHAIN_CLOCKS)):
        chain = trace(netlist, index, faults, chained)
        if chain is not None:
            chains[index] = chain

    loose = sorted(scan_flops - chained)
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {' '.join(loose[:3])}")
    chained_spares = sorted(spare_flops & chained)
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain, such as {' '.join(chained_spares[:3])}")
    chained -= spare_flops

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / "chains.txt", chains, len(scan_flops))
    expected = read_table(args.expect) if args.expect else chains
    write_bench(out / "scan_shift_tb.sv", args.top, expected)

    for chain in chains.values():
        print(f"chain {chain['index']}: {chain['flops']} flops on {chain['clock']}, delay {chain['latency']}"
              f"{', inverted' if chain['inverted'] else ''}")
    for text in faults:
        print(f"FAIL  {text}")
    print(f"{len(chains)} of {len(CHAIN_CLOCKS)} chains whole, {len(chained)} of {len(scan_flops)} scan flops reached, "
          f"{len(spare_flops)} spare flops kept apart, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
