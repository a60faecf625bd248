// ==============================================================================
// orw_grid_walker.sv : frame sequence, grid walk and issue credits
// ==============================================================================

module orw_grid_walker #(
  parameter int OUT_CELLS = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // Start and shadow configuration
  input  logic        start_avail,
  output logic        start_take,
  output logic        core_busy,
  output logic        core_terrain_valid,
  input  logic        cfg_load_terrain,
  input  logic        cfg_keep_tiles,
  input  logic [7:0]  cfg_grid_width4,
  input  logic [9:0]  cfg_grid_height,
  input  logic [13:0] cfg_u0,
  input  logic [9:0]  cfg_du,
  input  logic [13:0] cfg_v0,
  input  logic [9:0]  cfg_dv,

  // Pose fold
  output logic        fold_start,
  input  logic        fold_done,
  input  logic [95:0] fold_a,
  input  logic [95:0] fold_u,
  input  logic [95:0] fold_v,

  // Terrain and tiles
  output logic        terrain_request,
  input  logic        terrain_done,
  output logic        frame_new,
  output logic        frame_active,
  input  logic        tiles_idle,

  // Pipeline state
  input  logic        advance,
  input  logic        beat_taken,
  input  logic        out_empty,
  input  logic        pipe_empty,

  // Stage W
  output logic        w_cell,
  output logic        w_last,
  output logic [9:0]  w_row,
  output logic [15:0] w_u,
  output logic [15:0] w_v,
  output logic [95:0] w_e
);

  localparam int CREDIT_BITS = $clog2(OUT_CELLS + 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FOLD,
    TERRAIN_REQUEST,
    TERRAIN_WAIT,
    FRAME_START,
    WALK,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic       issue;
  logic       beats_done;
  logic       frame_end;
  logic       terrain_valid;
  logic [7:0] width4_last;
  logic [9:0] height_last;

  assign width4_last = cfg_grid_width4 - 8'd1;
  assign height_last = cfg_grid_height - 10'd1;

  // ----------------------------------------------------------------------------
  // Frame sequence
  // ----------------------------------------------------------------------------

  assign frame_end = beats_done & tiles_idle & out_empty & pipe_empty;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:            if (start_avail)     state_next = LOAD;
      LOAD:                                 state_next = FOLD;
      FOLD:            if (fold_done)       state_next = (cfg_load_terrain | ~terrain_valid) ? TERRAIN_REQUEST
                                                                                              : FRAME_START;
      TERRAIN_REQUEST:                      state_next = TERRAIN_WAIT;
      TERRAIN_WAIT:    if (terrain_done)    state_next = FRAME_START;
      FRAME_START:                          state_next = WALK;
      WALK:            if (issue & w_last)  state_next = DRAIN;
      DRAIN:           if (frame_end)       state_next = IDLE;
    endcase
  end

  // Busy is a flop of its own because it crosses to reg_clk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= IDLE;
      core_busy     <= 1'b0;
      terrain_valid <= 1'b0;
    end else begin
      state     <= state_next;
      core_busy <= (state_next != IDLE);
      if (state == TERRAIN_REQUEST)
        terrain_valid <= 1'b0;
      else if (terrain_done)
        terrain_valid <= 1'b1;
    end
  end

  assign start_take         = (state == IDLE) & start_avail;
  assign fold_start         = (state == LOAD);
  assign terrain_request    = (state == TERRAIN_REQUEST);
  assign frame_new          = (state == FRAME_START) & ~cfg_keep_tiles;
  assign frame_active       = (state == FRAME_START) | (state == WALK) | (state == DRAIN);
  assign core_terrain_valid = terrain_valid;

  // ----------------------------------------------------------------------------
  // Issue credits
  // ----------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credits;

  assign w_cell = (state == WALK) & (credits != '0);
  assign issue  = w_cell & advance;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      credits <= CREDIT_BITS'(OUT_CELLS);
    else
      credits <= credits + (beat_taken ? CREDIT_BITS'(4) : '0) - CREDIT_BITS'(issue);
  end

  // ----------------------------------------------------------------------------
  // Beats of the frame
  // ----------------------------------------------------------------------------

  logic [7:0] beat_column;
  logic [9:0] beat_row;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_column <= '0;
      beat_row    <= '0;
      beats_done  <= 1'b0;
    end else if (state == FRAME_START) begin
      beat_column <= '0;
      beat_row    <= '0;
      beats_done  <= 1'b0;
    end else if (beat_taken) begin
      if (beat_column == width4_last) begin
        beat_column <= '0;
        beat_row    <= beat_row + 10'd1;
        if (beat_row == height_last)
          beats_done <= 1'b1;
      end else begin
        beat_column <= beat_column + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stage W position
  // ----------------------------------------------------------------------------

  logic        w_enable;
  logic        w_clk;
  logic        walk_init;
  logic        row_end;
  logic [9:0]  column;
  logic [9:0]  row;
  logic [15:0] u;
  logic [15:0] v;
  logic [95:0] e;
  logic [95:0] e_row;
  logic [95:0] e_next_column;
  logic [95:0] e_next_row;

  assign walk_init = (state == FRAME_START);
  assign w_enable  = walk_init | issue;

  orw_clock_gate u_w_gate (
    .clk         (core_clk),
    .enable      (w_enable),
    .test_enable (test_mode),
    .gated_clk   (w_clk)
  );

  assign row_end = (column[1:0] == 2'd3) & (column[9:2] == width4_last);

  // Separate 32-bit sums per component
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign e_next_column[32*axis +: 32] = e[32*axis +: 32] + fold_u[32*axis +: 32];
    assign e_next_row[32*axis +: 32]    = e_row[32*axis +: 32] + fold_v[32*axis +: 32];
  end

  // Counters
  always_ff @(posedge w_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column <= '0;
      row    <= '0;
    end else if (walk_init) begin
      column <= '0;
      row    <= '0;
    end else if (row_end) begin
      column <= '0;
      row    <= row + 10'd1;
    end else begin
      column <= column + 10'd1;
    end
  end

  // Terrain position and pose accumulators
  always_ff @(posedge w_clk) begin
    if (walk_init) begin
      u     <= {2'b00, cfg_u0};
      v     <= {2'b00, cfg_v0};
      e     <= fold_a;
      e_row <= fold_a;
    end else if (row_end) begin
      u     <= {2'b00, cfg_u0};
      v     <= v + {6'd0, cfg_dv};
      e     <= e_next_row;
      e_row <= e_next_row;
    end else begin
      u     <= u + {6'd0, cfg_du};
      e     <= e_next_column;
    end
  end

  assign w_last = row_end & (row == height_last);
  assign w_row  = row;
  assign w_u    = u;
  assign w_v    = v;
  assign w_e    = e;

endmodule
