// ==============================================================================
// orw_victim_tb.sv : victim order and prefetch mark of a demand eviction
// ==============================================================================

`timescale 1ns/1ps

module orw_victim_tb;

  // ---------------------------------------------------------------------------
  // Case geometry
  // ---------------------------------------------------------------------------

  // Depth 2^19 and focal length 256 give 2048 camera units a pixel, so a
  // step of 6144 is exactly 3.0 pixels a cell and the reciprocal is exact
  // but for its last bit. The half-pixel origin keeps that bit from moving
  // any x_int or y_int.
  //
  // Cell (0, 0) projects to (30.5, 38.5). Each row of windows straddles tile
  // columns 0 and 1, and three of the four prefetch points fall in column 2,
  // which no window reads. Grid row 51 is the first whose windows reach tile
  // row 6, and grid rows 65 and 66 are the only rows that prefetch tile row 7.
  localparam int GRID_WIDTH   = 4;
  localparam int GRID_HEIGHT  = 131;
  localparam int IMAGE_WIDTH  = 128;
  localparam int IMAGE_HEIGHT = 2048;
  localparam int DEPTH        = 524288;
  localparam int FOCAL        = 256;
  localparam int CENTRE_X     = 64;
  localparam int CENTRE_Y     = 1024;
  localparam int UNITS        = DEPTH / FOCAL;
  localparam int STEP         = 3 * UNITS;
  localparam int ORIGIN_X_Q8  = 7808;
  localparam int ORIGIN_Y_Q8  = 9856;
  localparam int POSE_AX      = (ORIGIN_X_Q8 - 256 * CENTRE_X) * UNITS / 256;
  localparam int POSE_AY      = (ORIGIN_Y_Q8 - 256 * CENTRE_Y) * UNITS / 256;
  localparam int ZMIN         = 4096;

  localparam logic [31:0] PREFETCH_WORD = 32'h41FF_8020;
  localparam logic [31:0] CTRL_START    = 32'h0000_0003;

  // Expected requests
  localparam int          REQUEST_TOTAL = 36;
  localparam int          MARKED_INDEX  = 24;
  localparam logic [31:0] MARKED_WORD   = 32'h4000_01C2;
  localparam int          BEAT_TOTAL    = GRID_WIDTH * GRID_HEIGHT / 4;

  // DMA and time limits
  localparam int     DMA_LATENCY    = 64;
  localparam longint FRAME_LIMIT_NS = 2_000_000;
  localparam int     REPORT_LIMIT   = 64;

  // ---------------------------------------------------------------------------
  // Ports, DMA channel, register master and resets
  // ---------------------------------------------------------------------------

  `include "orw_extra_bench.svh"
  `include "orw_extra_dma.svh"

  // ---------------------------------------------------------------------------
  // DMA model
  // ---------------------------------------------------------------------------

  // Terrain is flat, and an image pixel is a ramp in x and y.
  function automatic logic [63:0] beat_data(logic [31:0] word, int beat);
    logic [63:0] data;
    int          x;
    int          y;
    data = '0;
    if (!word[31]) begin
      x = 32 * int'(word[5:0]) + 8 * (beat % 4);
      y = 32 * int'(word[11:6]) + beat / 4;
      for (int q = 0; q < 8; q++)
        data[8 * q +: 8] = 8'(x + q + 2 * y);
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  int beats_seen   = 0;
  int invalid_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && pix_valid && pix_ready) begin
      beats_seen <= beats_seen + 1;
      for (int q = 0; q < 4; q++)
        if (pix_data[8 * q +: 8] == 8'h00 && invalid_seen < 4) begin
          fail($sformatf("beat %0d gives pixel 0 for cell %0d, every cell is valid", beats_seen, q));
          invalid_seen++;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    reset_both();

    // Grid, image and terrain mapping, DU 1.0 and DV 0.23 posts a cell
    reg_wr(8'h04, (32'(GRID_HEIGHT) << 16) | 32'(GRID_WIDTH));
    reg_wr(8'h05, (32'(IMAGE_HEIGHT) << 16) | 32'(IMAGE_WIDTH));
    reg_wr(8'h06, 32'h0100_0000);
    reg_wr(8'h07, 32'h003C_0000);

    // Pose A, U, V and H
    reg_wr(8'h08, 32'(POSE_AX) & 32'h00FF_FFFF);
    reg_wr(8'h09, 32'(POSE_AY) & 32'h00FF_FFFF);
    reg_wr(8'h0A, 32'(DEPTH));
    reg_wr(8'h0B, 32'(STEP));
    reg_wr(8'h0C, 32'h0);
    reg_wr(8'h0D, 32'h0);
    reg_wr(8'h0E, 32'h0);
    reg_wr(8'h0F, 32'(STEP));
    reg_wr(8'h10, 32'h0);
    reg_wr(8'h11, 32'h0);
    reg_wr(8'h12, 32'h0);
    reg_wr(8'h13, 32'h0);

    // Intrinsics, limits and prefetch
    reg_wr(8'h14, (32'(16 * FOCAL) << 16) | 32'(16 * FOCAL));
    reg_wr(8'h15, (32'(16 * CENTRE_Y) << 16) | 32'(16 * CENTRE_X));
    reg_wr(8'h16, 32'(ZMIN));
    reg_wr(8'h17, 32'h4);
    reg_wr(8'h18, PREFETCH_WORD);

    start_frame(CTRL_START, "");

    // Requests
    if (request_words.size() != REQUEST_TOTAL)
      fail($sformatf("%0d requests, expected %0d", request_words.size(), REQUEST_TOTAL));
    if (request_words.size() < MARKED_INDEX)
      fail($sformatf("no request %0d, expected 0x%08h (tile column 2, row 7)", MARKED_INDEX, MARKED_WORD));
    else if (request_words[MARKED_INDEX - 1] !== MARKED_WORD)
      fail($sformatf("request %0d is 0x%08h, expected 0x%08h (tile column 2, row 7)",
                     MARKED_INDEX, request_words[MARKED_INDEX - 1], MARKED_WORD));
    if (beats_seen != BEAT_TOTAL)
      fail($sformatf("%0d output beats, expected %0d", beats_seen, BEAT_TOTAL));

    if (errors != 0 || $test$plusargs("requests"))
      foreach (request_words[n])
        $display("REQUEST %2d cycle %6d 0x%08h %s column %0d row %0d", n + 1, request_cycles[n],
                 request_words[n], request_words[n][31] ? "terrain" : "tile",
                 request_words[n][5:0], request_words[n][11:6]);

    finish_bench("victim_order", "");
  end

endmodule
