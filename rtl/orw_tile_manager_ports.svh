// ==============================================================================
// orw_tile_manager_ports.svh : parameter and ports of both tile managers
// ==============================================================================

#(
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
