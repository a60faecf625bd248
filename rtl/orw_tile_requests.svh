// ==============================================================================
// orw_tile_requests.svh : demanded tile and request unit
// ==============================================================================

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // The first missing tile that is neither requested nor filling
  logic [3:0] tile_needed;
  logic [1:0] demand_tile;
  logic       demand_valid;
  logic [5:0] demand_column;
  logic [5:0] demand_row;
  logic [7:0] slot_live;
  logic [7:0] slot_empty;
  logic [7:0] slot_spare;
  logic       request_idle;
  logic       order_push;
  logic       order_terrain;
  logic [2:0] order_slot;
  logic       order_parity;
  logic       order_drop;
  logic       order_room;

  assign tile_needed   = ~tile_hit & ~tile_waiting;
  assign demand_valid  = t_cell & t_ok & (tile_needed != '0);
  assign demand_tile   = tile_needed[0] ? 2'd0 :
                         tile_needed[1] ? 2'd1 :
                         tile_needed[2] ? 2'd2 : 2'd3;
  assign demand_column = column0 + 6'(demand_tile[0] & column_cross);
  assign demand_row    = row0 + 6'(demand_tile[1] & row_cross);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_empty[slot] = slot_state[slot] == SLOT_EMPTY;
      slot_live[slot]  = ~slot_empty[slot] & slot_current[slot];
      slot_spare[slot] = (slot_state[slot] == SLOT_RESIDENT) & ~slot_in_use[slot];
    end
  end

  orw_tile_request u_request (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .t_cell           (t_cell),
    .t_ok             (t_ok),
    .t_fresh          (cell_fresh),
    .t_row            (t_row),
    .t_ox             (t_ox[10:0]),
    .t_oy             (t_oy[10:0]),
    .t_x_int          (t_x_int),
    .t_y_int          (t_y_int),
    .demand_valid     (demand_valid),
    .demand_column    (demand_column),
    .demand_row       (demand_row),
    .cfg_image_width  (cfg_image_width),
    .cfg_image_height (cfg_image_height),
    .cfg_grid_height  (cfg_grid_height),
    .cfg_pf_dx        (cfg_pf_dx),
    .cfg_pf_dy        (cfg_pf_dy),
    .cfg_pf_rows      (cfg_pf_rows),
    .parity           (parity),
    .slot_live        (slot_live),
    .slot_empty       (slot_empty),
    .slot_spare       (slot_spare),
    .slot_recent      (used_this_row | used_last_row),
    .slot_ahead       (used_ahead),
    .slot_column      (slot_column),
    .slot_row         (slot_row),
    .issue            (issue),
    .issue_slot       (issue_slot),
    .issue_column     (issue_column),
    .issue_row        (issue_row),
    .prefetch_slots   (prefetch_slots),
    .frame_new        (frame_new),
    .terrain_request  (terrain_request),
    .treq_valid       (treq_valid),
    .treq_data        (treq_data),
    .treq_ready       (treq_ready),
    .order_push       (order_push),
    .order_terrain    (order_terrain),
    .order_slot       (order_slot),
    .order_parity     (order_parity),
    .order_drop       (order_drop),
    .order_room       (order_room),
    .request_idle     (request_idle)
  );
