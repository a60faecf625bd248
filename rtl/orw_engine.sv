// ==============================================================================
// orw_engine.sv : orthorectification warp engine, top level
// ==============================================================================

module orw_engine #(
  parameter int PHASE_BITS = 7
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          fill_valid,
  input  logic [63:0]   fill_data,
  output logic          fill_ready,
  output logic          treq_valid,
  output logic [31:0]   treq_data,
  input  logic          treq_ready,

  output logic          pix_valid,
  output logic [31:0]   pix_data,
  input  logic          pix_ready,

  input  logic          trk_in_valid,
  input  logic [127:0]  trk_in_data,
  output logic          trk_out_valid,
  output logic [127:0]  trk_out_data,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic reg_reset_n;

  orw_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  orw_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic          start_avail;
  logic          start_take;
  logic          core_busy;
  logic          core_terrain_valid;

  logic          cfg_load_terrain;
  logic          cfg_keep_tiles;
  logic [7:0]    cfg_grid_width4;
  logic [9:0]    cfg_grid_height;
  logic [11:0]   cfg_image_width;
  logic [11:0]   cfg_image_height;
  logic [13:0]   cfg_u0;
  logic [9:0]    cfg_du;
  logic [13:0]   cfg_v0;
  logic [9:0]    cfg_dv;
  logic [287:0]  cfg_pose;
  logic [15:0]   cfg_fx;
  logic [15:0]   cfg_fy;
  logic [15:0]   cfg_cx;
  logic [15:0]   cfg_cy;
  logic [30:0]   cfg_zmin;
  logic [4:0]    cfg_arb_weight;
  logic [11:0]   cfg_pf_dx;
  logic [11:0]   cfg_pf_dy;
  logic [7:0]    cfg_pf_rows;

  orw_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .test_mode          (test_mode),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .start_take         (start_take),
    .core_busy          (core_busy),
    .core_terrain_valid (core_terrain_valid),
    .start_avail        (start_avail),
    .cfg_load_terrain   (cfg_load_terrain),
    .cfg_keep_tiles     (cfg_keep_tiles),
    .cfg_grid_width4    (cfg_grid_width4),
    .cfg_grid_height    (cfg_grid_height),
    .cfg_image_width    (cfg_image_width),
    .cfg_image_height   (cfg_image_height),
    .cfg_u0             (cfg_u0),
    .cfg_du             (cfg_du),
    .cfg_v0             (cfg_v0),
    .cfg_dv             (cfg_dv),
    .cfg_pose           (cfg_pose),
    .cfg_fx             (cfg_fx),
    .cfg_fy             (cfg_fy),
    .cfg_cx             (cfg_cx),
    .cfg_cy             (cfg_cy),
    .cfg_zmin           (cfg_zmin),
    .cfg_arb_weight     (cfg_arb_weight),
    .cfg_pf_dx          (cfg_pf_dx),
    .cfg_pf_dy          (cfg_pf_dy),
    .cfg_pf_rows        (cfg_pf_rows)
  );

  // ---------------------------------------------------------------------------
  // Grid walker, stage W
  // ---------------------------------------------------------------------------

  logic          fold_start;
  logic          fold_done;
  logic [95:0]   fold_a;
  logic [95:0]   fold_u;
  logic [95:0]   fold_v;
  logic          terrain_request;
  logic          terrain_done;
  logic          frame_new;
  logic          frame_active;
  logic          tiles_idle;
  logic          advance;
  logic          beat_taken;
  logic          out_empty;
  logic          pipe_empty;

  logic          w_cell;
  logic          w_last;
  logic [9:0]    w_row;
  logic [15:0]   w_u;
  logic [15:0]   w_v;
  logic [95:0]   w_e;

  orw_grid_walker u_walker (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .test_mode          (test_mode),
    .start_avail        (start_avail),
    .start_take         (start_take),
    .core_busy          (core_busy),
    .core_terrain_valid (core_terrain_valid),
    .cfg_load_terrain   (cfg_load_terrain),
    .cfg_keep_tiles     (cfg_keep_tiles),
    .cfg_grid_width4    (cfg_grid_width4),
    .cfg_grid_height    (cfg_grid_height),
    .cfg_u0             (cfg_u0),
    .cfg_du             (cfg_du),
    .cfg_v0             (cfg_v0),
    .cfg_dv             (cfg_dv),
    .fold_start         (fold_start),
    .fold_done          (fold_done),
    .fold_a             (fold_a),
    .fold_u             (fold_u),
    .fold_v             (fold_v),
    .terrain_request    (terrain_request),
    .terrain_done       (terrain_done),
    .frame_new          (frame_new),
    .frame_active       (frame_active),
    .tiles_idle         (tiles_idle),
    .advance            (advance),
    .beat_taken         (beat_taken),
    .out_empty          (out_empty),
    .pipe_empty         (pipe_empty),
    .w_cell             (w_cell),
    .w_last             (w_last),
    .w_row              (w_row),
    .w_u                (w_u),
    .w_v                (w_v),
    .w_e                (w_e)
  );

  // ---------------------------------------------------------------------------
  // Height interpolator, stages H1 to H3
  // ---------------------------------------------------------------------------

  logic          terrain_write;
  logic [8:0]    terrain_address;
  logic [63:0]   terrain_data;

  logic          h_cell;
  logic          h_last;
  logic [9:0]    h_row;
  logic [95:0]   h_e;
  logic [15:0]   h_height;

  orw_height_interp u_height (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .test_mode       (test_mode),
    .advance         (advance),
    .w_cell          (w_cell),
    .w_last          (w_last),
    .w_row           (w_row),
    .w_u             (w_u),
    .w_v             (w_v),
    .w_e             (w_e),
    .terrain_write   (terrain_write),
    .terrain_address (terrain_address),
    .terrain_data    (terrain_data),
    .h_cell          (h_cell),
    .h_last          (h_last),
    .h_row           (h_row),
    .h_e             (h_e),
    .h_height        (h_height)
  );

  // ---------------------------------------------------------------------------
  // Projection, stages P1 to D2
  // ---------------------------------------------------------------------------

  logic                   t_cell;
  logic                   t_ok;
  logic                   t_last;
  logic [9:0]             t_row;
  logic [11:0]            t_ox;
  logic [11:0]            t_oy;
  logic [7:0]             t_sel_x;
  logic [7:0]             t_sel_y;
  logic [PHASE_BITS-1:0]  t_phase_x;
  logic [PHASE_BITS-1:0]  t_phase_y;
  logic [12:0]            t_x_int;
  logic [12:0]            t_y_int;

  orw_projection #(
    .PHASE_BITS (PHASE_BITS)
  ) u_proj (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .advance          (advance),
    .fold_start       (fold_start),
    .cfg_pose         (cfg_pose),
    .cfg_fx           (cfg_fx),
    .cfg_fy           (cfg_fy),
    .cfg_cx           (cfg_cx),
    .cfg_cy           (cfg_cy),
    .cfg_zmin         (cfg_zmin),
    .cfg_image_width  (cfg_image_width),
    .cfg_image_height (cfg_image_height),
    .h_cell           (h_cell),
    .h_last           (h_last),
    .h_row            (h_row),
    .h_e              (h_e),
    .h_height         (h_height),
    .fold_done        (fold_done),
    .fold_a           (fold_a),
    .fold_u           (fold_u),
    .fold_v           (fold_v),
    .t_cell           (t_cell),
    .t_ok             (t_ok),
    .t_last           (t_last),
    .t_row            (t_row),
    .t_ox             (t_ox),
    .t_oy             (t_oy),
    .t_sel_x          (t_sel_x),
    .t_sel_y          (t_sel_y),
    .t_phase_x        (t_phase_x),
    .t_phase_y        (t_phase_y),
    .t_x_int          (t_x_int),
    .t_y_int          (t_y_int)
  );

  // The frame ends only after its last beat has left, which every cell of
  // the frame precedes, so the visible stage bits are enough here.
  assign pipe_empty = ~h_cell & ~t_cell;

  // ---------------------------------------------------------------------------
  // Tile manager and image banks, stages T and B
  // ---------------------------------------------------------------------------

  logic                   b_cell;
  logic                   b_ok;
  logic                   b_last;
  logic [PHASE_BITS-1:0]  b_phase_x;
  logic [PHASE_BITS-1:0]  b_phase_y;
  logic [7:0]             b_sel_x;
  logic [7:0]             b_sel_y;
  logic [2:0]             b_rot_x;
  logic                   b_rot_y;
  logic [63:0]            bank_rdata0;
  logic [63:0]            bank_rdata1;

  // The wide-bank derivative keeps the ports and instance name.
`ifdef ORW_WIDE_BANKS
  orw_tile_manager_wide #(
`else
  orw_tile_manager #(
`endif
    .PHASE_BITS (PHASE_BITS)
  ) u_tiles (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .t_cell           (t_cell),
    .t_ok             (t_ok),
    .t_last           (t_last),
    .t_row            (t_row),
    .t_ox             (t_ox),
    .t_oy             (t_oy),
    .t_sel_x          (t_sel_x),
    .t_sel_y          (t_sel_y),
    .t_phase_x        (t_phase_x),
    .t_phase_y        (t_phase_y),
    .t_x_int          (t_x_int),
    .t_y_int          (t_y_int),
    .frame_new        (frame_new),
    .frame_active     (frame_active),
    .terrain_request  (terrain_request),
    .cfg_image_width  (cfg_image_width),
    .cfg_image_height (cfg_image_height),
    .cfg_grid_height  (cfg_grid_height),
    .cfg_arb_weight   (cfg_arb_weight),
    .cfg_pf_dx        (cfg_pf_dx),
    .cfg_pf_dy        (cfg_pf_dy),
    .cfg_pf_rows      (cfg_pf_rows),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .treq_valid       (treq_valid),
    .treq_data        (treq_data),
    .treq_ready       (treq_ready),
    .advance          (advance),
    .terrain_write    (terrain_write),
    .terrain_address  (terrain_address),
    .terrain_data     (terrain_data),
    .terrain_done     (terrain_done),
    .tiles_idle       (tiles_idle),
    .b_cell           (b_cell),
    .b_ok             (b_ok),
    .b_last           (b_last),
    .b_phase_x        (b_phase_x),
    .b_phase_y        (b_phase_y),
    .b_sel_x          (b_sel_x),
    .b_sel_y          (b_sel_y),
    .b_rot_x          (b_rot_x),
    .b_rot_y          (b_rot_y),
    .bank_rdata0      (bank_rdata0),
    .bank_rdata1      (bank_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Resampler, stages F1 to F4
  // ---------------------------------------------------------------------------

  logic          f_cell;
  logic          f_last;
  logic [7:0]    f_pixel;
  logic          f_ok;
  logic          resampler_busy;

  orw_bicubic #(
    .PHASE_BITS (PHASE_BITS)
  ) u_resampler (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .b_cell      (b_cell),
    .b_ok        (b_ok),
    .b_last      (b_last),
    .b_phase_x   (b_phase_x),
    .b_phase_y   (b_phase_y),
    .b_sel_x     (b_sel_x),
    .b_sel_y     (b_sel_y),
    .b_rot_x     (b_rot_x),
    .b_rot_y     (b_rot_y),
    .bank_rdata0 (bank_rdata0),
    .bank_rdata1 (bank_rdata1),
    .f_cell      (f_cell),
    .f_last      (f_last),
    .f_pixel     (f_pixel),
    .f_ok        (f_ok),
    .busy        (resampler_busy)
  );

  // ---------------------------------------------------------------------------
  // Output packer, stage O
  // ---------------------------------------------------------------------------

  orw_out_pack u_out (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .f_cell         (f_cell),
    .f_last         (f_last),
    .f_pixel        (f_pixel),
    .f_ok           (f_ok),
    .resampler_busy (resampler_busy),
    .pix_ready      (pix_ready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .beat_taken     (beat_taken),
    .out_empty      (out_empty)
  );

  // ---------------------------------------------------------------------------
  // Tracker pass-through
  // ---------------------------------------------------------------------------

  orw_passthrough u_pass (
    .core_clk      (core_clk),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_out_valid (trk_out_valid),
    .trk_out_data  (trk_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched in the layout, which also rewires scan_out, so
  // the RTL ties it low and leaves scan_in and scan_en unread.
  assign scan_out = 8'd0;

endmodule
