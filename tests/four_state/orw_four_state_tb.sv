`timescale 1ns / 1ps

// ==============================================================================
// orw_four_state_tb.sv : control outputs known after reset
// ==============================================================================

module orw_four_state_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD  = 40.0;
  localparam real RESET_NS    = 320.0;
  localparam int  RUN_CYCLES  = 40;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic          core_clk      = 1'b0;
  logic          reg_clk       = 1'b0;
  logic          core_rst_n    = 1'b1;
  logic          reg_rst_n     = 1'b1;

  logic          reg_req       = 1'b0;
  logic          reg_write     = 1'bx;
  logic [7:0]    reg_addr      = 'x;
  logic [31:0]   reg_wdata     = 'x;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  logic          fill_valid    = 1'b0;
  logic [63:0]   fill_data     = 'x;
  wire           fill_ready;
  wire           treq_valid;
  wire  [31:0]   treq_data;
  logic          treq_ready    = 1'b1;

  wire           pix_valid;
  wire  [31:0]   pix_data;
  logic          pix_ready     = 1'b1;

  logic          trk_in_valid  = 1'bx;
  logic [127:0]  trk_in_data   = 'x;
  wire           trk_out_valid;
  wire  [127:0]  trk_out_data;

  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [7:0]    scan_in       = 'x;
  wire  [7:0]    scan_out;

  orw_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .treq_valid    (treq_valid),
    .treq_data     (treq_data),
    .treq_ready    (treq_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_out_valid (trk_out_valid),
    .trk_out_data  (trk_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The register clock is offset so that no edge of the two clocks meets.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic check_core = 1'b0;
  logic check_reg  = 1'b0;
  logic check_trk  = 1'b0;
  int   unknown    = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic note(string name, string value);
    unknown++;
    if (unknown <= 20)
      $display("FAIL  %s is %s at %t", name, value, $realtime);
  endtask

  // Outputs are sampled in the middle of their clock's cycle.
  always @(negedge core_clk) begin
    if (check_core) begin
      if ($isunknown(fill_ready))
        note("fill_ready", $sformatf("%b", fill_ready));
      if ($isunknown(treq_valid))
        note("treq_valid", $sformatf("%b", treq_valid));
      if ($isunknown(pix_valid))
        note("pix_valid", $sformatf("%b", pix_valid));
    end
    if (check_trk && $isunknown(trk_out_valid))
      note("trk_out_valid", $sformatf("%b", trk_out_valid));
    if ($time > 0 && $isunknown(scan_out))
      note("scan_out", $sformatf("%b", scan_out));
  end

  always @(negedge reg_clk) begin
    if (check_reg && $isunknown(reg_ack))
      note("reg_ack", $sformatf("%b", reg_ack));
  end

  // The pass-through has no reset. Its valid is checked from two cycles
  // after trk_in_valid is first driven, and then toggles.
  initial begin
    repeat (3) @(negedge core_clk);
    trk_in_valid = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    check_trk = 1'b1;
    forever begin
      @(negedge core_clk);
      trk_in_valid = $urandom_range(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each reset is held for the specification's minimum length. Its domain's
  // outputs are checked from the second edge of its clock on.
  task automatic apply_reset(bit core, bit regs);
    realtime start;
    start = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    fork
      if (core) begin
        repeat (2) @(posedge core_clk);
        check_core = 1'b1;
      end
      if (regs) begin
        repeat (2) @(posedge reg_clk);
        check_reg = 1'b1;
      end
    join
    #(RESET_NS - ($realtime - start));
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  // The core alone is reset while the register port runs from its own
  // reset, because a core that takes a start from an unknown register file
  // is unknown whatever its reset does.
  string which;

  initial begin
    if (!$value$plusargs("reset=%s", which))
      which = "both";
    repeat (4) @(posedge reg_clk);

    case (which)
      "both": begin
        apply_reset(1'b1, 1'b1);
      end
      "core": begin
        apply_reset(1'b0, 1'b1);
        repeat (8) @(posedge reg_clk);
        apply_reset(1'b1, 1'b0);
      end
      "reg": begin
        apply_reset(1'b0, 1'b1);
      end
      default: begin
        $error("unknown reset case %s", which);
      end
    endcase
    repeat (RUN_CYCLES) @(posedge reg_clk);

    if (unknown == 0 && (check_core || check_reg)) begin
      $display("FOUR STATE PASS  reset=%s, core outputs %s, reg_ack %s",
               which, check_core ? "checked" : "not reset", check_reg ? "checked" : "not reset");
    end else begin
      $error("FOUR STATE FAIL  reset=%s, %0d unknown samples", which, unknown);
    end
    $finish;
  end

endmodule
