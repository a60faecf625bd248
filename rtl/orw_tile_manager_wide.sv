// ==============================================================================
// orw_tile_manager_wide.sv : tile slots, lookup, fills and 32-bit image banks
// ==============================================================================

module orw_tile_manager_wide
`include "orw_tile_manager_ports.svh"

  // Port 0 of a bank takes fill writes alone, so one write register serves.
  localparam int FILL_DEPTH = 1;

`include "orw_tile_slots.svh"
`include "orw_tile_lookup.svh"

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  // Each bank has a port for the fill and one for the warp, so the
  // arbitration weight has nothing to act on, and every write of the fill is
  // granted in the cycle that it is offered.
  logic       unused_arb_weight;
  logic       fill_request;
  logic [7:0] grant_fill;

  assign unused_arb_weight = ^cfg_arb_weight;
  assign grant_fill        = {8{fill_request}};

  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_pair;
  logic [7:0]  write_word;
  logic [7:0]  write_enable;

  // Beat k of a tile is tile row k / 4, so it belongs to pair (k / 4) mod 4
  // at word {slot, k / 16, k mod 4}.
  assign write_pair = write_address[3:2];
  assign write_word = {write_address[9:4], write_address[1:0]};

  // ---------------------------------------------------------------------------
  // Image banks
  // ---------------------------------------------------------------------------

  logic missed;
  logic warp_request;

  assign warp_request = t_cell & t_ok & ~missed;

`include "orw_tile_window.svh"

  logic [7:0]       read_enable;
  logic [7:0]       read_clock_enable;
  logic [7:0]       clocked;
  logic [7:0][7:0]  read_address;
  logic [7:0][31:0] bank_word;

  // Bank 2p + q holds the rows with y mod 4 = p and the 4-pixel groups with
  // x / 4 mod 2 = q. It reads window row oy + ((p - oy) mod 4) at group
  // ox / 4 + (q xor ox[2]). At ox mod 4 = 0 the window lies in one group,
  // and the bank of the other group is not read.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [1:0] PAIR = 2'(bank / 2);
    localparam logic       ODD  = 1'(bank % 2);

    // The fill swaps the halves of a beat of an odd tile row, which is the
    // row of pairs 1 and 3.
    localparam int         HALF = (bank % 2) ^ (bank / 2 % 2);

    logic [5:2] row_sum;
    logic [3:1] column_sum;
    logic       group_used;
    logic [3:0] select;
    logic       tile_resident;

    assign row_sum       = 4'(({1'b0, t_oy[4:0]} + {4'b0, PAIR - t_oy[1:0]}) >> 2);
    assign column_sum    = 3'(({1'b0, t_ox[4:2]} + {3'b0, ODD ^ t_ox[2]}) >> 1);
    assign group_used    = (t_ox[1:0] != 2'd0) | (ODD == t_ox[2]);
    assign select        = 4'b0001 << {row_sum[5], column_sum[3]};
    assign tile_resident = |(select & tile_hit);

    // Decoded slot select
    logic [2:0] slot;

    always_comb begin
      slot = '0;
      for (int tile = 0; tile < 4; tile++) begin
        slot |= {3{select[tile]}} & tile_slot[tile];
      end
    end

    assign read_address[bank] = {slot, row_sum[4:2], column_sum[2:1]};
    assign write_enable[bank] = grant_fill[bank] & (write_pair == PAIR);

    // The chip select also needs the tile resident, so that a read in the
    // cycle of a miss never meets a fill write of the same word.
    assign read_enable[bank]  = warp_request & tile_resident;

    // Repeated words
    // A port whose last read had the same tiles, word row and word column,
    // with no table change or write to the pair since, keeps its clock
    // stopped, and the word comes from the register that took it when it
    // returned. The tile compare follows every window, so a bank that a
    // window with other tiles leaves out drops its word.
    logic        word_held;
    logic [5:2]  last_row_sum;
    logic [3:1]  last_column_sum;
    logic [31:0] held_word;
    logic [31:0] macro_rdata;

    assign read_clock_enable[bank] = warp_request & group_used
                                   & ~(word_held & tiles_same & (row_sum == last_row_sum)
                                       & (column_sum == last_column_sum));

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

    // Port 0 only writes, always whole words, so its read data is left open.
    logic [31:0] unused_port0_rdata;

    orw_sram_256x32 u_bank (
      .clk                (core_clk),
      .test_mode          (test_mode),
      .port0_clock_enable (write_enable[bank]),
      .port0_enable       (write_enable[bank]),
      .port0_write        (1'b1),
      .port0_addr         (write_word),
      .port0_wdata        (write_data[32*HALF +: 32]),
      .port0_rdata        (unused_port0_rdata),
      .port1_clock_enable (read_clock_enable[bank]),
      .port1_enable       (read_enable[bank]),
      .port1_addr         (read_address[bank]),
      .port1_rdata        (macro_rdata)
    );
  end

`include "orw_tile_advance.svh"

  assign advance = ~reset_done | ~t_cell | ~t_ok | (all_hit & ~missed);

`include "orw_tile_stage_b.svh"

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

`include "orw_tile_slot_use.svh"
`include "orw_tile_requests.svh"
`include "orw_tile_fills.svh"
`include "orw_tile_checks.svh"

  logic [7:0] read_meets_write;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_meets_write[bank] = write_enable[bank] & read_enable[bank] & read_clock_enable[bank]
                             & (read_address[bank] == write_word);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      read_apart_from_write : assert (
        read_meets_write == '0);
    end
  end

endmodule
