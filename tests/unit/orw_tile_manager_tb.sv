// ==============================================================================
// orw_tile_manager_tb.sv : unit testbench of the tile manager
// ==============================================================================

`timescale 1ns/1ps

module orw_tile_manager_tb;

`define ORW_UNIT_DUT orw_tile_manager
`include "orw_tile_unit_device.svh"

  // ---------------------------------------------------------------------------
  // Images and counters
  // ---------------------------------------------------------------------------

  int errors = 0;
  int cycle = 0;
  int image = 0;
  int parity = 0;
  int tile_requests = 0;
  int terrain_requests = 0;
  int cells_checked = 0;
  int stalls = 0;
  int beats_accepted = 0;

  function automatic logic [7:0] pixel(int source, int x, int y);
    int value;
    value = (x * 37) ^ (y * 101) ^ (source * 59) ^ ((x >> 3) * (y + 5));
    return value[7:0];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // DMA model, answers in request order
  // ---------------------------------------------------------------------------

  typedef struct {
    bit terrain;
    int column;
    int row;
    int source;
    int start;
  } response_t;

  response_t  owed[$];
  int         beat_index = 0;
  int         dma_latency = 6;
  bit         dma_pause = 1'b0;
  bit         treq_pending = 1'b0;
  logic [31:0] treq_last;
  int         last_column = -1;
  int         last_row = -1;
  bit         arm_frame_new = 1'b0;
  int         terrain_beat = 0;
  int         terrain_done_count = 0;

  // The last beat of an image tile that the next rising edge transfers
  bit last_image_beat = 1'b0;

  always @(negedge clk) begin
    treq_ready      <= ($urandom % 4) != 0;
    last_image_beat = fill_valid && fill_ready && owed.size() > 0 && !owed[0].terrain
                   && beat_index == 127;
  end

  // Request channel
  always @(posedge clk) begin
    if (rst_n) begin
      if (treq_pending && (!treq_valid || treq_data != treq_last)) begin
        fail("treq_valid or treq_data changed requests_before treq_ready");
      end
      if (treq_valid && treq_ready) begin
        response_t response;
        response.terrain = treq_data[31];
        response.column  = int'(treq_data[5:0]);
        response.row     = int'(treq_data[11:6]);
        response.source  = image;
        response.start   = cycle + dma_latency;
        owed.push_back(response);
        if (response.terrain) begin
          terrain_requests++;
        end else begin
          tile_requests++;
          last_column = response.column;
          last_row    = response.row;
          if (int'(treq_data[30]) != parity) begin
            fail($sformatf("request parity %0d, frame parity %0d", treq_data[30], parity));
          end
          if (response.column * 32 >= WIDTH || response.row * 32 >= HEIGHT) begin
            fail("request outside the image");
          end
        end
        $display("cycle %0d: request %08h", cycle, treq_data);
      end
      treq_pending <= treq_valid && !treq_ready;
      treq_last    <= treq_data;
    end
  end

  // Fill beats. A frame start can be armed for the cycle after the last beat
  // of an image tile.
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      frame_start_armed <= 1'b0;
      if (arm_frame_new && last_image_beat) begin
        arm_frame_new = 1'b0;
        frame_start_armed <= 1'b1;
        image++;
        parity ^= 1;
        $display("cycle %0d: frame start after the last beat", cycle);
      end
      if (fill_valid && fill_ready) begin
        beats_accepted++;
      end
      step_dma(fill_valid && fill_ready);
    end
  end

  // Terrain writes
  always @(posedge clk) begin
    if (rst_n) begin
      if (terrain_write) begin
        response_t response;
        response.terrain = 1'b1;
        if (terrain_address != 9'(terrain_beat)) begin
          fail($sformatf("terrain address %0d, beat %0d", terrain_address, terrain_beat));
        end
        if (terrain_data != beat_value(response, terrain_beat)) begin
          fail($sformatf("terrain data of beat %0d", terrain_beat));
        end
        terrain_beat++;
      end
      if (terrain_done) begin
        terrain_done_count++;
        if (!terrain_write || terrain_beat != 512) begin
          fail("terrain_done not with the last terrain write");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage T and the stage B check
  // ---------------------------------------------------------------------------

  typedef struct {
    int x_int;
    int y_int;
    int ox;
    int oy;
    bit ok;
    bit last;
    int row;
    int source;
  } cell_t;

  cell_t cells[$];

`include "orw_tile_unit_tasks.svh"

  function automatic cell_t make_cell(int x, int y, int row);
    cell_t grid_cell;
    grid_cell      = place(grid_cell, x, y, row);
    grid_cell.last = 1'b0;
    return grid_cell;
  endfunction

  task automatic load_t(cell_t grid_cell);
    at_t      = grid_cell;
    t_cell    <= 1'b1;
    t_ok      <= grid_cell.ok;
    t_last    <= grid_cell.last;
    t_row     <= 10'(grid_cell.row);
    t_ox      <= 12'(grid_cell.ox);
    t_oy      <= 12'(grid_cell.oy);
    t_x_int   <= 13'(grid_cell.x_int);
    t_y_int   <= 13'(grid_cell.y_int);
    t_sel_x   <= 8'(grid_cell.x_int);
    t_sel_y   <= 8'(grid_cell.y_int);
    t_phase_x <= PHASE_BITS'(grid_cell.ox);
    t_phase_y <= PHASE_BITS'(grid_cell.oy);
  endtask

  task automatic check_b(cell_t grid_cell);
    int rotation;
    int offset;
    int column;
    int upper;
    if (!b_cell || b_ok != grid_cell.ok) begin
      fail($sformatf("stage B record of cell (%0d, %0d)", grid_cell.x_int, grid_cell.y_int));
      return;
    end
    if (b_rot_x != 3'(grid_cell.ox) || b_rot_y != 1'(grid_cell.oy) || b_sel_x != 8'(grid_cell.x_int)) begin
      fail("stage B fields");
    end
    if (!grid_cell.ok) begin
      return;
    end
    rotation = (grid_cell.ox + 4 * grid_cell.oy) % 8;
    for (int bank = 0; bank < 8; bank++) begin
      offset = (bank - rotation + 8) % 8;
      column = offset % 4;
      upper  = offset / 4;
      if (bank_rdata1[8*bank +: 8] !== pixel(grid_cell.source, grid_cell.ox + column, grid_cell.oy + upper)
          || bank_rdata0[8*bank +: 8] !== pixel(grid_cell.source, grid_cell.ox + column, grid_cell.oy + upper + 2)) begin
        fail($sformatf("bank %0d data of window (%0d, %0d) image %0d: %02h %02h, expected %02h %02h",
                       bank, grid_cell.ox, grid_cell.oy, grid_cell.source,
                       bank_rdata1[8*bank +: 8], bank_rdata0[8*bank +: 8],
                       pixel(grid_cell.source, grid_cell.ox + column, grid_cell.oy + upper),
                       pixel(grid_cell.source, grid_cell.ox + column, grid_cell.oy + upper + 2)));
      end
    end
    cells_checked++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (in_b_valid) begin
        check_b(in_b);
      end else if (b_cell) begin
        fail("b_cell without a cell");
      end
      in_b_valid = 1'b0;

      if (remove_cell) begin
        remove_cell = 1'b0;
        t_cell <= 1'b0;
      end else if (advance) begin
        if (t_cell) begin
          in_b       = at_t;
          in_b_valid = 1'b1;
        end
        if (inject_valid && last_image_beat) begin
          inject_valid = 1'b0;
          load_t(inject);
        end else if (cells.size() > 0) begin
          load_t(cells.pop_front());
        end else begin
          t_cell <= 1'b0;
        end
      end else begin
        stalls++;
        if (!t_cell || !t_ok) begin
          fail("stage T stalled without a valid cell");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario tasks
  // ---------------------------------------------------------------------------

  task automatic start_frame();
    @(negedge clk);
    frame_active = 1'b0;
    frame_start  = 1'b1;
    image++;
    parity ^= 1;
    @(negedge clk);
    frame_start  = 1'b0;
    frame_active = 1'b1;
  endtask

  task automatic expect_requests(string name, int requests_before, int count);
    if (tile_requests - requests_before != count) begin
      fail($sformatf("%s: %0d tile requests, expected %0d", name, tile_requests - requests_before, count));
    end else begin
      $display("PASS %s: %0d tile requests", name, count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int requests_before;
  int first_cycle;
  int stalls_before;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    start_frame();

    // Demand miss on a window across four tiles
    requests_before = tile_requests;
    cells.push_back(make_cell(31, 31, 0));
    wait_idle();
    expect_requests("demand miss, four tiles", requests_before, 4);

    // Resident footprint, one cell a cycle
    requests_before = tile_requests;
    stalls_before = stalls;
    first_cycle = cycle;
    for (int n = 0; n < 300; n++) begin
      cells.push_back(make_cell(1 + $urandom % 60, 1 + $urandom % 60, 1 + n / 30));
    end
    wait_idle();
    expect_requests("resident footprint", requests_before, 0);
    if (stalls != stalls_before) begin
      fail($sformatf("resident footprint stalled %0d cycles", stalls - stalls_before));
    end
    $display("resident footprint: 300 cells in %0d cycles", cycle - first_cycle);

    // Sweep over twelve tiles, with eviction
    requests_before = tile_requests;
    for (int n = 0; n < 84; n++) begin
      cells.push_back(make_cell(1 + 3 * n, 100, 20 + n / 8));
    end
    for (int n = 0; n < 40; n++) begin
      cells.push_back(make_cell(1 + 37 * n % 60, 1 + 23 * n % 60, 40 + n / 8));
    end
    wait_idle();
    // Eight new tiles in the sweep. For column 7 the lowest stale slot holds
    // column 4, so tile (1, 1) survives the sweep, but it is stale when tile
    // (0, 1) comes back and is fetched once more after that.
    expect_requests("sweep with eviction", requests_before, 12);

    // Prefetch 40 rows ahead. The first cell fetches its own tile on demand,
    // and its prefetch region follows one request later.
    cfg_pf_dy   = 12'd40;
    cfg_pf_rows = 8'd0;
    requests_before = tile_requests;
    cells.push_back(make_cell(40, 140, 60));
    wait_idle();
    expect_requests("demand and prefetch", requests_before, 2);
    requests_before = tile_requests;
    cells.push_back(make_cell(40, 141, 61));
    wait_idle();
    expect_requests("prefetch region requested", requests_before, 0);
    if (last_column != 1 || last_row != 5) begin
      fail($sformatf("prefetch requested tile (%0d, %0d)", last_column, last_row));
    end
    requests_before = tile_requests;
    cells.push_back(make_cell(40, 175, 62));
    wait_idle();
    expect_requests("prefetched tile hit", requests_before, 0);
    cfg_pf_rows = 8'd255;

    // New image, then the third frame returns to the first parity
    for (int frame = 0; frame < 2; frame++) begin
      start_frame();
      requests_before = tile_requests;
      cells.push_back(make_cell(31, 31, 0));
      wait_idle();
      expect_requests($sformatf("frame start %0d, tiles fetched again", frame), requests_before, 4);
    end

    // A fill owed at two frame starts is dropped
    drop_fill(make_cell(200, 10, 1));

    // A frame start while the last write of a fill waits in the queue. The
    // warp wins the bank in that cycle, so the write is still queued.
    cfg_arb_weight = 5'd0;
    frame_start_after_last_beat(make_cell(230, 40, 1), make_cell(100, 170, 2));
    requests_before = tile_requests;
    cells.push_back(make_cell(230, 40, 3));
    wait_idle();
    expect_requests("queued last write at a frame start", requests_before, 1);

    // A new cell that needs the last word of a tile reaches T in the cycle
    // after the last beat. The warp wins the bank, so that write is still
    // queued and the slot must not be resident yet.
    requests_before = tile_requests;
    read_after_last_beat(make_cell(70, 170, 4), make_cell(93, 189, 4));
    expect_requests("cell at T after the last beat", requests_before, 1);
    cfg_arb_weight = 5'd4;

    // A prefetched tile is kept until its windows arrive. Tile (4, 1) is
    // fetched for row 3 and read first in row 7, and the prefetch of row 5
    // must take a stale slot of row 0 rather than this one. Invalid cells
    // fill the rows in between.
    start_frame();
    start_frame();
    for (int column = 0; column < 8; column++) begin
      cells.push_back(make_cell(16 + 32 * column, 16, 0));
    end
    cells.push_back(make_cell(-10, 16, 1));
    cells.push_back(make_cell(-10, 16, 2));
    wait_idle();
    requests_before = tile_requests;
    cfg_pf_dy   = 12'd32;
    cfg_pf_rows = 8'd4;
    cells.push_back(make_cell(144, 16, 3));
    wait_idle();
    cells.push_back(make_cell(-10, 16, 4));
    cells.push_back(make_cell(176, 16, 5));
    wait_idle();
    cfg_pf_rows = 8'd255;
    cells.push_back(make_cell(-10, 16, 6));
    cells.push_back(make_cell(144, 40, 7));
    wait_idle();
    expect_requests("prefetched tile kept", requests_before, 2);

    // Random windows over the whole image, some outside it, in four frames
    // with their own weight, prefetch and fill latency
    for (int frame = 0; frame < 4; frame++) begin
      int column;
      int row;
      start_frame();
      cfg_arb_weight = 5'($urandom % 17);
      cfg_pf_dx      = 12'($signed($urandom % 65) - 32);
      cfg_pf_dy      = 12'($signed($urandom % 65) - 32);
      cfg_pf_rows    = 8'($urandom % 3);
      dma_latency    = 1 + $urandom % 40;
      column = $urandom % (WIDTH - 60);
      row    = $urandom % (HEIGHT - 60);
      for (int n = 0; n < 1500; n++) begin
        if ($urandom % 50 == 0) begin
          cells.push_back(make_cell(-3 - $urandom % 20, $urandom % HEIGHT, n / 40));
        end else begin
          cells.push_back(make_cell(column + $urandom % 64, row + $urandom % 64, n / 40));
        end
        if (n % 300 == 299) begin
          column = $urandom % (WIDTH - 60);
          row    = $urandom % (HEIGHT - 60);
        end
      end
      wait_idle();
      $display("random frame %0d: weight %0d, %0d tile requests so far, %0d stalls so far",
               frame, cfg_arb_weight, tile_requests, stalls);
    end
    cfg_arb_weight = 5'd4;
    cfg_pf_rows    = 8'd255;
    dma_latency    = 6;

    // Terrain patch
    load_terrain();
    if (terrain_requests != 1 || terrain_beat != 512 || terrain_done_count != 1) begin
      fail($sformatf("terrain: %0d requests, %0d beats, %0d done",
                     terrain_requests, terrain_beat, terrain_done_count));
    end else begin
      $display("PASS terrain: 512 beats");
    end

    $display("cells checked %0d, beats accepted %0d", cells_checked, beats_accepted);
    if (errors != 0) begin
      $fatal(1, "TEST FAILED: %0d errors", errors);
    end
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "TEST FAILED: time-out");
  end

endmodule
