// ==============================================================================
// orw_tile_unit_device.svh : clock, stage ports and device of a unit bench
// ==============================================================================

// The including bench defines ORW_UNIT_DUT, the tile manager under test.

  localparam int PHASE_BITS = 6;
  localparam int WIDTH      = 256;
  localparam int HEIGHT     = 192;

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;

  always #6.25 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic          t_cell = 1'b0;
  logic          t_ok = 1'b0;
  logic          t_last = 1'b0;
  logic [9:0]    t_row = '0;
  logic [11:0]   t_ox = '0;
  logic [11:0]   t_oy = '0;
  logic [7:0]    t_sel_x = '0;
  logic [7:0]    t_sel_y = '0;
  logic [PHASE_BITS-1:0] t_phase_x = '0;
  logic [PHASE_BITS-1:0] t_phase_y = '0;
  logic [12:0]   t_x_int = '0;
  logic [12:0]   t_y_int = '0;
  logic          frame_new;
  logic          frame_start = 1'b0;
  logic          frame_start_armed = 1'b0;
  logic          frame_active = 1'b0;
  logic          terrain_request = 1'b0;
  logic [11:0]   cfg_image_width = 12'(WIDTH);
  logic [11:0]   cfg_image_height = 12'(HEIGHT);
  logic [9:0]    cfg_grid_height = 10'd100;
  logic [4:0]    cfg_arb_weight = 5'd4;
  logic [11:0]   cfg_pf_dx = '0;
  logic [11:0]   cfg_pf_dy = '0;
  logic [7:0]    cfg_pf_rows = 8'd255;
  logic          fill_valid = 1'b0;
  logic [63:0]   fill_data = '0;
  logic          fill_ready;
  logic          treq_valid;
  logic [31:0]   treq_data;
  logic          treq_ready = 1'b0;
  logic          advance;
  logic          terrain_write;
  logic [8:0]    terrain_address;
  logic [63:0]   terrain_data;
  logic          terrain_done;
  logic          tiles_idle;
  logic          b_cell;
  logic          b_ok;
  logic          b_last;
  logic [PHASE_BITS-1:0] b_phase_x;
  logic [PHASE_BITS-1:0] b_phase_y;
  logic [7:0]    b_sel_x;
  logic [7:0]    b_sel_y;
  logic [2:0]    b_rot_x;
  logic          b_rot_y;
  logic [63:0]   bank_rdata0;
  logic [63:0]   bank_rdata1;

  `ORW_UNIT_DUT #(.PHASE_BITS(PHASE_BITS)) dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .test_mode  (test_mode),
    .*
  );

  assign frame_new = frame_start | frame_start_armed;
