// ==============================================================================
// orw_shift_terrain_tb.sv : terrain memories kept through mode shift
// ==============================================================================

`timescale 1ns/1ps

module orw_shift_terrain_tb;

  // ---------------------------------------------------------------------------
  // Bench parts and vector file
  // ---------------------------------------------------------------------------

  localparam int     DMA_LATENCY    = 64;
  localparam int     REPORT_LIMIT   = 24;
  localparam longint FRAME_LIMIT_NS = 1_000_000;
  localparam string  DATA_FILE      = "tests/extra/orw_terrain_edge.hex";

  `include "orw_extra_bench.svh"
  `include "orw_extra_dma.svh"
  `include "orw_extra_vectors.svh"

  // ---------------------------------------------------------------------------
  // Terrain loads
  // ---------------------------------------------------------------------------

  // Terrain beats 192 to 287 hold post rows 12 to 17. Mode shift starts and
  // ends 16 beats away from them, so that a write still in flight at either
  // edge carries the patch itself.
  localparam int ROWS_FIRST   = 192;
  localparam int ROWS_LAST    = 287;
  localparam int SHIFT_MARGIN = 16;

  typedef enum int {PATCH, ROWS_INVERTED, ROWS_INVERTED_IN_SHIFT} load_t;

  load_t load         = PATCH;
  int    shifted_rows = 0;

  function automatic bit in_rows(logic [31:0] word, int beat);
    return word[31] && load != PATCH && beat >= ROWS_FIRST && beat <= ROWS_LAST;
  endfunction

  function automatic logic [63:0] beat_data(logic [31:0] word, int beat);
    return in_rows(word, beat) ? ~vector_beat(word, beat) : vector_beat(word, beat);
  endfunction

  // test_mode follows the beat on the fill port one cycle late, which the
  // margin covers. It changes just after a rising edge of core_clk, while the
  // latches of the clock gates are closed.
  always @(posedge core_clk) begin
    if (fill_valid && fill_ready && test_mode && in_rows(fill_word, fill_beat))
      shifted_rows++;
    test_mode <= load == ROWS_INVERTED_IN_SHIFT && fill_valid && fill_word[31]
                 && fill_beat >= ROWS_FIRST - SHIFT_MARGIN && fill_beat <= ROWS_LAST + SHIFT_MARGIN;
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  logic [31:0] frame_pixels [$];

  always @(posedge core_clk)
    if (core_rst_n && pix_valid && pix_ready)
      frame_pixels.push_back(pix_data);

  task automatic run_frame(input load_t terrain, input string name, output logic [31:0] pixels [$]);
    logic [31:0] word;

    load = terrain;
    frame_pixels.delete();
    // The first frame of the vectors, with its grid moved onto post rows 12
    // to 17 (U0 16.0 and V0 12.0)
    for (int n = 0; n < FRAME_WORDS; n++) begin
      case (n)
        2:       word = 32'h0040_1000;
        3:       word = 32'h0030_0C00;
        default: word = data[frames_base + 2 + n][31:0];
      endcase
      reg_wr(8'(4 + n), word);
    end
    start_frame(data[frames_base + 1][31:0], $sformatf("frame %s: ", name));
    pixels = frame_pixels;
  endtask

  function automatic int pixels_apart(logic [31:0] first [$], logic [31:0] second [$]);
    int count;
    count = 0;
    foreach (first[n])
      for (int q = 0; q < 4; q++)
        count += int'(n >= second.size() || first[n][8 * q +: 8] !== second[n][8 * q +: 8]);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Three frames take about 81 us.
  initial
    watch_run(1_000_000, "shift_terrain");

  logic [31:0] patch [$];
  logic [31:0] after_shift [$];
  logic [31:0] inverted [$];
  int          changed;
  int          reached;

  initial begin
    read_vectors();
    if (frames_base >= DATA_WORDS || data[frames_base + 1][31:0] !== 32'h0000_0003)
      fail($sformatf("%s unreadable, or its first frame does not start with LOAD_TERRAIN", DATA_FILE));

    reset_both();

    // The same frame three times: on the patch, after rows 12 to 17 came
    // inverted in mode shift, and with them inverted in mode func.
    run_frame(PATCH, "patch", patch);
    run_frame(ROWS_INVERTED_IN_SHIFT, "after shift", after_shift);
    run_frame(ROWS_INVERTED, "inverted", inverted);

    if (patch.size() == 0 || after_shift.size() != patch.size() || inverted.size() != patch.size())
      fail($sformatf("output beats: %0d on the patch, %0d after shift, %0d inverted", patch.size(),
                     after_shift.size(), inverted.size()));
    if (shifted_rows != ROWS_LAST - ROWS_FIRST + 1)
      fail($sformatf("%0d beats of rows 12 to 17 taken in mode shift, expected %0d", shifted_rows,
                     ROWS_LAST - ROWS_FIRST + 1));

    // Chip selects are inactive in mode shift, so the patch must not change.
    changed = pixels_apart(patch, after_shift);
    if (changed != 0)
      fail($sformatf("%0d pixels change after terrain beats in mode shift, expected none", changed));

    // Without pixels that read rows 12 to 17 the case would prove nothing.
    reached = pixels_apart(patch, inverted);
    if (reached == 0)
      fail("no pixel changes when rows 12 to 17 are inverted in mode func");

    finish_bench("shift_terrain", $sformatf("%0d beats a frame, %0d beats of rows 12 to 17 in mode shift, %0d pixels read them",
                                            patch.size(), shifted_rows, reached));
  end

endmodule
