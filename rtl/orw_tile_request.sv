// ==============================================================================
// orw_tile_request.sv : prefetch, victim choice and tile request channel
// ==============================================================================

module orw_tile_request (
  input  logic            core_clk,
  input  logic            core_rst_n,

  // Cell at T
  input  logic            t_cell,
  input  logic            t_ok,
  input  logic            t_fresh,
  input  logic [9:0]      t_row,
  input  logic [10:0]     t_ox,
  input  logic [10:0]     t_oy,
  input  logic [12:0]     t_x_int,
  input  logic [12:0]     t_y_int,
  input  logic            demand_valid,
  input  logic [5:0]      demand_column,
  input  logic [5:0]      demand_row,

  // Configuration
  input  logic [11:0]     cfg_image_width,
  input  logic [11:0]     cfg_image_height,
  input  logic [9:0]      cfg_grid_height,
  input  logic [11:0]     cfg_pf_dx,
  input  logic [11:0]     cfg_pf_dy,
  input  logic [7:0]      cfg_pf_rows,

  // Slots
  input  logic            parity,
  input  logic [7:0]      slot_live,
  input  logic [7:0]      slot_empty,
  input  logic [7:0]      slot_spare,
  input  logic [7:0]      slot_recent,
  input  logic [7:0]      slot_ahead,
  input  logic [7:0][5:0] slot_column,
  input  logic [7:0][5:0] slot_row,
  output logic            issue,
  output logic [2:0]      issue_slot,
  output logic [5:0]      issue_column,
  output logic [5:0]      issue_row,
  output logic [7:0]      prefetch_slots,

  // Frame sequence
  input  logic            frame_new,
  input  logic            terrain_request,

  // Request channel and order queue
  output logic            treq_valid,
  output logic [31:0]     treq_data,
  input  logic            treq_ready,
  output logic            order_push,
  output logic            order_terrain,
  output logic [2:0]      order_slot,
  output logic            order_parity,
  output logic            order_drop,
  input  logic            order_room,

  output logic            request_idle
);

  function automatic logic [2:0] lowest(input logic [7:0] vector);
    lowest = '0;
    for (int index = 7; index >= 0; index--) begin
      if (vector[index]) begin
        lowest = 3'(index);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Prefetch point
  // ---------------------------------------------------------------------------

  logic [13:0] point_x;
  logic [13:0] point_y;
  logic [10:0] row_ahead;
  logic        ahead_valid;
  logic        ahead_first;
  logic [13:0] ahead_x;
  logic [13:0] ahead_y;
  logic [10:0] ahead_ox;
  logic [10:0] ahead_oy;

  assign point_x   = {t_x_int[12], t_x_int} + {{2{cfg_pf_dx[11]}}, cfg_pf_dx};
  assign point_y   = {t_y_int[12], t_y_int} + {{2{cfg_pf_dy[11]}}, cfg_pf_dy};
  assign row_ahead = {1'b0, t_row} + {3'b0, cfg_pf_rows};

  // Once for each valid cell, in its first cycle at T
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead_valid <= 1'b0;
      ahead_first <= 1'b0;
      ahead_x     <= '0;
      ahead_y     <= '0;
      ahead_ox    <= '0;
      ahead_oy    <= '0;
    end else begin
      ahead_valid <= t_cell & t_ok & t_fresh & (row_ahead <= {1'b0, cfg_grid_height});
      ahead_first <= t_row == '0;
      ahead_x     <= point_x;
      ahead_y     <= point_y;
      ahead_ox    <= t_ox;
      ahead_oy    <= t_oy;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch region
  // ---------------------------------------------------------------------------

  // The region is the window of a cell at the point, so that a window which
  // only reaches a tile with its edge still finds it resident. In the first
  // grid row it stretches back to the cell's own window, because no earlier
  // row has looked at the rows in between.
  logic            point_inside;
  logic [10:0]     point_ox;
  logic [10:0]     point_oy;
  logic [10:0]     low_x;
  logic [10:0]     low_y;
  logic [10:0]     high_x;
  logic [10:0]     high_y;
  logic [1:0][5:0] corner_column;
  logic [1:0][5:0] corner_row;
  logic [1:0][5:0] point_column;
  logic [1:0][5:0] point_row;
  logic [3:0]      corner_marked;
  logic            region_valid;
  logic [1:0][5:0] region_column;
  logic [1:0][5:0] region_row;
  logic [3:0]      region_marked;

  assign point_inside = ~ahead_x[13] & (ahead_x[12:0] < {1'b0, cfg_image_width})
                      & ~ahead_y[13] & (ahead_y[12:0] < {1'b0, cfg_image_height});

  // Window origin of a cell at the point, clamped as the projection clamps it
  function automatic logic [10:0] window_origin(input logic [12:0] position, input logic [11:0] size);
    if (position == '0)
      window_origin = '0;
    else if (position + 13'd3 > {1'b0, size})
      window_origin = size[10:0] - 11'd4;
    else
      window_origin = position[10:0] - 11'd1;
  endfunction

  assign point_ox = window_origin(ahead_x[12:0], cfg_image_width);
  assign point_oy = window_origin(ahead_y[12:0], cfg_image_height);

  always_comb begin
    low_x  = (ahead_first && ahead_ox < point_ox) ? ahead_ox : point_ox;
    low_y  = (ahead_first && ahead_oy < point_oy) ? ahead_oy : point_oy;
    high_x = ((ahead_first && ahead_ox > point_ox) ? ahead_ox : point_ox) + 11'd3;
    high_y = ((ahead_first && ahead_oy > point_oy) ? ahead_oy : point_oy) + 11'd3;
  end

  assign corner_column = {6'(high_x >> 5), 6'(low_x >> 5)};
  assign corner_row    = {6'(high_y >> 5), 6'(low_y >> 5)};

  // Only the tiles of the window at the point are marked. The other tiles of
  // a first-row region are read in the first rows, whose use keeps them, and
  // a mark would hold them for PF_ROWS rows after the windows have left.
  assign point_column = {6'((point_ox + 11'd3) >> 5), 6'(point_ox >> 5)};
  assign point_row    = {6'((point_oy + 11'd3) >> 5), 6'(point_oy >> 5)};

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      corner_marked[tile] = ((corner_column[tile % 2] == point_column[0]) | (corner_column[tile % 2] == point_column[1]))
                          & ((corner_row[tile / 2] == point_row[0]) | (corner_row[tile / 2] == point_row[1]));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_valid  <= 1'b0;
      region_column <= '0;
      region_row    <= '0;
      region_marked <= '0;
    end else begin
      region_valid  <= ahead_valid & point_inside;
      region_column <= corner_column;
      region_row    <= corner_row;
      region_marked <= corner_marked;
    end
  end

  // The first region tile that no slot holds or awaits. Each later cell
  // names the next one, since most cells of a row share a region.
  logic [3:0][7:0] region_match;
  logic [3:0]      region_missing;
  logic [7:0]      region_slots;
  logic            prefetch_valid;
  logic [5:0]      prefetch_column;
  logic [5:0]      prefetch_row;

  always_comb begin
    region_slots = '0;
    for (int tile = 0; tile < 4; tile++) begin
      for (int slot = 0; slot < 8; slot++) begin
        region_match[tile][slot] = slot_live[slot]
                                 & (slot_column[slot] == region_column[tile % 2])
                                 & (slot_row[slot] == region_row[tile / 2]);
      end
      region_missing[tile] = ~|region_match[tile];
      region_slots        |= {8{region_valid & region_marked[tile]}} & region_match[tile];
    end

    prefetch_column = region_column[0];
    prefetch_row    = region_row[0];
    for (int tile = 3; tile >= 0; tile--) begin
      if (region_missing[tile]) begin
        prefetch_column = region_column[tile % 2];
        prefetch_row    = region_row[tile / 2];
      end
    end
  end

  assign prefetch_valid = region_valid & (|region_missing);

  // ---------------------------------------------------------------------------
  // Candidate, demand first
  // ---------------------------------------------------------------------------

  logic       candidate_valid;
  logic       candidate_demand;
  logic [5:0] candidate_column;
  logic [5:0] candidate_row;

  // A candidate that is not issued is dropped. A cell that still misses
  // names its tile again in the next cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_demand <= 1'b0;
      candidate_column <= '0;
      candidate_row    <= '0;
    end else if (demand_valid) begin
      candidate_valid  <= 1'b1;
      candidate_demand <= 1'b1;
      candidate_column <= demand_column;
      candidate_row    <= demand_row;
    end else begin
      candidate_valid  <= prefetch_valid;
      candidate_demand <= 1'b0;
      candidate_column <= prefetch_column;
      candidate_row    <= prefetch_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------

  logic [7:0] candidate_match;
  logic [7:0] slot_stale;
  logic [7:0] slot_waiting;
  logic       victim_found;
  logic       terrain_pending;
  logic       terrain_send;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      candidate_match[slot] = slot_live[slot]
                            & (slot_column[slot] == candidate_column)
                            & (slot_row[slot] == candidate_row);
    end
  end

  assign slot_stale   = slot_spare & ~slot_recent & ~slot_ahead;
  assign slot_waiting = slot_spare & ~slot_recent;

  // Empty first, then a resident slot not used in this or the previous grid
  // row and not marked by prefetch. A demand miss may then take a slot that
  // only prefetch marked, and last any resident slot that the cell at T
  // does not use, so that a row whose windows read many tiles does not
  // evict one that the row reads again.
  always_comb begin
    if (slot_empty != '0) begin
      issue_slot = lowest(slot_empty);
    end else if (slot_stale != '0) begin
      issue_slot = lowest(slot_stale);
    end else if (slot_waiting != '0) begin
      issue_slot = lowest(slot_waiting);
    end else begin
      issue_slot = lowest(slot_spare);
    end
  end

  assign victim_found = (slot_empty != '0) | (slot_stale != '0)
                      | (candidate_demand & (slot_spare != '0));

  assign terrain_send = terrain_pending & ~treq_valid & order_room;

  assign issue        = candidate_valid & ~(|candidate_match) & victim_found
                      & ~treq_valid & order_room & ~frame_new & ~terrain_pending;
  assign issue_column = candidate_column;
  assign issue_row    = candidate_row;

  // Slots that hold a region tile or are taken for one. A slot that a demand
  // request takes in the same cycle loses its mark.
  logic [7:0] issue_mask;

  assign issue_mask     = {8{issue}} & (8'b1 << issue_slot);
  assign prefetch_slots = (region_slots & ~issue_mask)
                        | ({8{~candidate_demand}} & issue_mask);

  // ---------------------------------------------------------------------------
  // Request channel
  // ---------------------------------------------------------------------------

  logic       treq_terrain;
  logic [2:0] treq_slot;
  logic       treq_drop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      treq_valid      <= 1'b0;
      treq_data       <= '0;
      treq_terrain    <= 1'b0;
      treq_slot       <= '0;
      treq_drop       <= 1'b0;
      terrain_pending <= 1'b0;
    end else begin
      terrain_pending <= terrain_request | (terrain_pending & ~terrain_send);

      if (terrain_send) begin
        treq_valid   <= 1'b1;
        treq_data    <= {1'b1, 31'b0};
        treq_terrain <= 1'b1;
        treq_drop    <= 1'b0;
      end else if (issue) begin
        treq_valid   <= 1'b1;
        treq_data    <= {1'b0, parity, 18'b0, candidate_row, candidate_column};
        treq_terrain <= 1'b0;
        treq_slot    <= issue_slot;
        treq_drop    <= 1'b0;
      end else begin
        if (treq_ready) begin
          treq_valid <= 1'b0;
        end
        if (frame_new && !treq_terrain && treq_data[30] == ~parity) begin
          treq_drop  <= 1'b1;
        end
      end
    end
  end

  assign order_push    = treq_valid & treq_ready;
  assign order_terrain = treq_terrain;
  assign order_slot    = treq_slot;
  assign order_parity  = treq_data[30];
  assign order_drop    = treq_drop;

  assign request_idle  = ~treq_valid & ~terrain_pending & ~candidate_valid
                       & ~ahead_valid & ~region_valid;

endmodule
