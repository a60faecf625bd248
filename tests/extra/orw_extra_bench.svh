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
  // DMA model
  // ---------------------------------------------------------------------------

  localparam int TILE_BEATS    = 128;
  localparam int TERRAIN_BEATS = 512;

  // Requests are answered in order, DMA_LATENCY cycles after each is taken,
  // with the beats of the bench's own beat_data. fill_word and fill_beat name
  // the beat on fill_data.
  logic [31:0] request_words [$];
  longint      request_cycles [$];
  logic [31:0] owed_words [$];
  longint      owed_due [$];
  int          owed_beat = 0;
  logic [31:0] fill_word = '0;
  int          fill_beat = 0;

  function automatic int beats_of(logic [31:0] word);
    return word[31] ? TERRAIN_BEATS : TILE_BEATS;
  endfunction

  // The channel is reset with core_rst_n, so nothing is owed after it.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owed_words.delete();
      owed_due.delete();
      owed_beat  = 0;
      fill_valid <= 1'b0;
      fill_data  <= '0;
    end else begin
      if (fill_valid && fill_ready) begin
        owed_beat++;
        if (owed_beat == beats_of(owed_words[0])) begin
          void'(owed_words.pop_front());
          void'(owed_due.pop_front());
          owed_beat = 0;
        end
      end

      if (treq_valid && treq_ready) begin
        request_words.push_back(treq_data);
        request_cycles.push_back(core_cycle);
        owed_words.push_back(treq_data);
        owed_due.push_back(core_cycle + longint'(DMA_LATENCY));
      end

      if (!(fill_valid && !fill_ready)) begin
        if (owed_words.size() > 0 && core_cycle >= owed_due[0]) begin
          fill_valid <= 1'b1;
          fill_data  <= beat_data(owed_words[0], owed_beat);
          fill_word  <= owed_words[0];
          fill_beat  <= owed_beat;
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and frames
  // ---------------------------------------------------------------------------

  // Both resets fall 1 ns in, ahead of the first clock edge, because the
  // flops start from random values and take their reset on the edge alone.
  task automatic reset_both();
    logic [31:0] status;
    int          polls;

    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (10) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;

    polls = 0;
    do begin
      reg_rd(8'h01, status);
      polls++;
    end while (status[4] && polls < 32);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000000", status));
  endtask

  // A start, then STATUS until BUSY falls
  task automatic start_frame(input logic [31:0] ctrl, input string name);
    logic [31:0] status;
    longint      start_time;
    bit          frame_ended;

    reg_wr(8'h00, ctrl);
    start_time = $time;

    frame_ended = 1'b0;
    while (!frame_ended && $time - start_time < FRAME_LIMIT_NS) begin
      reg_rd(8'h01, status);
      frame_ended = !status[0];
    end
    if (!frame_ended)
      fail($sformatf("%sBUSY still 1 after %0d ns", name, FRAME_LIMIT_NS));
    repeat (4) @(posedge core_clk);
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
