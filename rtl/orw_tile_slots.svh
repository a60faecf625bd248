// ==============================================================================
// orw_tile_slots.svh : slot states and slot table
// ==============================================================================

  localparam logic [1:0] SLOT_EMPTY     = 2'd0;
  localparam logic [1:0] SLOT_REQUESTED = 2'd1;
  localparam logic [1:0] SLOT_FILLING   = 2'd2;
  localparam logic [1:0] SLOT_RESIDENT  = 2'd3;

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
