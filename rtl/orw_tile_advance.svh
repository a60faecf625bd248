// ==============================================================================
// orw_tile_advance.svh : reset release of the stage gates
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Advance and stage B
  // ---------------------------------------------------------------------------

  logic cell_fresh;
  logic reset_done;

  // Advance is held at 1 through reset so that every stage gate opens and the
  // gated valid bits clear on a clock edge. In a simulation from a random
  // start the reset can be low from the outset with no falling edge, and a
  // stale valid cell at T would then keep its own gate shut.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      reset_done <= 1'b0;
    else
      reset_done <= 1'b1;
  end
