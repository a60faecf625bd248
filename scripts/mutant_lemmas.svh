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

`ifdef LEMMA_BANK

  // ---------------------------------------------------------------------------
  // Lookup of the last warp read's tiles on the slot table as it stands
  // ---------------------------------------------------------------------------

  // LEMMA_BANKS names the banks whose macros are modelled
  localparam bit [7:0] LEMMA_MODELLED = `LEMMA_BANKS;

  logic [5:0]      lemma_last_column;
  logic [5:0]      lemma_last_row;
  logic            lemma_last_column_cross;
  logic            lemma_last_row_cross;
  logic [1:0][7:0] lemma_column_match;
  logic [1:0][7:0] lemma_row_match;
  logic [3:0][2:0] lemma_tile_slot;
  logic            lemma_any_resident;

  assign {lemma_last_column, lemma_last_row, lemma_last_column_cross, lemma_last_row_cross} = u_tiles.last_tiles;
  assign lemma_any_resident = u_tiles.slot_resident != '0;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      lemma_column_match[0][slot] = u_tiles.slot_column[slot] == lemma_last_column;
      lemma_column_match[1][slot] = lemma_last_column_cross ? u_tiles.slot_column_before[slot] == lemma_last_column
                                                            : lemma_column_match[0][slot];
      lemma_row_match[0][slot]    = u_tiles.slot_row[slot] == lemma_last_row;
      lemma_row_match[1][slot]    = lemma_last_row_cross ? u_tiles.slot_row_before[slot] == lemma_last_row
                                                         : lemma_row_match[0][slot];
    end
    for (int tile = 0; tile < 4; tile++) begin
      lemma_tile_slot[tile][0] = |(lemma_column_match[tile % 2] & lemma_row_match[tile / 2]
                                   & u_tiles.slot_resident & 8'b1010_1010);
      lemma_tile_slot[tile][1] = |(lemma_column_match[tile % 2] & lemma_row_match[tile / 2]
                                   & u_tiles.slot_resident & 8'b1100_1100);
      lemma_tile_slot[tile][2] = |(lemma_column_match[tile % 2] & lemma_row_match[tile / 2]
                                   & u_tiles.slot_resident & 8'b1111_0000);
    end
  end

  // ---------------------------------------------------------------------------
  // Held words of each modelled bank
  // ---------------------------------------------------------------------------

  // A held word is the word of the bank at the address that the port read
  // last, and that address is the one the last tiles and sums look up. The
  // lookup may differ only while no slot is resident, which no frame start
  // ends without a fill. With LEMMA_FILL a port 1 word counts only while the
  // slot of its address is resident, because a fill writes no resident slot.
  for (genvar bank = 0; bank < 8; bank++) begin : g_lemma_bank
    if (LEMMA_MODELLED[bank]) begin : g_modelled
      logic [3:0] select1;
      logic [3:0] select0;
      logic [2:0] slot1;
      logic [2:0] slot0;
      logic [9:0] lookup1;
      logic [9:0] lookup0;
      logic [1:0] held;
      logic [1:0] clocked;
      logic       resident1;
      logic [6:0] holds;

      assign select1 = 4'b0001 << {u_tiles.g_bank[bank].last_row_sum1[5], u_tiles.g_bank[bank].last_column_sum[5]};
      assign select0 = 4'b0001 << {u_tiles.g_bank[bank].last_row_sum0[5], u_tiles.g_bank[bank].last_column_sum[5]};

      always_comb begin
        slot1 = '0;
        slot0 = '0;
        for (int tile = 0; tile < 4; tile++) begin
          slot1 |= {3{select1[tile]}} & lemma_tile_slot[tile];
          slot0 |= {3{select0[tile]}} & lemma_tile_slot[tile];
        end
      end

      assign lookup1   = {slot1, u_tiles.g_bank[bank].last_row_sum1[4:0], u_tiles.g_bank[bank].last_column_sum[4:3]};
      assign lookup0   = {slot0, u_tiles.g_bank[bank].last_row_sum0[4:0], u_tiles.g_bank[bank].last_column_sum[4:3]};
      assign held      = u_tiles.g_bank[bank].word_held;
      assign clocked   = u_tiles.g_bank[bank].clocked;
`ifdef LEMMA_FILL
      assign resident1 = u_tiles.slot_resident[u_tiles.g_bank[bank].u_bank.u_macro.g_model.address1[9:7]];
`else
      assign resident1 = 1'b1;
`endif

      assign holds[0] = !clocked[0] || u_tiles.g_bank[bank].u_bank.u_macro.g_model.valid0;
      assign holds[1] = !(held[1] && clocked[1] && resident1) || u_tiles.g_bank[bank].u_bank.u_macro.g_model.valid1;
      assign holds[2] = !(held[0] && !clocked[0])
                     || u_tiles.g_bank[bank].held_word0 == u_tiles.g_bank[bank].u_bank.u_macro.g_model.word0;
      assign holds[3] = !(held[1] && !clocked[1] && resident1)
                     || u_tiles.g_bank[bank].held_word1 == u_tiles.g_bank[bank].u_bank.u_macro.g_model.word1;
      assign holds[4] = !held[0] || !lemma_any_resident
                     || u_tiles.g_bank[bank].u_bank.u_macro.g_model.address0 == lookup0;
      assign holds[5] = !held[1] || !lemma_any_resident
                     || u_tiles.g_bank[bank].u_bank.u_macro.g_model.address1 == lookup1;
      assign holds[6] = !u_tiles.g_bank[bank].u_bank.u_macro.g_model.write_selected
                     || u_tiles.g_bank[bank].port0_clock_enable;

      mutant_lemma u_lemma_held (.holds(&holds));

`ifdef LEMMA_BANK_BOTH
      // The same terms in the mutant, shown by comparing them with the
      // design's, which the lemma above holds at 1
      mutant_pair u_pair_held (.when(1'b1), .value(128'(holds)));
`endif

`ifdef LEMMA_PORT0
      // The change leaves port 0 alone, but its flags share a register with
      // port 1's
      mutant_pair u_pair_port0 (.when(1'b1), .value(128'({held[0], clocked[0]})));
`endif

`ifdef LEMMA_USE
      // The words of a valid cell at B come from a read of the cycle before
      // or from a held word that equals the memory, in both copies, and both
      // copies read at the same addresses
      logic [1:0] used;

      assign used[0] = !(u_tiles.b_cell && u_tiles.b_ok)
                    || (clocked[0] ? u_tiles.g_bank[bank].u_bank.u_macro.g_model.valid0
                                   : u_tiles.g_bank[bank].held_word0
                                     == u_tiles.g_bank[bank].u_bank.u_macro.g_model.word0);
      assign used[1] = !(u_tiles.b_cell && u_tiles.b_ok)
                    || (clocked[1] ? u_tiles.g_bank[bank].u_bank.u_macro.g_model.valid1
                                   : u_tiles.g_bank[bank].held_word1
                                     == u_tiles.g_bank[bank].u_bank.u_macro.g_model.word1);

      mutant_lemma u_lemma_used (.holds(&used));
      mutant_pair u_pair_used (.when(1'b1), .value(128'(used)));
      mutant_pair u_pair_address (
        .when  (u_tiles.b_cell && u_tiles.b_ok),
        .value (128'({u_tiles.g_bank[bank].u_bank.u_macro.g_model.address1,
                      u_tiles.g_bank[bank].u_bank.u_macro.g_model.address0}))
      );
`endif
    end
  end

  // No cell is at T in the cycle after a core reset
  mutant_lemma u_lemma_reset (.holds(u_tiles.reset_done || !t_cell));

`endif

`ifdef LEMMA_USE

  // ---------------------------------------------------------------------------
  // Bank words of a valid cell, compared between the copies
  // ---------------------------------------------------------------------------

  // Words of a cell that is not valid may differ. The filter check shows that
  // no pixel depends on them.
  mutant_pair u_pair_bank_words (
    .when  (u_tiles.b_cell && u_tiles.b_ok),
    .value ({bank_rdata1, bank_rdata0})
  );
`endif
