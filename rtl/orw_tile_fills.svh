// ==============================================================================
// orw_tile_fills.svh : fill order, bank writes and terrain beats
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Fills
  // ---------------------------------------------------------------------------

  logic fill_idle;

  orw_tile_fill #(
    .DEPTH (FILL_DEPTH)
  ) u_fill (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .order_push      (order_push),
    .order_terrain   (order_terrain),
    .order_slot      (order_slot),
    .order_parity    (order_parity),
    .order_drop      (order_drop),
    .order_room      (order_room),
    .frame_new       (frame_new),
    .drop_parity     (~parity),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .first_beat      (first_beat),
    .first_beat_slot (first_beat_slot),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .write_request   (fill_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_grant     (grant_fill[0]),
    .terrain_write   (terrain_write),
    .terrain_address (terrain_address),
    .terrain_data    (terrain_data),
    .terrain_done    (terrain_done),
    .fill_idle       (fill_idle)
  );

  assign tiles_idle = request_idle & fill_idle;
