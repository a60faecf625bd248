// ==============================================================================
// orw_reset_start_tb.sv : idle ports after a reset from a random start
// ==============================================================================

`timescale 1ns/1ps

module orw_reset_start_tb;

  localparam int     REPORT_LIMIT   = 16, DMA_LATENCY = 16, IDLE_CYCLES = 2000;
  localparam longint RUN_LIMIT_NS   = 200_000;
  localparam longint FRAME_LIMIT_NS = 0;

  `include "orw_extra_bench.svh"
  `include "orw_extra_dma.svh"

  // ---------------------------------------------------------------------------
  // Idle monitor
  // ---------------------------------------------------------------------------

  // A core reset clears the pipeline and the request channel (interface 7.2),
  // so with no start written every stream stays quiet.
  bit watching      = 1'b0;
  int request_count = 0;
  int beat_count    = 0;
  int ready_count   = 0;

  always @(posedge core_clk) begin
    if (watching) begin
      if (treq_valid) begin
        if (request_count == 0)
          fail($sformatf("treq_valid with 0x%08h and no frame started", treq_data));
        request_count++;
      end
      if (pix_valid) begin
        if (beat_count == 0)
          fail($sformatf("pix_valid with 0x%08h and no frame started", pix_data));
        beat_count++;
      end
      if (fill_ready) begin
        if (ready_count == 0)
          fail("fill_ready with no request made");
        ready_count++;
      end
    end
  end

  // The DMA model answers with zero beats, and the frame limit above only
  // satisfies its frame task, since no request or frame is expected here.
  function automatic logic [63:0] beat_data(logic [31:0] word, int beat);
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] status;

    fork
      watch_run(RUN_LIMIT_NS, "reset_start");
    join_none

    reset_both();

    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    reg_rd(8'h01, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after %0d idle cycles, expected 0x00000000", status, IDLE_CYCLES));
    if (request_count + beat_count + ready_count != 0)
      fail($sformatf("%0d cycles of treq_valid, %0d of pix_valid and %0d of fill_ready while idle",
                     request_count, beat_count, ready_count));

    finish_bench("reset_start", $sformatf("%0d idle cycles after the core reset", IDLE_CYCLES));
  end

endmodule
