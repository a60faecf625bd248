// ==============================================================================
// orw_tile_slot_use.svh : slot use by grid row and prefetch rows
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Slot use by grid row
  // ---------------------------------------------------------------------------

  // The last grid row in which a cell at T used a slot is kept as two flags,
  // used in the current row and used in the previous one, because rows reach
  // T in order. Both clear between frames.
  logic [7:0] slot_in_use;
  logic [7:0] used_this_row;
  logic [7:0] used_last_row;
  logic [7:0] victim_mask;
  logic [9:0] usage_row;
  logic       row_change;

  assign slot_in_use = (tile_hit_slots[0] | tile_hit_slots[1] | tile_hit_slots[2] | tile_hit_slots[3])
                     & {8{t_cell & t_ok}};
  assign victim_mask = {8{issue}} & (8'b1 << issue_slot);
  assign row_change  = t_cell & (t_row != usage_row);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      used_this_row <= '0;
      used_last_row <= '0;
      usage_row     <= '0;
    end else begin
      if (t_cell) begin
        usage_row <= t_row;
      end

      if (!frame_active) begin
        used_this_row <= '0;
        used_last_row <= '0;
      end else if (row_change) begin
        used_this_row <= slot_in_use & ~victim_mask;
        used_last_row <= used_this_row & ~victim_mask;
      end else begin
        used_this_row <= (used_this_row | slot_in_use) & ~victim_mask;
        used_last_row <= used_last_row & ~victim_mask;
      end
    end
  end

  // A prefetch point marks where the windows will be PF_ROWS grid rows later,
  // and they may reach its tile only after the points have moved on. A slot
  // that holds the point, or is taken for it, is therefore kept until that
  // row has passed.
  logic [7:0]       prefetch_slots;
  logic [7:0][10:0] ahead_end;
  logic [10:0]      ahead_row;
  logic [7:0]       used_ahead;

  assign ahead_row = {1'b0, usage_row} + {3'b0, cfg_pf_rows} + 11'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead_end <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (!frame_active) begin
          ahead_end[slot] <= '0;
        end else if (prefetch_slots[slot]) begin
          ahead_end[slot] <= ahead_row;
        end else if (victim_mask[slot]) begin
          ahead_end[slot] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      used_ahead[slot] = {1'b0, usage_row} < ahead_end[slot];
    end
  end
