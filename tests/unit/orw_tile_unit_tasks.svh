// ==============================================================================
// orw_tile_unit_tasks.svh : stage T state and scenario steps of a unit bench
// ==============================================================================

// The including bench declares cell_t, cells, tile_requests, image, owed,
// start_frame, expect_requests and the frame-start arming before this point.

  cell_t at_t;
  cell_t in_b;
  bit    in_b_valid = 1'b0;
  bit    remove_cell = 1'b0;
  bit    inject_valid = 1'b0;
  cell_t inject;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Window origin and validity of a projected point, in the current image
  function automatic cell_t place(cell_t grid_cell, int x, int y, int row);
    grid_cell.x_int  = x;
    grid_cell.y_int  = y;
    grid_cell.ox     = clamp(x - 1, 0, WIDTH - 4);
    grid_cell.oy     = clamp(y - 1, 0, HEIGHT - 4);
    grid_cell.ok     = x >= -2 && x <= WIDTH + 1 && y >= -2 && y <= HEIGHT + 1;
    grid_cell.row    = row;
    grid_cell.source = image;
    return grid_cell;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      if (cells.size() == 0 && !t_cell && !in_b_valid && tiles_idle && owed.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Takes the cell off T once its tile is requested, so that the fill runs
  // with nothing waiting for it
  task automatic request_then_remove(cell_t requester);
    int count;
    count = tile_requests;
    cells.push_back(requester);
    wait (tile_requests == count + 1);
    repeat (2) @(posedge clk);
    remove_cell = 1'b1;
  endtask

  // Fill owed at two frame starts, then the same tile once more
  task automatic drop_fill(cell_t requester);
    int count;
    dma_pause = 1'b1;
    request_then_remove(requester);
    start_frame();
    start_frame();
    dma_pause = 1'b0;
    wait_idle();
    count = tile_requests;
    requester.source = image;
    cells.push_back(requester);
    wait_idle();
    expect_requests("dropped fill, tile fetched again", count, 1);
  endtask

  // A frame start in the cycle after the last beat of a fill that the
  // previous frame requested, with a cell of the next image at T
  task automatic frame_start_after_last_beat(cell_t requester, cell_t reader);
    request_then_remove(requester);
    start_frame();
    inject = reader;
    inject.source = image + 1;
    inject_valid = 1'b1;
    arm_frame_new = 1'b1;
    wait (frame_start_armed);
    wait_idle();
  endtask

  // A cell that reads the tile reaches T in the cycle after its last beat
  task automatic read_after_last_beat(cell_t requester, cell_t reader);
    request_then_remove(requester);
    inject = reader;
    inject_valid = 1'b1;
    wait (!inject_valid);
    wait_idle();
  endtask

  // Beat k of a response
  function automatic logic [63:0] beat_value(response_t response, int k);
    logic [63:0] value;
    if (response.terrain) begin
      for (int q = 0; q < 4; q++) begin
        value[16*q +: 16] = 16'(k * 4 + q) ^ 16'h5a3c;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        value[8*q +: 8] = pixel(response.source, response.column * 32 + 8 * (k % 4) + q,
                                response.row * 32 + k / 4);
      end
    end
    return value;
  endfunction

  // Counts the beat that this edge transfers and offers the next one
  task automatic step_dma(bit accepted);
    if (accepted) begin
      beat_index++;
      if (beat_index == (owed[0].terrain ? 512 : 128)) begin
        void'(owed.pop_front());
        beat_index = 0;
      end
    end
    if (owed.size() > 0 && !dma_pause && cycle >= owed[0].start) begin
      fill_valid <= 1'b1;
      fill_data  <= beat_value(owed[0], beat_index);
    end else begin
      fill_valid <= 1'b0;
    end
  endtask

  task automatic load_terrain();
    @(negedge clk);
    frame_active    = 1'b0;
    terrain_request = 1'b1;
    @(negedge clk);
    terrain_request = 1'b0;
    wait_idle();
  endtask
