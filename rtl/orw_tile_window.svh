// ==============================================================================
// orw_tile_window.svh : window tiles of the last warp read
// ==============================================================================

  logic        table_change;
  logic        tiles_same;
  logic [13:0] last_tiles;
  logic [13:0] window_tiles;

  assign table_change = frame_new | issue | first_beat | fill_done;
  assign window_tiles = {t_ox[10:5], t_oy[10:5], column_cross, row_cross};
  assign tiles_same   = window_tiles == last_tiles;

  always_ff @(posedge core_clk) begin
    if (warp_request)
      last_tiles <= window_tiles;
  end
