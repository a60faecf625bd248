// ==============================================================================
// orw_tile_manager.sv : tile slots, lookup, fills and image banks
// ==============================================================================

module orw_tile_manager
`include "orw_tile_manager_ports.svh"

  // A fill write waits while the warp holds port 0, so the writes queue two deep.
  localparam int FILL_DEPTH = 2;

`include "orw_tile_slots.svh"
`include "orw_tile_lookup.svh"

  // ---------------------------------------------------------------------------
  // Bank arbiter codes and requests
  // ---------------------------------------------------------------------------

  // The fill holds the highest code in the cycles of the 16-cycle phase whose
  // bit-reversed count is below the weight.
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic       fill_top;
  logic       missed;
  logic       fill_request;
  logic       warp_request;
  logic [1:0] fill_code;
  logic [1:0] warp_code;

  assign phase_next = phase + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase    <= '0;
      fill_top <= 1'b0;
    end else begin
      phase    <= phase_next;
      fill_top <= {1'b0, phase_next[0], phase_next[1], phase_next[2], phase_next[3]} < cfg_arb_weight;
    end
  end

  assign fill_code    = {fill_top, 1'b1};
  assign warp_code    = {~fill_top, 1'b1};
  assign warp_request = t_cell & t_ok & ~missed;

  // ---------------------------------------------------------------------------
  // Image banks
  // ---------------------------------------------------------------------------

  logic [2:0]  window_rotation;
  logic [7:0]  grant_fill;
  logic [7:0]  grant_warp;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  assign window_rotation = {t_ox[2] ^ t_oy[0], t_ox[1:0]};

  // Repeated words
  // A bank address follows from the window's tiles, the slot table and the
  // bank's row and column sums. A port whose last read had the same tiles and
  // sums, with no table change or bank write since, keeps its clock stopped,
  // and the word comes from a register that took it when it returned. The
  // macros' read data is valid for one cycle only, so nothing is read from a
  // stopped port.
`include "orw_tile_window.svh"

  // Bank b holds window column (b - ox - 4 oy) mod 8 of rows 0 and 2 when
  // that is below 4, else column - 4 of rows 1 and 3. Port 1 reads the upper
  // row and port 0 the lower one.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] offset;
    logic [5:3] column_sum;
    logic [5:0] row_sum1;
    logic [5:0] row_sum0;
    logic [3:0] select1;
    logic [3:0] select0;
    logic [2:0] slot1;
    logic [2:0] slot0;
    logic [9:0] warp_address1;
    logic [9:0] warp_address0;
    logic [1:0] grant;
    logic       port0_enable;
    logic [9:0] port0_addr;

    assign offset     = 3'(bank) - window_rotation;
    assign column_sum = 3'(({1'b0, t_ox[4:0]} + {4'b0, offset[1:0]}) >> 3);
    assign row_sum1   = {1'b0, t_oy[4:0]} + {5'b0, offset[2]};
    assign row_sum0   = {1'b0, t_oy[4:0]} + {4'b0, 1'b1, offset[2]};
    assign select1    = 4'b0001 << {row_sum1[5], column_sum[5]};
    assign select0    = 4'b0001 << {row_sum0[5], column_sum[5]};

    // Decoded slot select
    always_comb begin
      slot1 = '0;
      slot0 = '0;
      for (int tile = 0; tile < 4; tile++) begin
        slot1 |= {3{select1[tile]}} & tile_slot[tile];
        slot0 |= {3{select0[tile]}} & tile_slot[tile];
      end
    end

    assign warp_address1 = {slot1, row_sum1[4:0], column_sum[4:3]};
    assign warp_address0 = {slot0, row_sum0[4:0], column_sum[4:3]};

    // Repeated words
    logic [1:0] word_held;
    logic [1:0] clocked;
    logic [5:0] last_row_sum1;
    logic [5:0] last_row_sum0;
    logic [5:3] last_column_sum;
    logic       column_same;
    logic       port0_clock_enable;
    logic       port1_clock_enable;
    logic [7:0] macro_rdata0;
    logic [7:0] macro_rdata1;
    logic [7:0] held_word0;
    logic [7:0] held_word1;

    assign column_same        = tiles_same & (column_sum == last_column_sum);
    assign port0_clock_enable = fill_request
                              | (warp_request & ~(word_held[0] & column_same & (row_sum0 == last_row_sum0)));
    assign port1_clock_enable = warp_request & ~(word_held[1] & column_same & (row_sum1 == last_row_sum1));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word_held <= '0;
        clocked   <= '0;
      end else begin
        clocked <= {port1_clock_enable, port0_clock_enable & grant[1]};
        if (table_change | grant[0] | test_mode) begin
          word_held <= '0;
        end else begin
          word_held[0] <= (word_held[0] & ~port0_clock_enable) | (port0_clock_enable & grant[1]);
          word_held[1] <= word_held[1] | port1_clock_enable;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (warp_request) begin
        last_row_sum1   <= row_sum1;
        last_row_sum0   <= row_sum0;
        last_column_sum <= column_sum;
      end
      if (clocked[0])
        held_word0 <= macro_rdata0;
      if (clocked[1])
        held_word1 <= macro_rdata1;
    end

    assign bank_rdata0[8*bank +: 8] = clocked[0] ? macro_rdata0 : held_word0;
    assign bank_rdata1[8*bank +: 8] = clocked[1] ? macro_rdata1 : held_word1;

    orw_bank_arbiter u_arbiter (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .request ({warp_request, fill_request}),
      .code    ({warp_code, fill_code}),
      .grant   (grant)
    );

    assign grant_fill[bank] = grant[0];
    assign grant_warp[bank] = grant[1];
    assign port0_enable     = grant[0] | grant[1];
    assign port0_addr       = grant[0] ? write_address : warp_address0;

    orw_sram_1024x8 u_bank (
      .clk                (core_clk),
      .test_mode          (test_mode),
      .port0_clock_enable (port0_clock_enable),
      .port0_enable       (port0_enable),
      .port0_write        (grant[0]),
      .port0_addr         (port0_addr),
      .port0_wdata        (write_data[8*bank +: 8]),
      .port0_rdata        (macro_rdata0),
      .port1_clock_enable (port1_clock_enable),
      .port1_enable       (warp_request),
      .port1_addr         (warp_address1),
      .port1_rdata        (macro_rdata1)
    );
  end

`include "orw_tile_advance.svh"

  assign advance = ~reset_done | ~t_cell | ~t_ok | (all_hit & (&grant_warp));

`include "orw_tile_stage_b.svh"

  always_ff @(posedge core_clk) begin
    b_phase_x <= t_phase_x;
    b_phase_y <= t_phase_y;
    b_sel_x   <= t_sel_x;
    b_sel_y   <= t_sel_y;
    b_rot_x   <= t_ox[2:0];
    b_rot_y   <= t_oy[0];
  end

`include "orw_tile_slot_use.svh"
`include "orw_tile_requests.svh"
`include "orw_tile_fills.svh"
`include "orw_tile_checks.svh"

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      banks_in_lock_step : assert (
        grant_fill == {8{grant_fill[0]}} && grant_warp == {8{grant_warp[0]}});
    end
  end

endmodule
