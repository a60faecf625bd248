// ==============================================================================
// orw_tile_stage_b.svh : stage B valid registers
// ==============================================================================

  // An invalid cell passes to B with no lookup, request or read.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_cell     <= 1'b0;
      b_ok       <= 1'b0;
      b_last     <= 1'b0;
      missed     <= 1'b0;
      cell_fresh <= 1'b0;
    end else begin
      b_cell     <= t_cell & advance;
      b_ok       <= t_ok;
      b_last     <= t_last;
      missed     <= t_cell & t_ok & ~all_hit;
      cell_fresh <= advance;
    end
  end
