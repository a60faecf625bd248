// ==============================================================================
// orw_tile_manager_wide_tb.sv : unit testbench of the wide-bank tile manager
// ==============================================================================

`timescale 1ns/1ps

`define CHECK(condition, message) \
  begin \
    checks++; \
    if (!(condition)) report_failure($sformatf message); \
  end

module orw_tile_manager_wide_tb;

`define ORW_UNIT_DUT orw_tile_manager_wide
`include "orw_tile_unit_device.svh"

  localparam int BANKS = 8;

  // ---------------------------------------------------------------------------
  // Checks, random numbers and the image
  // ---------------------------------------------------------------------------

  int cycle    = 0;
  int checks   = 0;
  int failures = 0;

  function automatic void report_failure(string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Cells, latencies and prefetch offsets come from this generator, so that
  // a run seeded alike repeats cycle for cycle. The request ready and the
  // weight drawn in each cycle take $urandom, so that they leave it alone.
  logic [31:0] random_state = 32'h1f2e_3d4c;

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  function automatic logic [7:0] image_pixel(int source, int x, int y);
    int value;
    value = (x * 29) + (y * 113) + (source * 71);
    value = value ^ (value >> 5) ^ ((x >> 2) * (y + 3));
    return value[7:0];
  endfunction

  // The pixel that the DMA sends. The selftest build inverts column 3 of
  // every group of eight in the first image.
  function automatic logic [7:0] pixel(int source, int x, int y);
`ifdef UNIT_BAD_FILL
    if (source == 1 && x % 8 == 3) return ~image_pixel(source, x, y);
`endif
    return image_pixel(source, x, y);
  endfunction

  // The pixel that the reference expects. The selftest build expects the
  // neighbouring column.
  function automatic logic [7:0] expected_pixel(int source, int x, int y);
`ifdef UNIT_BAD_REFERENCE
    return image_pixel(source, x ^ 1, y);
`else
    return image_pixel(source, x, y);
`endif
  endfunction

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  typedef struct {
    int                  x_int, y_int, ox, oy, row, source;
    bit                  ok, last;
    bit [7:0]            sel_x, sel_y;
    bit [PHASE_BITS-1:0] phase_x, phase_y;
  } cell_t;

  int image  = 0;
  int parity = 0;
  bit parity_known = 1'b1;

  // Tap selects and phases are drawn at random; the tap check reads whatever
  // pixel each select names.
  function automatic cell_t make_cell(int x, int y, int row);
    cell_t grid_cell;
    grid_cell         = place(grid_cell, x, y, row);
    grid_cell.last    = draw(2);
    grid_cell.sel_x   = 8'(draw(256));
    grid_cell.sel_y   = 8'(draw(256));
    grid_cell.phase_x = PHASE_BITS'(draw(64));
    grid_cell.phase_y = PHASE_BITS'(draw(64));
    return grid_cell;
  endfunction

  function automatic cell_t window_cell(int ox, int oy, int row);
    return make_cell(ox + 1, oy + 1, row);
  endfunction

  // ---------------------------------------------------------------------------
  // Mapping of the specification
  // ---------------------------------------------------------------------------

  // A bank's group is used unless the window is aligned on a group, when
  // only the bank of that group in each pair is read.
  function automatic bit bank_used(int ox, int bank);
    return (ox % 4 != 0) || ((bank % 2) == ((ox / 4) % 2));
  endfunction

  function automatic int row_sum(int oy, int pair);
    return (oy % 32) + ((pair - oy % 4 + 4) % 4);
  endfunction

  function automatic int column_sum(int ox, int bank);
    return (ox % 32) / 4 + ((bank % 2) ^ ((ox / 4) % 2));
  endfunction

  function automatic logic [4:0] read_word(int ox, int oy, int bank);
    return {3'((row_sum(oy, bank / 2) % 32) / 4), 2'((column_sum(ox, bank) % 8) / 2)};
  endfunction

  // ---------------------------------------------------------------------------
  // DMA model, answers in request order
  // ---------------------------------------------------------------------------

  // A response and the cycle from which the DMA may send its beats
  typedef struct {
    int identity, column, row, source, start, parity;
    bit terrain, dropped;
  } response_t;

  response_t owed[$];
  int        beat_index = 0;
  int        responses = 0;
  int        dma_latency = 6;
  bit        dma_pause = 1'b0;
  int        treq_ready_percent = 75;
  bit        treq_waiting = 1'b0;
  logic [31:0] treq_held;
  int        tile_requests = 0;
  int        terrain_requests = 0;
  int        beats_accepted = 0;
  int        terrain_beat = 0;
  int        terrain_done_count = 0;
  int        beats_dropped = 0;
  int        last_beat_cycle = -1;
  bit        last_beat_now = 1'b0;
  bit        arm_frame_new = 1'b0;

  // ---------------------------------------------------------------------------
  // Port model: fill writes and held words
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    int          identity;
    int          k;
    logic [63:0] data;
  } write_t;

  // The held word of each port 1: a flag with the row and column sums of the
  // bank's last read, and one window-tiles register that every warp read
  // loads. The bench keeps it from its own inputs and the slot table alone,
  // and the ports must follow it in every cycle.
  bit     held_flag [BANKS];
  int     held_row_sum [BANKS];
  int     held_column_sum [BANKS];
  bit     skipped [BANKS];
  longint tiles_register = -1;
  int     bank_of [BANKS];
  int     instance_of [BANKS];
  int     probes = 0;
  int     slot_of_response [int];
  int     last_read_edge [8];

  write_t write_next;
  write_t write_due;
  bit     last_write_next;
  bit     last_write_now;

  // The cell at T in the cycle that this edge ends, and its lookup
  cell_t  read_cell;
  bit     warp_read = 1'b0;
  bit     advance_at_read = 1'b0;
  bit     missed_before = 1'b0;
  int     bank_slot [BANKS];

  // Edge state
  bit     test_phase = 1'b0;
  bit     test_mode_at_edge = 1'b0;
  bit     frame_edge = 1'b0;
  bit     started = 1'b0;

  // Probe events of the current edge
  bit          port0_edge [BANKS];
  logic        port0_select [BANKS];
  logic        port0_write [BANKS];
  logic [3:0]  port0_mask [BANKS];
  logic [7:0]  port0_address [BANKS];
  logic [31:0] port0_data [BANKS];
  bit          port1_edge [BANKS];
  logic        port1_select [BANKS];
  logic [7:0]  port1_address [BANKS];

  // Output traces of the weight runs
  typedef logic [319:0] trace_t;

  bit     recording = 1'b0;
  trace_t trace [$];
  trace_t reference_trace [$];

  // Figures
  int port0_writes = 0, port1_clocks = 0, miss_clocks = 0, miss_clocks_inactive = 0;
  int held_reads = 0, write_clears = 0, table_clears = 0, same_word_cycles = 0, both_ports = 0, guarded_cycles = 0;
  int skipped_kept = 0, skipped_dropped = 0, reset_clears = 0, resets_with_beat = 0;
  int test_port0_clocks = 0, test_port1_clocks = 0, test_write_beats = 0, test_warp_reads = 0;
  int cells_checked = 0, stalls = 0;
  int alignment_hits [8][4];
  int crossing_hits [4];
  int group_seven_hits = 0;

  function automatic int attach_probe(string name);
    $display("bank probe %0d: %s", probes, name);
    return probes++;
  endfunction

  function automatic void port0_event(int index, logic select, logic write, logic [3:0] mask,
                                      logic [7:0] address, logic [31:0] data);
    port0_edge[index]    = 1'b1;
    port0_select[index]  = select;
    port0_write[index]   = write;
    port0_mask[index]    = mask;
    port0_address[index] = address;
    port0_data[index]    = data;
  endfunction

  function automatic void port1_event(int index, logic select, logic [7:0] address);
    port1_edge[index]    = 1'b1;
    port1_select[index]  = select;
    port1_address[index] = address;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  // The ports do not show the edge at which a request takes its slot, so the
  // slot table (state, tag and the frame's parity) is read from the unit by
  // name. A change of any of it clears every held word.
  typedef logic [120:0] table_t;

  table_t table_before;

  function automatic table_t slot_table();
    return {dut.slot_state, dut.slot_parity, dut.slot_column, dut.slot_row, dut.parity};
  endfunction

  // The slot that holds a tile resident in the current frame, or -1
  function automatic int resident_slot(int column, int row);
    for (int slot = 0; slot < 8; slot++) begin
      if (dut.slot_state[slot] == dut.SLOT_RESIDENT && dut.slot_parity[slot] == dut.parity
          && dut.slot_column[slot] == 6'(column) && dut.slot_row[slot] == 6'(row)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // Lookup of the cell at T before the edge: the slot of each bank's tile,
  // and whether all window tiles hit
  function automatic bit look_up(cell_t grid_cell);
    bit all_hit;
    all_hit = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_slot[bank] = resident_slot(grid_cell.ox / 32 + (column_sum(grid_cell.ox, bank) >= 8),
                                      grid_cell.oy / 32 + (row_sum(grid_cell.oy, bank / 2) >= 32));
    end
    for (int tile = 0; tile < 4; tile++) begin
      if (resident_slot(grid_cell.ox / 32 + (tile % 2) * ((grid_cell.ox % 32) > 28),
                        grid_cell.oy / 32 + (tile / 2) * ((grid_cell.oy % 32) > 28)) < 0) begin
        all_hit = 1'b0;
      end
    end
    return all_hit;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill writes
  // ---------------------------------------------------------------------------

  // Fill writes of this edge against the beat that the last edge accepted
  function automatic void check_writes();
    int pair;
    int found = 0;
    logic [31:0] half [2];
    for (int index = 0; index < probes; index++) begin
      if (!port0_edge[index]) continue;
      `CHECK(port0_select[index] === 1'b0 && port0_write[index] === 1'b0 && port0_mask[index] === 4'hf,
             ("port 0 of bank probe %0d clocked without a full write", index))
      `CHECK(write_due.valid, ("port 0 of bank probe %0d written with no beat owed to the banks", index))
      if (!write_due.valid) continue;
      found++;
      port0_writes++;
      pair    = (write_due.k / 4) % 4;
      half[0] = write_due.data[31:0];
      half[1] = write_due.data[63:32];
      `CHECK(port0_address[index][4:0] === {3'(write_due.k / 16), 2'(write_due.k % 4)},
             ("beat %0d written at word %02h", write_due.k, port0_address[index]))
      if (!slot_of_response.exists(write_due.identity)) begin
        slot_of_response[write_due.identity] = int'(port0_address[index][7:5]);
        `CHECK(cycle - last_read_edge[port0_address[index][7:5]] >= 3,
               ("first write of slot %0d %0d edges after its last read", port0_address[index][7:5],
                cycle - last_read_edge[port0_address[index][7:5]]))
      end
      `CHECK(int'(port0_address[index][7:5]) == slot_of_response[write_due.identity],
             ("beat %0d written into slot %0d", write_due.k, port0_address[index][7:5]))
      if (bank_of[index] < 0 && half[0] != half[1]) begin
        if (port0_data[index] === half[0] || port0_data[index] === half[1]) begin
          bank_of[index] = 2 * pair + (port0_data[index] === half[1]);
          `CHECK(instance_of[bank_of[index]] < 0, ("bank %0d found at two probes", bank_of[index]))
          instance_of[bank_of[index]] = index;
        end
      end
      if (bank_of[index] >= 0) begin
        `CHECK(bank_of[index] / 2 == pair && port0_data[index] === half[bank_of[index] % 2],
               ("beat %0d of pair %0d written into bank %0d as %08h", write_due.k, pair,
                bank_of[index], port0_data[index]))
      end
    end
    if (write_due.valid) begin
      `CHECK(found == 2, ("beat %0d written into %0d banks", write_due.k, found))
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Warp reads and held words
  // ---------------------------------------------------------------------------

  function automatic longint window_tiles(int ox, int oy);
    return ((longint'(ox / 32) * 64 + oy / 32) * 2 + ((ox % 32) > 28)) * 2 + ((oy % 32) > 28);
  endfunction

  // The selftest build leaves the row sum out of the compare.
  function automatic bit word_held(int bank, int ox, int oy);
    bit same;
    same = held_flag[bank] && tiles_register == window_tiles(ox, oy)
           && held_column_sum[bank] == column_sum(ox, bank);
`ifndef UNIT_BAD_KEY
    same &= held_row_sum[bank] == row_sum(oy, bank / 2);
`endif
    return same;
  endfunction

  function automatic bit port1_expected(int bank);
    return warp_read && bank_used(read_cell.ox, bank) && !word_held(bank, read_cell.ox, read_cell.oy);
  endfunction

  // Port-1 clocks, chip selects and addresses of this edge. A probe whose
  // bank no write has named yet is checked by count against the banks that
  // are not named either.
  function automatic void check_reads();
    int bank;
    int unnamed_clocks = 0, unnamed_selects = 0, unnamed_expected_clocks = 0, unnamed_expected_selects = 0;
    bit select;
    for (bank = 0; bank < BANKS; bank++) begin
      if (instance_of[bank] < 0) begin
        unnamed_expected_clocks  += port1_expected(bank);
        unnamed_expected_selects += port1_expected(bank) && bank_slot[bank] >= 0;
      end
    end
    for (int index = 0; index < probes; index++) begin
      bank = bank_of[index];
      if (port1_edge[index]) begin
        port1_clocks++;
        if (!advance_at_read) miss_clocks++;
        if (!advance_at_read && port1_select[index] === 1'b1) miss_clocks_inactive++;
      end

      // Both ports of one bank in one edge
      if (port0_edge[index] && port1_edge[index] && port0_select[index] === 1'b0) begin
        if (port1_select[index] === 1'b0) begin
          `CHECK(port0_address[index] !== port1_address[index],
                 ("bank probe %0d reads and writes word %02h in one edge", index, port1_address[index]))
          both_ports++;
          if (port0_address[index][4:0] === port1_address[index][4:0]) same_word_cycles++;
        end else begin
          guarded_cycles++;
        end
      end

      if (bank < 0) begin
        unnamed_clocks  += port1_edge[index];
        unnamed_selects += port1_edge[index] && port1_select[index] === 1'b0;
        continue;
      end
      `CHECK(port1_edge[index] == port1_expected(bank),
             ("bank %0d port 1 %s for window (%0d, %0d)%s", bank, port1_edge[index] ? "clocked" : "stopped",
              read_cell.ox, read_cell.oy, warp_read ? "" : " with no warp read"))
      if (!port1_edge[index] || !port1_expected(bank)) continue;
      select = bank_slot[bank] >= 0;
      `CHECK(port1_select[index] === !select,
             ("bank %0d chip select %s for window (%0d, %0d), whose tile is %sresident", bank,
              port1_select[index] === 1'b0 ? "active" : "inactive", read_cell.ox, read_cell.oy, select ? "" : "not "))
      `CHECK(port1_address[index][4:0] === read_word(read_cell.ox, read_cell.oy, bank)
             && (!select || int'(port1_address[index][7:5]) == bank_slot[bank]),
             ("bank %0d read word %02h for window (%0d, %0d), tile in slot %0d", bank, port1_address[index],
              read_cell.ox, read_cell.oy, bank_slot[bank]))
    end
    `CHECK(unnamed_clocks == unnamed_expected_clocks && unnamed_selects == unnamed_expected_selects,
           ("banks not yet named: %0d port-1 clocks and %0d chip selects, expected %0d and %0d",
            unnamed_clocks, unnamed_selects, unnamed_expected_clocks, unnamed_expected_selects))
  endfunction

  // A write to the bank, a change of the slot table and test mode clear the
  // flag, and win over a read at the same edge. A warp read that leaves the
  // bank out clears it only when the window's tiles change.
  function automatic void update_held(bit table_changed);
    bit read;
    bit written;
    for (int bank = 0; bank < BANKS; bank++) begin
      read    = port1_expected(bank);
      written = write_due.valid && (write_due.k / 4) % 4 == bank / 2;
      if (warp_read && bank_used(read_cell.ox, bank) && !read) begin
        held_reads++;
        if (skipped[bank]) skipped_kept++;
      end
      if (held_flag[bank] && written) write_clears++;
      if (table_changed || written || test_mode_at_edge) begin
        if (held_flag[bank] && table_changed && !written) table_clears++;
        held_flag[bank] = 1'b0;
      end else if (read) begin
        held_flag[bank] = 1'b1;
      end else if (warp_read && window_tiles(read_cell.ox, read_cell.oy) != tiles_register) begin
        if (held_flag[bank]) skipped_dropped++;
        held_flag[bank] = 1'b0;
      end
      if (read) begin
        held_row_sum[bank]    = row_sum(read_cell.oy, bank / 2);
        held_column_sum[bank] = column_sum(read_cell.ox, bank);
      end
      if (read || !held_flag[bank]) begin
        skipped[bank] = 1'b0;
      end else if (warp_read && !bank_used(read_cell.ox, bank)) begin
        skipped[bank] = 1'b1;
      end
    end
    if (warp_read) tiles_register = window_tiles(read_cell.ox, read_cell.oy);
  endfunction

  function automatic void clear_held();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) reset_clears += held_flag[bank];
      held_flag[bank] = 1'b0;
      skipped[bank]   = 1'b0;
    end
  endfunction

  // Test mode opens every port clock and holds every chip select inactive.
  function automatic void check_test_mode();
    for (int index = 0; index < probes; index++) begin
      test_port0_clocks += port0_edge[index];
      test_port1_clocks += port1_edge[index];
      `CHECK(port0_edge[index] && port1_edge[index],
             ("bank probe %0d: port %0d clock stopped in test mode", index, port0_edge[index] ? 1 : 0))
      `CHECK((!port0_edge[index] || port0_select[index] === 1'b1) && (!port1_edge[index] || port1_select[index] === 1'b1),
             ("bank probe %0d: chip select active in test mode", index))
    end
    test_write_beats += write_due.valid;
    test_warp_reads  += warp_read;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage B check
  // ---------------------------------------------------------------------------

  function automatic void check_b(cell_t grid_cell);
    logic [7:0] registers [4][4];
    int rotation;
    int pair;
    int byte_index;
    `CHECK(b_cell === 1'b1 && b_ok === grid_cell.ok && b_last === grid_cell.last,
           ("stage B record of cell (%0d, %0d)", grid_cell.x_int, grid_cell.y_int))
    `CHECK(b_phase_x === grid_cell.phase_x && b_phase_y === grid_cell.phase_y,
           ("stage B phases of cell (%0d, %0d)", grid_cell.x_int, grid_cell.y_int))
    `CHECK(b_rot_x === 3'd0 && b_rot_y === 1'b0, ("rotation %0d, %0d", b_rot_x, b_rot_y))
    for (int tap = 0; tap < 4; tap++) begin
      `CHECK(b_sel_x[2*tap +: 2] === 2'(grid_cell.sel_x[2*tap +: 2] + grid_cell.ox)
             && b_sel_y[2*tap +: 2] === 2'(grid_cell.sel_y[2*tap +: 2] + grid_cell.oy),
             ("tap %0d selects %0d, %0d for window (%0d, %0d)", tap, b_sel_x[2*tap +: 2],
              b_sel_y[2*tap +: 2], grid_cell.ox, grid_cell.oy))
    end
    if (!grid_cell.ok) begin
      return;
    end

    // Window registers as the resampler loads them
    rotation = (int'(b_rot_x) + 4 * int'(b_rot_y)) % 8;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        byte_index = (4 * (row % 2) + column + rotation) % 8;
        registers[row][column] = row < 2 ? bank_rdata1[8*byte_index +: 8] : bank_rdata0[8*byte_index +: 8];
      end
    end

    // Every tap pixel
    for (int tap_y = 0; tap_y < 4; tap_y++) begin
      for (int tap_x = 0; tap_x < 4; tap_x++) begin
        `CHECK(registers[b_sel_y[2*tap_y +: 2]][b_sel_x[2*tap_x +: 2]]
               === expected_pixel(grid_cell.source, grid_cell.ox + grid_cell.sel_x[2*tap_x +: 2],
                                  grid_cell.oy + grid_cell.sel_y[2*tap_y +: 2]),
               ("tap (%0d, %0d) of window (%0d, %0d) image %0d: %02h, expected %02h", tap_x, tap_y,
                grid_cell.ox, grid_cell.oy, grid_cell.source, registers[b_sel_y[2*tap_y +: 2]][b_sel_x[2*tap_x +: 2]],
                expected_pixel(grid_cell.source, grid_cell.ox + grid_cell.sel_x[2*tap_x +: 2],
                               grid_cell.oy + grid_cell.sel_y[2*tap_y +: 2])))
      end
    end

    // Register layout: row y mod 4, byte x mod 4
    for (pair = 0; pair < 4; pair++) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        `CHECK(registers[pair][byte_lane]
               === expected_pixel(grid_cell.source, grid_cell.ox + (byte_lane - grid_cell.ox % 4 + 4) % 4,
                                  grid_cell.oy + (pair - grid_cell.oy % 4 + 4) % 4),
               ("pair %0d byte %0d of window (%0d, %0d)", pair, byte_lane, grid_cell.ox, grid_cell.oy))
      end
    end

    alignment_hits[grid_cell.ox % 8][grid_cell.oy % 4]++;
    crossing_hits[2 * ((grid_cell.oy % 32) > 28) + ((grid_cell.ox % 32) > 28)]++;
    if (grid_cell.ox % 32 == 28) group_seven_hits++;
    cells_checked++;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage T, DMA and request channel, one process
  // ---------------------------------------------------------------------------

  cell_t cells[$];

`include "orw_tile_unit_tasks.svh"

  int    inject_cycle = -1;
  int    advance_cycle = -1;

  // Fill following: each beat of the followed response brings a cell that
  // reads the same word address of a resident tile in the next cycle.
  int    follow_identity = -1;
  int    follow_column = 0;
  int    follow_row = 0;
  cell_t follow_cell;
  bit    follow_ready = 1'b0;

  task automatic load_t(cell_t grid_cell);
    at_t = grid_cell;
    {t_cell, t_ok, t_last, t_row} <= {1'b1, grid_cell.ok, grid_cell.last, 10'(grid_cell.row)};
    {t_ox, t_oy, t_x_int, t_y_int} <= {12'(grid_cell.ox), 12'(grid_cell.oy), 13'(grid_cell.x_int),
                                       13'(grid_cell.y_int)};
    {t_sel_x, t_sel_y, t_phase_x, t_phase_y} <= {grid_cell.sel_x, grid_cell.sel_y, grid_cell.phase_x,
                                                 grid_cell.phase_y};
  endtask

  // Next cell: one placed after a last beat, a fill follower, or the queue
  task automatic load_next();
    if (inject_valid && last_beat_now) begin
      inject_valid  = 1'b0;
      inject_cycle  = cycle;
      advance_cycle = -1;
      load_t(inject);
    end else if (follow_ready) begin
      load_t(follow_cell);
    end else if (cells.size() != 0) begin
      load_t(cells.pop_front());
    end else begin
      t_cell <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    response_t response;
    bit        accepted;
    int        k;
    bit        all_hit;
    cycle++;
    {frame_edge, test_mode_at_edge} = {frame_new, test_mode};
    table_before = slot_table();
    write_due    = write_next;
    write_next   = '{default: 0};
    {last_write_now, last_write_next} = {last_write_next, 1'b0};
    {last_beat_now, warp_read, follow_ready} = 3'b000;

    if (!rst_n) begin
      owed.delete();
      beat_index     = 0;
      fill_valid     <= 1'b0;
      t_cell         <= 1'b0;
      treq_waiting   = 1'b0;
      in_b_valid     = 1'b0;
      missed_before  = 1'b0;
      write_due      = '{default: 0};
      last_write_now = 1'b0;
    end else begin

      // Frame start: fills owed to the new parity are dropped
      if (frame_new) begin
        parity ^= 1;
        foreach (owed[index]) begin
          if (!owed[index].terrain && owed[index].parity == parity) owed[index].dropped = 1'b1;
        end
      end

      // Request channel
      if (treq_waiting) begin
        `CHECK(treq_valid === 1'b1 && treq_data === treq_held
               || frame_new && treq_held[30] == 1'(parity) && !treq_held[31],
               ("treq_valid or treq_data changed before treq_ready"))
      end
      if (treq_valid && treq_ready) begin
        response.identity = ++responses;
        response.terrain  = treq_data[31];
        response.parity   = int'(treq_data[30]);
        response.column   = int'(treq_data[5:0]);
        response.row      = int'(treq_data[11:6]);
        response.source   = image;
        response.start    = cycle + dma_latency;
        response.dropped  = 1'b0;
        `CHECK(treq_data[29:12] == '0, ("request %08h", treq_data))
        terrain_requests += response.terrain;
        tile_requests    += !response.terrain;
        if (!response.terrain) begin
          if (!parity_known) begin
            parity       = response.parity;
            parity_known = 1'b1;
          end
          `CHECK(response.parity == parity, ("request parity %0d, frame parity %0d", response.parity, parity))
          `CHECK(response.column * 32 < WIDTH && response.row * 32 < HEIGHT,
                 ("request of tile (%0d, %0d) outside the image", response.column, response.row))
        end
        owed.push_back(response);
        $display("cycle %0d: request %08h", cycle, treq_data);
      end
      treq_waiting = treq_valid && !treq_ready;
      treq_held    = treq_data;

      // Fill beats
      accepted = fill_valid && fill_ready;
      if (accepted) begin
        beats_accepted++;
        k = beat_index;
        if (!owed[0].terrain) begin
          if (owed[0].dropped) begin
            beats_dropped++;
          end else begin
            write_next = '{valid: 1'b1, identity: owed[0].identity, k: k, data: fill_data};
            last_write_next = k == 127;
          end
          if (k == 127) begin
            last_beat_now   = 1'b1;
            last_beat_cycle = cycle;
          end
        end
        if (owed[0].identity == follow_identity) begin
          follow_cell  = window_cell(32 * follow_column + 8 * (k % 4),
                                     32 * follow_row + (k / 4 > 28 ? 28 : k / 4), 20);
          follow_ready = 1'b1;
        end
      end
      step_dma(accepted);

      // A frame start in the cycle after the last beat of an image tile
      frame_start_armed <= 1'b0;
      if (arm_frame_new && last_beat_now) begin
        arm_frame_new = 1'b0;
        frame_start_armed <= 1'b1;
        image++;
      end

      // Stage B, whose data test mode leaves undefined
      if (in_b_valid && !test_phase) begin
        check_b(in_b);
      end else if (!in_b_valid) begin
        `CHECK(b_cell !== 1'b1, ("b_cell without a cell"))
      end
      in_b_valid = 1'b0;

      // Stage T. A valid cell that did not miss in the cycle before reads,
      // and it leaves T when all its tiles hit as well.
      read_cell       = at_t;
      advance_at_read = advance;
      warp_read       = t_cell && t_ok && !missed_before;
      all_hit         = look_up(at_t);
      if (!test_phase) begin
        `CHECK(advance === (!(t_cell && t_ok) || all_hit && !missed_before),
               ("advance %b for window (%0d, %0d) with all tiles %s and %s miss before", advance, at_t.ox,
                at_t.oy, all_hit ? "resident" : "not resident", missed_before ? "a" : "no"))
      end
      missed_before   = t_cell && t_ok && !all_hit;
      if (!advance) begin
        stalls++;
        `CHECK(t_cell && t_ok, ("stage T stalled without a valid cell"))
      end else if (t_cell) begin
        in_b       = at_t;
        in_b_valid = 1'b1;
        if (inject_cycle >= 0 && cycle > inject_cycle && advance_cycle < 0) advance_cycle = cycle;
      end
      if (remove_cell) begin
        remove_cell = 1'b0;
        t_cell <= 1'b0;
      end else if (advance) begin
        load_next();
      end
    end
  end

  // Probes, fill_ready and the request ready
  always @(negedge clk) begin
    bit table_changed;
    table_changed = slot_table() !== table_before;
    if (!rst_n) begin
      `CHECK(fill_ready === 1'b0 && treq_valid === 1'b0 && b_cell === 1'b0,
             ("fill_ready, treq_valid or b_cell in core reset"))
      for (int index = 0; index < probes && started; index++) begin
        `CHECK(!port0_edge[index] && !port1_edge[index],
               ("bank probe %0d: port %0d clocked in core reset", index, port0_edge[index] ? 0 : 1))
      end
      clear_held();
    end else if (test_mode_at_edge) begin
      check_test_mode();
      clear_held();
      if (warp_read) tiles_register = window_tiles(read_cell.ox, read_cell.oy);
    end else begin
      `CHECK(fill_ready === (owed.size() > 0), ("fill_ready %b with %0d responses owed", fill_ready, owed.size()))
      `CHECK(table_changed || !frame_edge && !last_write_now,
             ("slot table unchanged at a %s", frame_edge ? "frame start" : "fill's last write"))
      for (int index = 0; index < probes; index++) begin
        if (port1_edge[index] && port1_select[index] === 1'b0) last_read_edge[port1_address[index][7:5]] = cycle;
      end
      check_writes();
      check_reads();
      update_held(table_changed);
    end
    if (recording) record_outputs();
    for (int index = 0; index < BANKS; index++) begin
      port0_edge[index] = 1'b0;
      port1_edge[index] = 1'b0;
    end
    treq_ready <= ($urandom % 100) < treq_ready_percent;
  end

  // ---------------------------------------------------------------------------
  // Output traces of the weight runs
  // ---------------------------------------------------------------------------

  function automatic void record_outputs();
    trace_t value;
    logic [7:0] port0_clocks;
    logic [7:0] port1_clocked;
    bit stage_b;
    bit data_valid;
    stage_b    = b_cell === 1'b1;
    data_valid = stage_b && b_ok === 1'b1;
    for (int index = 0; index < BANKS; index++) begin
      port0_clocks[index]  = port0_edge[index];
      port1_clocked[index] = port1_edge[index];
    end
    value = {fill_ready, treq_valid, treq_valid ? treq_data : 32'h0, advance,
             terrain_write, terrain_write ? {terrain_address, terrain_data} : 73'h0, terrain_done,
             tiles_idle, b_cell, stage_b ? {b_ok, b_last, b_phase_x, b_phase_y, b_sel_x, b_sel_y, b_rot_x, b_rot_y}
                                         : 34'h0,
             data_valid ? {bank_rdata0, bank_rdata1} : 128'h0, port0_clocks, port1_clocked};
    trace.push_back(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Bank identities and read edges
  // ---------------------------------------------------------------------------

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_of[bank]     = -1;
      instance_of[bank] = -1;
    end
    for (int slot = 0; slot < 8; slot++) begin
      last_read_edge[slot] = -100;
    end
    write_next = '{default: 0};
  end

  // ---------------------------------------------------------------------------
  // Scenario tasks
  // ---------------------------------------------------------------------------

  // No beat is offered in the cycle of a frame start, so that every beat is
  // plainly before or after it.
  task automatic start_frame();
    bit paused;
    paused = dma_pause;
    @(negedge clk);
    dma_pause = 1'b1;
    @(negedge clk);
    frame_active = 1'b0;
    frame_start  = 1'b1;
    image++;
    @(negedge clk);
    frame_start  = 1'b0;
    frame_active = 1'b1;
    dma_pause    = paused;
  endtask

  // The reset moves just after a falling edge, clear of the bench's own
  // processes at that edge. It takes the cell off T and ends test mode in
  // the same instant, so that no edge runs between them.
  task automatic core_reset(int cycles);
    @(negedge clk);
    #1 rst_n = 1'b0;
    test_mode = 1'b0;
    t_cell    = 1'b0;
    if (write_next.valid) resets_with_beat++;
    repeat (cycles) @(negedge clk);
    #1 rst_n = 1'b1;
    test_phase   = 1'b0;
    parity_known = 1'b0;
    image++;
  endtask

  // Test mode with windows read and a fill under way, left through the core
  // reset that must follow scan test
  task automatic test_mode_phase(int cycles);
    cells.push_back(window_cell(100, 100, 1));
    wait_idle();
    dma_latency = 2;
    request_then_remove(window_cell(200, 100, 1));
    for (int n = 0; n < 200; n++) begin
      cells.push_back(window_cell(97 + draw(24), 97 + draw(24), 1));
    end
    wait (beat_index >= 8);
    @(negedge clk);
    #1 test_mode = 1'b1;
    test_phase = 1'b1;
    repeat (cycles) @(negedge clk);
    cells.delete();
    core_reset(3);
    dma_latency = 6;
  endtask

  task automatic expect_requests(string name, int start_count, int count);
    `CHECK(tile_requests - start_count == count,
           ("%s: %0d tile requests, expected %0d", name, tile_requests - start_count, count))
  endtask

  task automatic expect_stalls(string name, int start_count, int count);
    `CHECK(stalls - start_count == count, ("%s: %0d stall cycles, expected %0d", name, stalls - start_count, count))
  endtask

  task automatic expect_reads(string name, int start_count, int count);
    `CHECK(port1_clocks - start_count == count,
           ("%s: %0d port-1 clocks, expected %0d", name, port1_clocks - start_count, count))
  endtask

  // One weight run: reset, a new frame, demand misses, a prefetch and reads
  // beside the fills, all drawn from the same seed.
  task automatic weight_run(int weight, bit vary);
    cell_t grid_cell;
    cfg_arb_weight = 5'(weight);
    core_reset(3);
    random_state = 32'h0bad_cafe;
    cfg_pf_dx   = 12'd0;
    cfg_pf_dy   = 12'd40;
    cfg_pf_rows = 8'd2;
    dma_latency = 3;
    treq_ready_percent = 100;
    start_frame();
    image = 1000;
    recording = 1'b1;
    for (int n = 0; n < 700; n++) begin
      grid_cell = make_cell(20 + draw(90), 10 + draw(60), n / 50);
      grid_cell.source = image;
      cells.push_back(grid_cell);
      if (vary) begin
        @(negedge clk);
        cfg_arb_weight = 5'($urandom % 32);
      end
    end
    wait_idle();
    recording = 1'b0;
    cfg_pf_rows = 8'd255;
    dma_latency = 6;
  endtask

  // ---------------------------------------------------------------------------
  // Directed and random runs
  // ---------------------------------------------------------------------------

  int requests_before, reads_before, stalls_before, dropped_before, refill_identity;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    parity_known = 1'b0;
    start_frame();

    // Every alignment over four tiles, every crossing
    requests_before = tile_requests;
    for (int oy = 8; oy < 60; oy++) begin
      for (int ox = 8; ox < 60; ox++) begin
        cells.push_back(window_cell(ox, oy, 0));
      end
    end
    wait_idle();
    expect_requests("alignment sweep", requests_before, 4);

    // Resident windows, one a cycle
    stalls_before = stalls;
    for (int n = 0; n < 400; n++) begin
      cells.push_back(window_cell(draw(60), draw(60), 6));
    end
    wait_idle();
    expect_stalls("resident windows", stalls_before, 0);

    // Held words: the same window, the next byte, the next row
    cells.push_back(window_cell(10, 10, 7));
    wait_idle();
    reads_before = port1_clocks;
    cells.push_back(window_cell(41, 45, 7));
    cells.push_back(window_cell(41, 45, 7));
    cells.push_back(window_cell(41, 45, 7));
    cells.push_back(window_cell(42, 45, 7));
    cells.push_back(window_cell(42, 46, 7));
    cells.push_back(window_cell(40, 46, 7));
    wait_idle();
    expect_reads("held words", reads_before, 8 + 0 + 0 + 0 + 2 + 0);

    // Banks left out of a window keep their words while the tiles stay, and
    // lose them when the tiles change, even if the next window returns to
    // the old tiles. Then the sequence ox = 5, 8, 9.
    cells.push_back(window_cell(5, 45, 7));
    wait_idle();
    reads_before = port1_clocks;
    cells.push_back(window_cell(4, 45, 7));
    cells.push_back(window_cell(5, 45, 7));
    wait_idle();
    expect_reads("banks left out, same tiles", reads_before, 0);
    reads_before = port1_clocks;
    cells.push_back(window_cell(36, 45, 7));
    cells.push_back(window_cell(4, 45, 7));
    cells.push_back(window_cell(5, 45, 7));
    wait_idle();
    expect_reads("banks left out, tiles changed and back", reads_before, 4 + 4 + 4);
    reads_before = port1_clocks;
    cells.push_back(window_cell(8, 45, 7));
    cells.push_back(window_cell(9, 45, 7));
    wait_idle();
    expect_reads("ox = 5, 8, 9", reads_before, 0 + 4);

    // The core reset clears every flag, so the window read just before it
    // clocks its banks in the miss cycle after it, and again once resident
    cells.push_back(window_cell(5, 45, 7));
    wait_idle();
    core_reset(2);
    reads_before = port1_clocks;
    cells.push_back(window_cell(5, 45, 7));
    wait_idle();
    expect_reads("window read again after a core reset", reads_before, 8 + 8);

    // A slot-table change clears every held word: one prefetch request
    // while the fill waits
    cells.push_back(window_cell(33, 37, 8));
    wait_idle();
    dma_pause   = 1'b1;
    cfg_pf_dx   = 12'd100;
    cfg_pf_dy   = 12'd0;
    cfg_pf_rows = 8'd1;
    requests_before = tile_requests;
    reads_before = port1_clocks;
    repeat (12) cells.push_back(window_cell(33, 37, 8));
    repeat (20) @(posedge clk);
    expect_requests("prefetch with held words", requests_before, 1);
    expect_reads("prefetch with held words", reads_before, 8);
    cfg_pf_rows = 8'd255;
    dma_pause   = 1'b0;
    wait_idle();

    // Prefetched fill beside warp reads of another slot at the same word
    // address, one read for each beat
    cells.push_back(window_cell(8, 40, 20));
    wait_idle();
    requests_before = tile_requests;
    dma_latency = 0;
    treq_ready_percent = 100;
    follow_column   = 0;
    follow_row      = 1;
    follow_identity = responses + 1;
    cfg_pf_dx   = 12'd128;
    cfg_pf_dy   = 12'd64;
    cfg_pf_rows = 8'd1;
    cells.push_back(window_cell(8, 40, 20));
    wait_idle();
    follow_identity = -1;
    expect_requests("fill beside reads", requests_before, 1);
    `CHECK(same_word_cycles > 0, ("no fill write met a read of the same word address"))

    // Writes clear the held words of their own bank alone
    cfg_pf_rows = 8'd255;
    cells.push_back(window_cell(5, 41, 21));
    wait_idle();
    requests_before = tile_requests;
    cfg_pf_dx   = 12'd160;
    cfg_pf_rows = 8'd1;
    repeat (200) cells.push_back(window_cell(5, 41, 21));
    wait_idle();
    expect_requests("writes beside a held window", requests_before, 1);
    `CHECK(write_clears > 0, ("no held word cleared by a write"))
    cfg_pf_rows = 8'd255;
    dma_latency = 6;
    treq_ready_percent = 75;

    // Image edges, clamped windows
    for (int n = 0; n < 200; n++) begin
      cells.push_back(make_cell(WIDTH - 4 + draw(6), draw(HEIGHT), 22 + n / 50));
      cells.push_back(make_cell(-2 + draw(4), HEIGHT - 4 + draw(6), 22 + n / 50));
    end
    wait_idle();

    // Refill of a slot evicted while the cell in stage B reads its old tile.
    // After a core reset tiles 0 to 7 of row 2 take slots 0 to 7; every slot
    // is read in this grid row, so the victim is slot 0, which the cell just
    // ahead of the miss reads.
    core_reset(4);
    start_frame();
    for (int column = 0; column < 8; column++) begin
      cells.push_back(window_cell(32 * column + 10, 70, 12));
    end
    wait_idle();
    requests_before = tile_requests;
    cells.push_back(window_cell(12, 72, 12));
    cells.push_back(window_cell(12, 130, 12));
    refill_identity = responses + 1;
    wait_idle();
    expect_requests("refill beside stage B", requests_before, 1);
    `CHECK(slot_of_response.exists(refill_identity) && slot_of_response[refill_identity] == 0,
           ("refill of the evicted tile not written into slot 0"))

    // A fill owed at two frame starts is dropped: beats accepted, none written
    dropped_before = beats_dropped;
    drop_fill(window_cell(200, 10, 1));
    `CHECK(beats_dropped - dropped_before == 128, ("%0d beats dropped, expected 128", beats_dropped - dropped_before))

    // A frame start while the last beat sits in the write register. The beat
    // is written but the slot stays empty, and a cell that needs the tile in
    // the first cycle of the new frame misses.
    requests_before = tile_requests;
    frame_start_after_last_beat(window_cell(230, 40, 1), window_cell(230, 40, 2));
    expect_requests("last write at a frame start", requests_before, 2);

    // The refill turns the slot resident at the edge of its last write, and
    // the waiting cell leaves T one cycle later.
    requests_before = tile_requests;
    read_after_last_beat(window_cell(70, 170, 4), window_cell(92, 188, 4));
    expect_requests("cell at T after the last beat", requests_before, 1);
    $display("last beat in cycle %0d, waiting cell left T in cycle %0d", last_beat_cycle, advance_cycle);
    `CHECK(advance_cycle == last_beat_cycle + 3,
           ("cell waiting for the last write left T in cycle %0d, last beat in cycle %0d",
            advance_cycle, last_beat_cycle))

    // Core reset in mid-fill, and the first access after it
    dma_latency = 2;
    requests_before = tile_requests;
    cells.push_back(window_cell(100, 100, 5));
    wait (beats_accepted > 0 && beat_index == 60);
    core_reset(5);
    cells.push_back(window_cell(100, 100, 0));
    @(posedge clk);
    @(negedge clk);
    `CHECK(advance === 1'b0, ("first access after a core reset hit its tile"))
    wait_idle();
    expect_requests("access after a core reset", requests_before, 2);
    start_frame();

    // Test mode
    test_mode_phase(30);
    start_frame();

    // Weight runs
    recording = 1'b0;
    weight_run(0, 1'b0);
    reference_trace = trace;
    trace.delete();
    weight_run(16, 1'b0);
    compare_trace("ARB_WEIGHT 16");
    weight_run(31, 1'b0);
    compare_trace("ARB_WEIGHT 31");
    weight_run(0, 1'b1);
    compare_trace("ARB_WEIGHT drawn each cycle");
    dma_latency = 6;
    treq_ready_percent = 75;

    // Random windows over the whole image in three frames, with prefetch
    for (int frame = 0; frame < 3; frame++) begin
      int column;
      int row;
      start_frame();
      cfg_arb_weight = 5'(draw(32));
      cfg_pf_dx      = 12'(draw(65) - 32);
      cfg_pf_dy      = 12'(draw(65) - 32);
      cfg_pf_rows    = 8'(draw(3));
      dma_latency    = draw(40);
      column = draw(WIDTH - 60);
      row    = draw(HEIGHT - 60);
      for (int n = 0; n < 1500; n++) begin
        if (draw(50) == 0) begin
          cells.push_back(make_cell(-3 - draw(20), draw(HEIGHT), n / 40));
        end else begin
          cells.push_back(make_cell(column + draw(64), row + draw(64), n / 40));
        end
        if (n % 300 == 299) begin
          column = draw(WIDTH - 60);
          row    = draw(HEIGHT - 60);
        end
      end
      wait_idle();
    end
    cfg_pf_rows = 8'd255;
    dma_latency = 6;

    // Terrain patch
    load_terrain();
    `CHECK(terrain_requests == 1 && terrain_beat == 512 && terrain_done_count == 1,
           ("terrain: %0d requests, %0d beats, %0d done", terrain_requests, terrain_beat, terrain_done_count))

    // Coverage
    for (int column = 0; column < 8; column++) begin
      for (int row = 0; row < 4; row++) begin
        `CHECK(alignment_hits[column][row] > 0, ("no window at ox mod 8 = %0d, oy mod 4 = %0d", column, row))
      end
    end
    for (int crossing = 0; crossing < 4; crossing++) begin
      `CHECK(crossing_hits[crossing] > 0, ("no window of crossing %0d", crossing))
    end
    `CHECK(group_seven_hits > 0, ("no window at ox mod 32 = 28"))
    `CHECK(probes == BANKS, ("%0d bank probes", probes))
    for (int bank = 0; bank < BANKS; bank++) begin
      `CHECK(instance_of[bank] >= 0, ("bank %0d never identified by a fill write", bank))
    end
    `CHECK(held_reads > 0 && write_clears > 0 && table_clears > 0,
           ("held words %0d, write clears %0d, table clears %0d", held_reads, write_clears, table_clears))
    `CHECK(miss_clocks_inactive > 0 && same_word_cycles > 0 && guarded_cycles > 0 && skipped_kept > 0
           && skipped_dropped > 0,
           ("miss clocks %0d, same-word cycles %0d, guarded cycles %0d, skipped banks kept %0d and dropped %0d",
            miss_clocks_inactive, same_word_cycles, guarded_cycles, skipped_kept, skipped_dropped))
    `CHECK(reset_clears > 0 && resets_with_beat > 0 && test_write_beats > 0 && test_warp_reads > 0,
           ("reset clears %0d, resets with a beat %0d, test-mode beats %0d and warp reads %0d", reset_clears,
            resets_with_beat, test_write_beats, test_warp_reads))

    $display("cells checked %0d, beats accepted %0d, dropped %0d, port-0 writes %0d, port-1 clocks %0d, %0d core cycles",
             cells_checked, beats_accepted, beats_dropped, port0_writes, port1_clocks, cycle);
    $display("held reads %0d, write clears %0d, table clears %0d, stalls %0d", held_reads, write_clears,
             table_clears, stalls);
    $display("port-1 clocks in a miss cycle %0d, with the chip select inactive %0d", miss_clocks, miss_clocks_inactive);
    $display("write beside a port-1 read %0d, of the same word in another slot %0d, beside an inactive chip select %0d",
             both_ports, same_word_cycles, guarded_cycles);
    $display("held words kept over a read that left the bank out %0d, lost by a change of tiles %0d",
             skipped_kept, skipped_dropped);
    $display("flags cleared by a core reset %0d, resets with a beat in the write register %0d",
             reset_clears, resets_with_beat);
    $display("test mode: port-0 clocks %0d, port-1 clocks %0d, beats in the write register %0d, warp reads %0d",
             test_port0_clocks, test_port1_clocks, test_write_beats, test_warp_reads);
    if (failures == 0) begin
      $display("UNIT PASS: %0d checks", checks);
      $finish;
    end
    $display("UNIT FAIL: %0d of %0d checks failed", failures, checks);
    $fatal(1);
  end

  task automatic compare_trace(string name);
    int first;
    first = -1;
    foreach (trace[index]) begin
      if (index >= reference_trace.size() || trace[index] !== reference_trace[index]) begin
        first = index;
        break;
      end
    end
    `CHECK(first < 0 && trace.size() == reference_trace.size(),
           ("%s: outputs differ from ARB_WEIGHT 0 in cycle %0d of %0d (bits %h)", name, first, trace.size(),
            first < 0 ? '0 : trace[first] ^ reference_trace[first]))
    trace.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Terrain writes
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    response_t terrain;
    terrain.terrain = 1'b1;
    if (rst_n && terrain_write) begin
      `CHECK(terrain_address == 9'(terrain_beat) && terrain_data == beat_value(terrain, terrain_beat),
             ("terrain write %0d at %0d", terrain_beat, terrain_address))
      terrain_beat++;
    end
    if (rst_n && terrain_done) begin
      terrain_done_count++;
      `CHECK(terrain_write && terrain_beat == 512, ("terrain_done not with the last terrain write"))
    end
  end

  initial begin
    #20_000_000;
    $display("UNIT FAIL: time-out after %0d checks", checks);
    $fatal(1);
  end

endmodule

// ==============================================================================
// Bank probe, bound to every 32 x 256 macro
// ==============================================================================

module orw_tile_bank_probe (
  input logic        clk0, csb0, web0, clk1, csb1,
  input logic [3:0]  wmask0,
  input logic [7:0]  addr0, addr1,
  input logic [31:0] din0
);

  int index;

  initial index = orw_tile_manager_wide_tb.attach_probe($sformatf("%m"));

  always @(posedge clk0) orw_tile_manager_wide_tb.port0_event(index, csb0, web0, wmask0, addr0, din0);
  always @(posedge clk1) orw_tile_manager_wide_tb.port1_event(index, csb1, addr1);

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 orw_tile_bank_probe u_unit_probe (.*);
