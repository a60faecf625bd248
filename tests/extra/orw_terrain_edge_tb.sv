// ==============================================================================
// orw_terrain_edge_tb.sv : terrain reads at and beyond the patch edge
// ==============================================================================

`timescale 1ns/1ps

module orw_terrain_edge_tb;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  localparam string       DATA_FILE     = "tests/extra/orw_terrain_edge.hex";
  localparam logic [63:0] END_MARK      = 64'h0000_0000_454E_4400;

  // Q8.8 terrain positions of the last post column and row
  localparam int U_LAST = 63 * 256;
  localparam int V_LAST = 31 * 256;

  // DMA and time limits
  localparam int     DMA_LATENCY    = 64;
  localparam longint FRAME_LIMIT_NS = 1_000_000;
  localparam longint RUN_LIMIT_NS   = 4_000_000;
  localparam int     REPORT_LIMIT   = 24;

  // ---------------------------------------------------------------------------
  // Ports, DMA channel, register master and resets
  // ---------------------------------------------------------------------------

  `include "orw_extra_bench.svh"
  `include "orw_extra_dma.svh"

  `include "orw_extra_vectors.svh"

  // Frame blocks in the file, or 0 where its layout is broken
  function automatic int frames_in_data();
    int count;
    int beats;
    int n;

    if (image_width < 8 || image_width > 2048 || image_width % 8 != 0
        || image_height < 4 || image_height > 2048 || frames_base >= DATA_WORDS)
      return 0;
    count = int'(data[frames_base]);
    if (count < 1 || count > 16)
      return 0;

    n = frames_base + 1;
    for (int frame = 0; frame < count; frame++) begin
      if (n + 1 + FRAME_WORDS >= DATA_WORDS)
        return 0;
      beats = int'(data[n + 1 + FRAME_WORDS]);
      if (beats < 1 || beats > DATA_WORDS)
        return 0;
      n += 2 + FRAME_WORDS + beats;
    end
    return (n < DATA_WORDS && data[n] === END_MARK) ? count : 0;
  endfunction

  function automatic string posts(int q8);
    return $sformatf("%0d.%03d", q8 / 256, ((q8 % 256) * 1000 + 128) / 256);
  endfunction

  // ---------------------------------------------------------------------------
  // DMA model
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] beat_data(logic [31:0] word, int beat);
    return vector_beat(word, beat);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && treq_valid && treq_ready) begin
      if (treq_data[31] && treq_data !== 32'h8000_0000)
        fail($sformatf("terrain request 0x%08h, expected 0x80000000", treq_data));
      if (!treq_data[31] && (32 * int'(treq_data[5:0]) >= image_width
                             || 32 * int'(treq_data[11:6]) >= image_height))
        fail($sformatf("tile request 0x%08h lies outside the image", treq_data));
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  // Frame in flight
  int frame_number = 0;
  int frame_width  = 0;
  int frame_u0     = 0;
  int frame_du     = 0;
  int frame_v0     = 0;
  int frame_dv     = 0;
  int frame_beats  = 0;
  int expected_at  = 0;
  int beats_seen   = 0;

  // Checked pixels by terrain position
  int pixels_checked = 0;
  int u_between      = 0;
  int u_beyond       = 0;
  int v_between      = 0;
  int v_beyond       = 0;
  int corner_cells   = 0;

  // pix_ready falls for 1 to 41 cycles at random, so that the walker stops
  // issuing while cells near the patch edge are in flight.
  int ready_hold = 0;

  always @(posedge core_clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
      pix_ready <= 1'b0;
    end else if ($urandom_range(15) == 0) begin
      ready_hold = $urandom_range(40);
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    logic [31:0] expected;
    int          index;
    int          i;
    int          j;
    int          u;
    int          v;

    if (core_rst_n && pix_valid && pix_ready) begin
      if (beats_seen >= frame_beats) begin
        fail($sformatf("frame %0d: beat 0x%08h after the last expected beat %0d",
                       frame_number, pix_data, frame_beats));
      end else begin
        expected = data[expected_at + beats_seen][31:0];
        for (int q = 0; q < 4; q++) begin
          index = 4 * beats_seen + q;
          i     = index % frame_width;
          j     = index / frame_width;
          u     = (frame_u0 + i * frame_du) & 32'hFFFF;
          v     = (frame_v0 + j * frame_dv) & 32'hFFFF;
          pixels_checked++;
          if (u > U_LAST && u < U_LAST + 256)
            u_between++;
          if (u >= U_LAST + 256)
            u_beyond++;
          if (v > V_LAST && v < V_LAST + 256)
            v_between++;
          if (v >= V_LAST + 256)
            v_beyond++;
          if (u > U_LAST && v > V_LAST)
            corner_cells++;
          if (pix_data[8 * q +: 8] !== expected[8 * q +: 8])
            fail($sformatf("frame %0d cell (%0d,%0d) at u %s v %s: pixel 0x%02h, model 0x%02h",
                           frame_number, i, j, posts(u), posts(v), pix_data[8 * q +: 8],
                           expected[8 * q +: 8]));
        end
      end
      beats_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic run_frame(inout int at);
    logic [31:0] ctrl;

    ctrl = data[at][31:0];
    for (int n = 0; n < FRAME_WORDS; n++)
      reg_wr(8'(4 + n), data[at + 1 + n][31:0]);

    frame_width = 4 * int'(data[at + 1][9:2]);
    frame_u0    = int'(data[at + 3][13:0]);
    frame_du    = int'(data[at + 3][25:16]);
    frame_v0    = int'(data[at + 4][13:0]);
    frame_dv    = int'(data[at + 4][25:16]);
    frame_beats = int'(data[at + 1 + FRAME_WORDS]);
    expected_at = at + 2 + FRAME_WORDS;
    beats_seen  = 0;
    if (frame_beats != frame_width * int'(data[at + 1][25:16]) / 4)
      fail($sformatf("frame %0d holds %0d beats, its grid gives %0d", frame_number, frame_beats,
                     frame_width * int'(data[at + 1][25:16]) / 4));

    start_frame(ctrl, $sformatf("frame %0d: ", frame_number));
    if (beats_seen != frame_beats)
      fail($sformatf("frame %0d: %0d output beats, expected %0d", frame_number, beats_seen,
                     frame_beats));

    at = expected_at + frame_beats;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial
    watch_run(RUN_LIMIT_NS, "terrain_edge");

  int          frame_count;
  int          at;
  string       summary;

  initial begin
    read_vectors();
    frame_count  = frames_in_data();
    if (frame_count == 0)
      fail($sformatf("%s unreadable or cut short", DATA_FILE));

    reset_both();

    at = frames_base + 1;
    for (frame_number = 1; frame_number <= frame_count; frame_number++)
      run_frame(at);

    // A changed vector file must still reach both clamps.
    if (u_between == 0 || u_beyond == 0 || v_between == 0 || v_beyond == 0)
      fail($sformatf("cells above the last post: u %0d and %0d, v %0d and %0d, each must be above 0",
                     u_between, u_beyond, v_between, v_beyond));

    summary = {$sformatf("%0d frames, %0d pixels checked, ", frame_count, pixels_checked),
               $sformatf("u above 63.0 in %0d cells (%0d below 64.0), ", u_between + u_beyond, u_between),
               $sformatf("v above 31.0 in %0d cells (%0d below 32.0), ", v_between + v_beyond, v_between),
               $sformatf("%0d cells above both, %0d core cycles", corner_cells, core_cycle)};
    finish_bench("terrain_edge", summary);
  end

endmodule
