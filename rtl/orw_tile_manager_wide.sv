// ==============================================================================
// orw_tile_manager_wide.sv : tile slots, lookup, fills and 32-bit image banks
// ==============================================================================

module orw_tile_manager_wide #(
  parameter int PHASE_BITS = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,

  // Stage T record
  input  logic                  t_cell,
  input  logic                  t_ok,
  input  logic                  t_last,
  input  logic [9:0]            t_row,
  input  logic [11:0]           t_ox,
  input  logic [11:0]           t_oy,
  input  logic [7:0]            t_sel_x,
  input  logic [7:0]            t_sel_y,
  input  logic [PHASE_BITS-1:0] t_phase_x,
  input  logic [PHASE_BITS-1:0] t_phase_y,
  input  logic [12:0]           t_x_int,
  input  logic [12:0]           t_y_int,

  // Frame sequence
  input  logic                  frame_new,
  input  logic                  frame_active,
  input  logic                  terrain_request,

  // Shadow configuration
  input  logic [11:0]           cfg_image_width,
  input  logic [11:0]           cfg_image_height,
  input  logic [9:0]            cfg_grid_height,
  input  logic [4:0]            cfg_arb_weight,
  input  logic [11:0]           cfg_pf_dx,
  input  logic [11:0]           cfg_pf_dy,
  input  logic [7:0]            cfg_pf_rows,

  // Fill stream and tile requests
  input  logic                  fill_valid,
  input  logic [63:0]           fill_data,
  output logic                  fill_ready,
  output logic                  treq_valid,
  output logic [31:0]           treq_data,
  input  logic                  treq_ready,

  // Stall, terrain and status
  output logic                  advance,
  output logic                  terrain_write,
  output logic [8:0]            terrain_address,
  output logic [63:0]           terrain_data,
  output logic                  terrain_done,
  output logic                  tiles_idle,

  // Stage B record and bank data
  output logic                  b_cell,
  output logic                  b_ok,
  output logic                  b_last,
  output logic [PHASE_BITS-1:0] b_phase_x,
  output logic [PHASE_BITS-1:0] b_phase_y,
  output logic [7:0]            b_sel_x,
  output logic [7:0]            b_sel_y,
  output logic [2:0]            b_rot_x,
  output logic                  b_rot_y,
  output logic [63:0]           bank_rdata0,
  output logic [63:0]           bank_rdata1
);

  localparam logic [1:0] SLOT_EMPTY     = 2'd0;
  localparam logic [1:0] SLOT_REQUESTED = 2'd1;
  localparam logic [1:0] SLOT_FILLING   = 2'd2;
  localparam logic [1:0] SLOT_RESIDENT  = 2'd3;

  // Each bank has a port for the fill and one for the warp, so the
  // arbitration weight has nothing to act on.
  logic unused_arb_weight;

  assign unused_arb_weight = ^cfg_arb_weight;

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  // Each tag also keeps its column and row minus one, so that the second
  // window column and row compare without an adder in stage T.
  logic [7:0][1:0] slot_state;
  logic [7:0]      slot_parity;
  logic [7:0][5:0] slot_column;
  logic [7:0][5:0] slot_row;
  logic [7:0][5:0] slot_column_before;
  logic [7:0][5:0] slot_row_before;
  logic            parity;

  logic            issue;
  logic [2:0]      issue_slot;
  logic [5:0]      issue_column;
  logic [5:0]      issue_row;
  logic            first_beat;
  logic [2:0]      first_beat_slot;
  logic            fill_done;
  logic [2:0]      fill_done_slot;

  // A frame start empties every slot of the new parity, whatever else
  // happens to it in that cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_state         <= '0;
      slot_parity        <= '0;
      slot_column        <= '0;
      slot_row           <= '0;
      slot_column_before <= '0;
      slot_row_before    <= '0;
      parity             <= 1'b0;
    end else begin
      if (frame_new) begin
        parity <= ~parity;
      end

      for (int slot = 0; slot < 8; slot++) begin
        if (frame_new && slot_state[slot] != SLOT_EMPTY && slot_parity[slot] == ~parity) begin
          slot_state[slot]         <= SLOT_EMPTY;
        end else if (issue && issue_slot == 3'(slot)) begin
          slot_state[slot]         <= SLOT_REQUESTED;
          slot_parity[slot]        <= parity;
          slot_column[slot]        <= issue_column;
          slot_row[slot]           <= issue_row;
          slot_column_before[slot] <= issue_column - 6'd1;
          slot_row_before[slot]    <= issue_row - 6'd1;
        end else if (fill_done && fill_done_slot == 3'(slot)) begin
          slot_state[slot]         <= SLOT_RESIDENT;
        end else if (first_beat && first_beat_slot == 3'(slot)) begin
          slot_state[slot]         <= SLOT_FILLING;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  // Window tiles, indexed by {second row, second column}
  logic [5:0]      column0;
  logic [5:0]      row0;
  logic            column_cross;
  logic            row_cross;
  logic [7:0]      slot_current;
  logic [7:0]      slot_resident;
  logic [7:0]      slot_pending;
  logic [1:0][7:0] column_match;
  logic [1:0][7:0] row_match;
  logic [3:0][7:0] tile_hit_slots;
  logic [3:0][7:0] tile_wait_slots;
  logic [3:0]      tile_hit;
  logic [3:0]      tile_waiting;
  logic [3:0][2:0] tile_slot;
  logic            all_hit;

  assign column0      = t_ox[10:5];
  assign row0         = t_oy[10:5];
  assign column_cross = t_ox[4:0] > 5'd28;
  assign row_cross    = t_oy[4:0] > 5'd28;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_current[slot]    = slot_parity[slot] == parity;
      slot_resident[slot]   = (slot_state[slot] == SLOT_RESIDENT) & slot_current[slot];
      slot_pending[slot]    = ((slot_state[slot] == SLOT_REQUESTED) | (slot_state[slot] == SLOT_FILLING))
                            & slot_current[slot];
      column_match[0][slot] = slot_column[slot] == column0;
      column_match[1][slot] = column_cross ? (slot_column_before[slot] == column0) : column_match[0][slot];
      row_match[0][slot]    = slot_row[slot] == row0;
      row_match[1][slot]    = row_cross ? (slot_row_before[slot] == row0) : row_match[0][slot];
    end

    for (int tile = 0; tile < 4; tile++) begin
      tile_hit_slots[tile]  = column_match[tile % 2] & row_match[tile / 2] & slot_resident;
      tile_wait_slots[tile] = column_match[tile % 2] & row_match[tile / 2] & slot_pending;
      tile_hit[tile]        = |tile_hit_slots[tile];
      tile_waiting[tile]    = |tile_wait_slots[tile];
      tile_slot[tile][0]    = |(tile_hit_slots[tile] & 8'b1010_1010);
      tile_slot[tile][1]    = |(tile_hit_slots[tile] & 8'b1100_1100);
      tile_slot[tile][2]    = |(tile_hit_slots[tile] & 8'b1111_0000);
    end
  end

  assign all_hit = &tile_hit;

  // ---------------------------------------------------------------------------
  // Fills
  // ---------------------------------------------------------------------------

  // Port 0 of a bank takes nothing but fill writes, so the head of the write
  // queue is written at the edge after it loads and the queue never holds a
  // second beat. The head is the write register.
  logic        order_push;
  logic        order_terrain;
  logic [2:0]  order_slot;
  logic        order_parity;
  logic        order_drop;
  logic        order_room;
  logic        fill_idle;
  logic        fill_write;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_pair;
  logic [7:0]  write_word;

  orw_tile_fill u_fill (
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
    .write_request   (fill_write),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_grant     (fill_write),
    .terrain_write   (terrain_write),
    .terrain_address (terrain_address),
    .terrain_data    (terrain_data),
    .terrain_done    (terrain_done),
    .fill_idle       (fill_idle)
  );

  // Beat k of a tile is tile row k / 4, so it belongs to pair (k / 4) mod 4
  // at word {slot, k / 16, k mod 4}.
  assign write_pair = write_address[3:2];
  assign write_word = {write_address[9:4], write_address[1:0]};

  // ---------------------------------------------------------------------------
  // Image banks
  // ---------------------------------------------------------------------------

  logic        missed;
  logic        warp_request;
  logic        table_change;
  logic        tiles_same;
  logic [13:0] last_tiles;
  logic [13:0] window_tiles;
  logic [7:0]  read_enable;
  logic [7:0]  read_clock_enable;
  logic [7:0]  clocked;
  logic [7:0]  write_enable;
  logic [7:0][7:0]  read_address;
  logic [7:0][31:0] bank_word;

  assign warp_request = t_cell & t_ok & ~missed;
  assign table_change = frame_new | issue | first_beat | fill_done;
  assign window_tiles = {t_ox[10:5], t_oy[10:5], column_cross, row_cross};
  assign tiles_same   = window_tiles == last_tiles;

  always_ff @(posedge core_clk) begin
    if (warp_request)
      last_tiles <= window_tiles;
  end

  // Bank 2p + q holds the rows with y mod 4 = p and the 4-pixel groups with
  // x / 4 mod 2 = q. It reads window row oy + ((p - oy) mod 4) at group
  // ox / 4 + (q xor ox[2]). At ox mod 4 = 0 the window lies in one group,
  // and the bank of the other group is not read.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [1:0] PAIR = 2'(bank / 2);
    localparam logic       ODD  = 1'(bank % 2);

    logic [5:2] row_sum;
    logic [3:1] column_sum;
    logic       group_used;
    logic [3:0] select;
    logic [2:0] slot;
    logic       tile_resident;

    assign row_sum    = 4'(({1'b0, t_oy[4:0]} + {4'b0, PAIR - t_oy[1:0]}) >> 2);
    assign column_sum = 3'(({1'b0, t_ox[4:2]} + {3'b0, ODD ^ t_ox[2]}) >> 1);
    assign group_used = (t_ox[1:0] != 2'd0) | (ODD == t_ox[2]);
    assign select     = 4'b0001 << {row_sum[5], column_sum[3]};

    // Decoded slot select
    always_comb begin
      slot = '0;
      for (int tile = 0; tile < 4; tile++) begin
        slot |= {3{select[tile]}} & tile_slot[tile];
      end
    end

    assign tile_resident      = |(select & tile_hit);
    assign read_address[bank] = {slot, row_sum[4:2], column_sum[2:1]};

    // Repeated words
    // A port whose last read had the same tiles, word row and word column,
    // with no table change or write to the pair since, keeps its clock
    // stopped, and the word comes from the register that took it when it
    // returned. A bank left out of a window with other tiles drops its word,
    // because the tile compare follows every window.
    logic       word_held;
    logic [5:2] last_row_sum;
    logic [3:1] last_column_sum;
    logic       word_same;
    logic [31:0] macro_rdata;
    logic [31:0] held_word;

    assign write_enable[bank] = fill_write & (write_pair == PAIR);
    assign word_same          = tiles_same & (row_sum == last_row_sum) & (column_sum == last_column_sum);
    assign read_clock_enable[bank]  = warp_request & group_used & ~(word_held & word_same);

    // The chip select also needs the tile resident, so that a read in the
    // cycle of a miss never meets a fill write of the same word.
    assign read_enable[bank]  = warp_request & tile_resident;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word_held     <= 1'b0;
        clocked[bank] <= 1'b0;
      end else begin
        clocked[bank] <= read_clock_enable[bank];
        if (table_change | write_enable[bank] | test_mode) begin
          word_held <= 1'b0;
        end else if (read_clock_enable[bank]) begin
          word_held <= 1'b1;
        end else if (warp_request & ~tiles_same) begin
          word_held <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (read_clock_enable[bank]) begin
        last_row_sum    <= row_sum;
        last_column_sum <= column_sum;
      end
      if (clocked[bank])
        held_word <= macro_rdata;
    end

    assign bank_word[bank] = clocked[bank] ? macro_rdata : held_word;

    // The fill swaps the halves of a beat of an odd tile row, which is the
    // row of pairs 1 and 3.
    localparam int HALF = (bank % 2) ^ (bank / 2 % 2);

    orw_sram_256x32 u_bank (
      .clk                (core_clk),
      .test_mode          (test_mode),
      .port0_clock_enable (write_enable[bank]),
      .port0_enable       (write_enable[bank]),
      .port0_addr         (write_word),
      .port0_wdata        (write_data[32*HALF +: 32]),
      .port1_clock_enable (read_clock_enable[bank]),
      .port1_enable       (read_enable[bank]),
      .port1_addr         (read_address[bank]),
      .port1_rdata        (macro_rdata)
    );
  end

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

  assign advance = ~reset_done | ~t_cell | ~t_ok | (all_hit & ~missed);

  // An invalid cell passes to B with no lookup or read.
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

  // The window registers hold image row y at row y mod 4 and pixel x at byte
  // x mod 4, so the resampler's rotation stays at zero and the tap selects
  // take the offset instead.
  logic [3:0] byte_odd;
  logic [3:0] b_byte_odd;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      byte_odd[position] = t_ox[2] ^ (2'(position) < t_ox[1:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    b_phase_x  <= t_phase_x;
    b_phase_y  <= t_phase_y;
    b_byte_odd <= byte_odd;
    for (int tap = 0; tap < 4; tap++) begin
      b_sel_x[2*tap +: 2] <= t_sel_x[2*tap +: 2] + t_ox[1:0];
      b_sel_y[2*tap +: 2] <= t_sel_y[2*tap +: 2] + t_oy[1:0];
    end
  end

  assign b_rot_x = '0;
  assign b_rot_y = 1'b0;

  // Byte select of each pair, after the falling edge
  logic [3:0][31:0] pair_row;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int position = 0; position < 4; position++) begin
        pair_row[pair][8*position +: 8] = b_byte_odd[position] ? bank_word[2*pair + 1][8*position +: 8]
                                                               : bank_word[2*pair][8*position +: 8];
      end
    end
  end

  assign bank_rdata1 = {pair_row[1], pair_row[0]};
  assign bank_rdata0 = {pair_row[3], pair_row[2]};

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
    .slot_recent      (used_this_row | used_last_row | used_ahead),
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

  assign tiles_idle = request_idle & fill_idle;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checked at each rising edge out of reset
  logic [3:0] tile_hits_single;
  logic [7:0] read_meets_write;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_hits_single[tile] = (tile_hit_slots[tile] & (tile_hit_slots[tile] - 8'd1)) == '0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      read_meets_write[bank] = write_enable[bank] & read_enable[bank] & read_clock_enable[bank]
                             & (read_address[bank] == write_word);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      window_inside_image : assert (
        !(t_cell && t_ok) || (!t_ox[11] && !t_oy[11]));

      one_slot_per_tile : assert (
        &tile_hits_single);

      read_apart_from_write : assert (
        read_meets_write == '0);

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

endmodule
