// ==============================================================================
// orw_tile_lookup.svh : window tile lookup in stage T
// ==============================================================================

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
