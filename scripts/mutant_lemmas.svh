// ==============================================================================
// mutant_lemmas.svh : invariants of the design for the mutant proofs
// ==============================================================================

// Included at the end of module orw_engine. Each mutant_lemma input must be 1
// in every reachable state, and the proof shows it together with the mutant.

`ifdef LEMMA_PIPE

  // ---------------------------------------------------------------------------
  // Stages from H1 to F, in the order that a cell passes them
  // ---------------------------------------------------------------------------

  localparam int LEMMA_STAGES = 17;

  logic [LEMMA_STAGES-1:0] lemma_cell;
  logic [LEMMA_STAGES-1:0] lemma_last;
  logic [4:0]              lemma_inflight;

  assign lemma_cell = {u_resampler.f_cell, u_resampler.stage_cell[4], u_resampler.stage_cell[3],
                       u_resampler.stage_cell[2], u_resampler.stage_cell[1], u_tiles.b_cell,
                       u_proj.t_cell, u_proj.d1_cell, u_proj.r3_cell, u_proj.r2_cell, u_proj.r1_cell,
                       u_proj.p2_cell, u_proj.p1_cell, u_height.h_cell, u_height.h3_cell,
                       u_height.h2_cell, u_height.h1_cell};
  assign lemma_last = {u_resampler.f_last, u_resampler.stage_last[4], u_resampler.stage_last[3],
                       u_resampler.stage_last[2], u_resampler.stage_last[1], u_tiles.b_last,
                       u_proj.t_last, u_proj.d1_last, u_proj.r3_last, u_proj.r2_last, u_proj.r1_last,
                       u_proj.p2_last, u_proj.p1_last, u_height.h_last, u_height.h3_last,
                       u_height.h2_last, u_height.h1_last};

  always_comb begin
    lemma_inflight = '0;
    for (int stage = 0; stage < LEMMA_STAGES; stage++)
      lemma_inflight += 5'(lemma_cell[stage]);
  end

  // ---------------------------------------------------------------------------
  // Frame size and positions of the walker and of the beats taken
  // ---------------------------------------------------------------------------

  localparam int       LEMMA_OUT_CELLS   = 32;
  localparam bit [2:0] LEMMA_LOAD        = 3'd1;
  localparam bit [2:0] LEMMA_FRAME_START = 3'd5;
  localparam bit [2:0] LEMMA_WALK        = 3'd6;
  localparam bit [2:0] LEMMA_DRAIN       = 3'd7;

  logic [15:0] lemma_width;
  logic [10:0] lemma_height;
  logic [9:0]  lemma_rows_apart;
  logic [15:0] lemma_ahead;
  logic        lemma_walk;
  logic        lemma_drain;
  logic        lemma_frame;

  assign lemma_width  = 16'({1'b0, u_walker.width4_last} + 9'd1) << 2;
  assign lemma_height = {1'b0, u_walker.height_last} + 11'd1;
  assign lemma_walk   = u_walker.state == LEMMA_WALK;
  assign lemma_drain  = u_walker.state == LEMMA_DRAIN;
  assign lemma_frame  = lemma_walk | lemma_drain;

  // Grid rows between the walker and the beats taken, and the cells that
  // the walker has issued beyond the beats taken
  assign lemma_rows_apart = u_walker.row - u_walker.beat_row;
  assign lemma_ahead      = 16'd4 * 16'(u_out.beats_held) + 16'(u_out.lane) + 16'(lemma_inflight);

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------

  // Cells ahead of the beats taken are in the held beats, the open beat or
  // the stages. The walker is at most eight rows ahead, because the credits
  // allow 32 cells and a row has at least four.
  mutant_lemma u_lemma_rows (.holds(!lemma_frame || lemma_rows_apart <= 10'd8));
  mutant_lemma u_lemma_count (
    .holds(!lemma_frame
           || 16'd4 * 16'(u_walker.beat_column) + lemma_ahead
              == 16'(lemma_rows_apart[3:0]) * lemma_width + 16'(u_walker.column))
  );

  // The walker stays inside the frame and stops after its last row
  mutant_lemma u_lemma_walk (
    .holds(!lemma_walk || ({1'b0, u_walker.row} < lemma_height && 16'(u_walker.column) < lemma_width
                           && u_walker.beat_row <= u_walker.row && !u_walker.beats_done))
  );
  mutant_lemma u_lemma_drain (
    .holds(!lemma_drain || (u_walker.row == lemma_height[9:0] && u_walker.column == '0))
  );

  // The beats stay inside the frame and stop after its last row
  mutant_lemma u_lemma_beat (
    .holds(!lemma_frame
           || (u_walker.beats_done ? u_walker.beat_row == lemma_height[9:0] && u_walker.beat_column == '0
                                   : {1'b0, u_walker.beat_row} < lemma_height
                                     && 16'(u_walker.beat_column) < lemma_width >> 2))
  );

  // Outside a frame every stage and the buffer are empty
  mutant_lemma u_lemma_empty (
    .holds(lemma_frame || (lemma_inflight == '0 && u_out.lane == '0 && u_out.beats_held == '0))
  );

  // Credits count the free places of the output buffer
  mutant_lemma u_lemma_credits (.holds(16'(u_walker.credits) + lemma_ahead == 16'(LEMMA_OUT_CELLS)));

  // The last cell of a frame has no cell behind it
  for (genvar stage = 0; stage < LEMMA_STAGES; stage++) begin : g_lemma_last
    if (stage == 0) begin : g_first
      mutant_lemma u_lemma_last (.holds(!(lemma_cell[stage] && lemma_last[stage]) || lemma_drain));
    end else begin : g_later
      mutant_lemma u_lemma_last (
        .holds(!(lemma_cell[stage] && lemma_last[stage]) || (lemma_drain && lemma_cell[stage-1:0] == '0))
      );
    end
  end

`endif

// The frame lemmas use the state values of the pipe lemmas
`ifdef LEMMA_FRAME

  // ---------------------------------------------------------------------------
  // Tile manager between frames
  // ---------------------------------------------------------------------------

  logic lemma_between;
  logic lemma_opening;

  assign lemma_between = !(u_walker.state == LEMMA_WALK || u_walker.state == LEMMA_DRAIN);
  assign lemma_opening = u_walker.state == LEMMA_LOAD || u_walker.state == LEMMA_FRAME_START;

  // No candidate or prefetch point is held between frames
  mutant_lemma u_lemma_candidate (
    .holds(!lemma_between || (!u_tiles.u_request.candidate_valid && !u_tiles.u_request.prefetch_valid))
  );

  // Row-use flags and prefetch marks are clear as a frame opens
  mutant_lemma u_lemma_flags (
    .holds(!lemma_opening || (u_tiles.used_this_row == '0 && u_tiles.used_last_row == '0
                              && u_tiles.ahead_end == '0))
  );

`endif

`ifdef LEMMA_SLOT

  // ---------------------------------------------------------------------------
  // Slots of tile orders, compared between the two copies
  // ---------------------------------------------------------------------------

  // The slot of a terrain order is never read, so the copies need agree only
  // where the request or the queue entry holds an image order
  mutant_pair u_pair_request (
    .when  (!u_tiles.u_request.treq_terrain),
    .value (8'(u_tiles.u_request.treq_slot))
  );

  for (genvar entry = 0; entry < 8; entry++) begin : g_pair_order
    mutant_pair u_pair_order (
      .when  (!u_tiles.u_fill.order_terrain_q[entry]),
      .value (8'(u_tiles.u_fill.order_slot_q[entry]))
    );
  end

`endif
