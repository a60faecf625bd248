// ==============================================================================
// orw_tile_checks.svh : assertions common to both tile managers
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checked at each rising edge out of reset
  logic [3:0] tile_hits_single;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_hits_single[tile] = (tile_hit_slots[tile] & (tile_hit_slots[tile] - 8'd1)) == '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      window_inside_image : assert (
        !(t_cell && t_ok) || (!t_ox[11] && !t_oy[11]));

      one_slot_per_tile : assert (
        &tile_hits_single);

      victim_free : assert (
        !issue || slot_state[issue_slot] == SLOT_EMPTY || slot_state[issue_slot] == SLOT_RESIDENT);

      first_beat_to_requested : assert (
        !first_beat || slot_state[first_beat_slot] == SLOT_REQUESTED);

      last_write_to_filling : assert (
        !fill_done || slot_state[fill_done_slot] == SLOT_FILLING);

      request_inside_image : assert (
        !treq_valid || treq_data[31]
        || ({1'b0, treq_data[5:0], 5'd0} < cfg_image_width
            && {1'b0, treq_data[11:6], 5'd0} < cfg_image_height));
    end
  end
