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
  logic        point_inside;
  logic        prefetch_valid;
  logic [5:0]  prefetch_column;
  logic [5:0]  prefetch_row;

  assign point_x      = {t_x_int[12], t_x_int} + {{2{cfg_pf_dx[11]}}, cfg_pf_dx};
  assign point_y      = {t_y_int[12], t_y_int} + {{2{cfg_pf_dy[11]}}, cfg_pf_dy};
  assign row_ahead    = {1'b0, t_row} + {3'b0, cfg_pf_rows};
  assign point_inside = ~point_x[13] & (point_x[12:0] < {1'b0, cfg_image_width})
                      & ~point_y[13] & (point_y[12:0] < {1'b0, cfg_image_height});

  // Once for each valid cell, in its first cycle at T
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_valid  <= 1'b0;
      prefetch_column <= '0;
      prefetch_row    <= '0;
    end else begin
      prefetch_valid  <= t_cell & t_ok & t_fresh & point_inside
                       & (row_ahead < {1'b0, cfg_grid_height});
      prefetch_column <= point_x[10:5];
      prefetch_row    <= point_y[10:5];
    end
  end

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

  assign slot_stale = slot_spare & ~slot_recent;

  // Empty first, then a resident slot not used in this or the previous grid
  // row. Only a demand miss may take any resident slot that the cell at T
  // does not use.
  always_comb begin
    if (slot_empty != '0) begin
      issue_slot = lowest(slot_empty);
    end else if (slot_stale != '0) begin
      issue_slot = lowest(slot_stale);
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

  // Slots that hold the prefetch tile or are taken for it
  assign prefetch_slots = {8{candidate_valid & ~candidate_demand}}
                        & (candidate_match | ({8{issue}} & (8'b1 << issue_slot)));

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

  assign request_idle  = ~treq_valid & ~terrain_pending & ~candidate_valid & ~prefetch_valid;

endmodule
