// ==============================================================================
// orw_extra_bench.svh : ports, DMA, register master and resets of extra benches
// ==============================================================================
  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n  = 1'b1;

  always #6.25 core_clk = ~core_clk;
  always #20   reg_clk  = ~reg_clk;

  logic          reg_req       = 1'b0;
  logic          reg_write     = 1'b0;
  logic [7:0]    reg_addr      = '0;
  logic [31:0]   reg_wdata     = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  logic          trk_in_valid  = 1'b0;
  logic [127:0]  trk_in_data   = '0;

  logic          fill_valid    = 1'b0;
  logic [63:0]   fill_data     = '0;
  logic          fill_ready;
  logic          treq_valid;
  logic [31:0]   treq_data;
  logic          treq_ready    = 1'b1;

  logic          pix_valid;
  logic [31:0]   pix_data;
  logic          pix_ready     = 1'b1;

  logic          trk_out_valid;
  logic [127:0]  trk_out_data;

  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [7:0]    scan_in       = '0;
  logic [7:0]    scan_out;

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

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int     errors     = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR core cycle %0d (%0t): %s", core_cycle, $time, message);
    if (errors == REPORT_LIMIT)
      $display("NOTE further errors are counted but not printed");
  endfunction

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------
  // Register-port master
  // ---------------------------------------------------------------------------

  // Port inputs change 1 ns after a reg_clk edge, away from the sampling edge.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;

    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 16);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address 0x%02h", addr));
    rdata   = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < 16);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the access of address 0x%02h", addr));
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic watch_run(input longint limit_ns, input string name);
    #(limit_ns);
    fail($sformatf("run still going after %0d ns", limit_ns));
    $display("BENCH FAIL (%0d errors)", errors);
    $error("%s timed out", name);
    $finish;
  endtask

  task automatic finish_bench(input string name, input string summary);
    string described;
    described = summary == "" ? name : {name, ": ", summary};
    if (errors == 0) begin
      $display("PASS %s", described);
      $display("BENCH PASS");
    end else begin
      $display("ERROR %s failed with %0d errors%s", name, errors, summary == "" ? "" : {": ", summary});
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%s failed", name);
    end
    $finish;
  endtask
