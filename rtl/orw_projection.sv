// ==============================================================================
// orw_projection.sv : map point projected into the descent image
// ==============================================================================

module orw_projection #(
  parameter int PHASE_BITS = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic                  fold_start,
  input  logic [287:0]          cfg_pose,
  input  logic [15:0]           cfg_fx,
  input  logic [15:0]           cfg_fy,
  input  logic [15:0]           cfg_cx,
  input  logic [15:0]           cfg_cy,
  input  logic [30:0]           cfg_zmin,
  input  logic [11:0]           cfg_image_width,
  input  logic [11:0]           cfg_image_height,
  input  logic                  h_cell,
  input  logic                  h_last,
  input  logic [9:0]            h_row,
  input  logic [95:0]           h_e,
  input  logic [15:0]           h_height,
  output logic                  fold_done,
  output logic [95:0]           fold_a,
  output logic [95:0]           fold_u,
  output logic [95:0]           fold_v,
  output logic                  t_cell,
  output logic                  t_ok,
  output logic                  t_last,
  output logic [9:0]            t_row,
  output logic [11:0]           t_ox,
  output logic [11:0]           t_oy,
  output logic [7:0]            t_sel_x,
  output logic [7:0]            t_sel_y,
  output logic [PHASE_BITS-1:0] t_phase_x,
  output logic [PHASE_BITS-1:0] t_phase_y,
  output logic signed [12:0]    t_x_int,
  output logic signed [12:0]    t_y_int
);

  // ----------------------------------------------------------------------------
  // Fold
  // ----------------------------------------------------------------------------

  logic [63:0] fold_h;

  orw_proj_fold u_fold (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .fold_start (fold_start),
    .cfg_pose   (cfg_pose),
    .cfg_fx     (cfg_fx),
    .cfg_fy     (cfg_fy),
    .cfg_cx     (cfg_cx),
    .cfg_cy     (cfg_cy),
    .fold_done  (fold_done),
    .fold_a     (fold_a),
    .fold_u     (fold_u),
    .fold_v     (fold_v),
    .fold_h     (fold_h)
  );

  // ----------------------------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------------------------

  // A stage is clocked when the pipe advances and a cell enters or leaves
  // it. Two bubbles in a row leave the stage as it is.
  logic p1_cell, p2_cell, r1_cell, r2_cell, r3_cell, d1_cell;
  logic p1_clk,  p2_clk,  r1_clk,  r2_clk,  r3_clk,  d1_clk, d2_clk;

  orw_clock_gate u_gate_p1 (
    .clk         (core_clk),
    .enable      (advance & (h_cell | p1_cell)),
    .test_enable (test_mode),
    .gated_clk   (p1_clk)
  );

  orw_clock_gate u_gate_p2 (
    .clk         (core_clk),
    .enable      (advance & (p1_cell | p2_cell)),
    .test_enable (test_mode),
    .gated_clk   (p2_clk)
  );

  orw_clock_gate u_gate_r1 (
    .clk         (core_clk),
    .enable      (advance & (p2_cell | r1_cell)),
    .test_enable (test_mode),
    .gated_clk   (r1_clk)
  );

  orw_clock_gate u_gate_r2 (
    .clk         (core_clk),
    .enable      (advance & (r1_cell | r2_cell)),
    .test_enable (test_mode),
    .gated_clk   (r2_clk)
  );

  orw_clock_gate u_gate_r3 (
    .clk         (core_clk),
    .enable      (advance & (r2_cell | r3_cell)),
    .test_enable (test_mode),
    .gated_clk   (r3_clk)
  );

  orw_clock_gate u_gate_d1 (
    .clk         (core_clk),
    .enable      (advance & (r3_cell | d1_cell)),
    .test_enable (test_mode),
    .gated_clk   (d1_clk)
  );

  orw_clock_gate u_gate_d2 (
    .clk         (core_clk),
    .enable      (advance & (d1_cell | t_cell)),
    .test_enable (test_mode),
    .gated_clk   (d2_clk)
  );

  // ----------------------------------------------------------------------------
  // P1: height products
  // ----------------------------------------------------------------------------

  // Only product bits [39:8] reach the 32-bit sum. H'z is HZ itself.
  logic signed [15:0] height;
  logic signed [31:0] column_x, column_y;
  logic signed [23:0] column_z;

  assign height   = h_height;
  assign column_x = fold_h[31:0];
  assign column_y = fold_h[63:32];
  assign column_z = cfg_pose[287:264];

  logic        p1_last;
  logic [9:0]  p1_row;
  logic [95:0] p1_e;
  logic [31:0] p1_term_x, p1_term_y, p1_term_z;

  always_ff @(posedge p1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p1_cell <= 1'b0;
      p1_last <= 1'b0;
    end else begin
      p1_cell <= h_cell;
      p1_last <= h_last;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_row    <= h_row;
    p1_e      <= h_e;
    p1_term_x <= 32'((40'(height) * 40'(column_x)) >>> 8);
    p1_term_y <= 32'((40'(height) * 40'(column_y)) >>> 8);
    p1_term_z <= 32'((40'(height) * 40'(column_z)) >>> 8);
  end

  // ----------------------------------------------------------------------------
  // P2: camera coordinates
  // ----------------------------------------------------------------------------

  logic               p2_last;
  logic [9:0]         p2_row;
  logic signed [31:0] p2_x, p2_y, p2_z;

  always_ff @(posedge p2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p2_cell <= 1'b0;
      p2_last <= 1'b0;
    end else begin
      p2_cell <= p1_cell;
      p2_last <= p1_last;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_row <= p1_row;
    p2_x   <= p1_e[31:0]  + p1_term_x;
    p2_y   <= p1_e[63:32] + p1_term_y;
    p2_z   <= p1_e[95:64] + p1_term_z;
  end

  // ----------------------------------------------------------------------------
  // R1: depth check and normalization
  // ----------------------------------------------------------------------------

  logic        depth_ok;
  logic [4:0]  depth_log;
  logic [15:0] mantissa;

  assign depth_ok = (p2_z > 32'sd0) && (p2_z[30:0] >= cfg_zmin);

  // Leading one of Z. Each vector keeps only the bit positions of the
  // 32-bit word {0, Z} that can still reach the mantissa.
  logic [31:1]  normal_16;
  logic [31:9]  normal_8;
  logic [31:13] normal_4;
  logic [31:15] normal_2;
  logic [4:0]   zeros;

  assign zeros[4]  = (p2_z[30:16] == '0);
  assign normal_16 = zeros[4] ? {p2_z[15:0], 15'd0} : {1'b0, p2_z[30:1]};
  assign zeros[3]  = (normal_16[31:24] == '0);
  assign normal_8  = zeros[3] ? normal_16[23:1] : normal_16[31:9];
  assign zeros[2]  = (normal_8[31:28] == '0);
  assign normal_4  = zeros[2] ? normal_8[27:9] : normal_8[31:13];
  assign zeros[1]  = (normal_4[31:30] == '0);
  assign normal_2  = zeros[1] ? normal_4[29:13] : normal_4[31:15];
  assign zeros[0]  = ~normal_2[31];

  assign depth_log = 5'd31 - zeros;
  assign mantissa  = zeros[0] ? normal_2[30:15] : normal_2[31:16];

  logic               r1_last;
  logic [9:0]         r1_row;
  logic signed [31:0] r1_x, r1_y;
  logic               r1_depth_ok;
  logic [4:0]         r1_log;
  logic [15:0]        r1_mantissa;
  logic [7:0]         r1_seed;

  always_ff @(posedge r1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r1_cell     <= 1'b0;
      r1_last     <= 1'b0;
      r1_depth_ok <= 1'b0;
    end else begin
      r1_cell     <= p2_cell;
      r1_last     <= p2_last;
      r1_depth_ok <= depth_ok;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_row      <= p2_row;
    r1_x        <= p2_x;
    r1_y        <= p2_y;
    r1_log      <= depth_log;
    r1_mantissa <= mantissa;
    r1_seed     <= orw_tables_pkg::seed(mantissa[14:8]);
  end

  // ----------------------------------------------------------------------------
  // R2: Newton-Raphson error term
  // ----------------------------------------------------------------------------

  logic               r2_last;
  logic [9:0]         r2_row;
  logic signed [31:0] r2_x, r2_y;
  logic               r2_depth_ok;
  logic [4:0]         r2_log;
  logic [7:0]         r2_seed;
  logic [23:0]        r2_error;

  always_ff @(posedge r2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r2_cell     <= 1'b0;
      r2_last     <= 1'b0;
      r2_depth_ok <= 1'b0;
    end else begin
      r2_cell     <= r1_cell;
      r2_last     <= r1_last;
      r2_depth_ok <= r1_depth_ok;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_row   <= r1_row;
    r2_x     <= r1_x;
    r2_y     <= r1_y;
    r2_log   <= r1_log;
    r2_seed  <= r1_seed;
    r2_error <= 24'd0 - 24'(r1_mantissa * r1_seed);
  end

  // ----------------------------------------------------------------------------
  // R3: reciprocal
  // ----------------------------------------------------------------------------

  logic               r3_last;
  logic [9:0]         r3_row;
  logic signed [31:0] r3_x, r3_y;
  logic               r3_depth_ok;
  logic [4:0]         r3_log;
  logic [16:0]        r3_reciprocal;

  always_ff @(posedge r3_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r3_cell     <= 1'b0;
      r3_last     <= 1'b0;
      r3_depth_ok <= 1'b0;
    end else begin
      r3_cell     <= r2_cell;
      r3_last     <= r2_last;
      r3_depth_ok <= r2_depth_ok;
    end
  end

  always_ff @(posedge r3_clk) begin
    r3_row        <= r2_row;
    r3_x          <= r2_x;
    r3_y          <= r2_y;
    r3_log        <= r2_log;
    r3_reciprocal <= 17'((32'(r2_seed) * 32'(r2_error)) >> 15);
  end

  // ----------------------------------------------------------------------------
  // D1: coordinates times the reciprocal
  // ----------------------------------------------------------------------------

  // The product is registered without the bits below the phase, which the
  // shift by k + 8 drops in every case. D2 then shifts by k alone.
  localparam int KEPT = 33 + PHASE_BITS;

  logic signed [48:0] reciprocal;

  assign reciprocal = $signed({32'd0, r3_reciprocal});

  logic                   d1_last;
  logic [9:0]             d1_row;
  logic                   d1_depth_ok;
  logic [4:0]             d1_log;
  logic signed [KEPT-1:0] d1_x, d1_y;

  always_ff @(posedge d1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      d1_cell     <= 1'b0;
      d1_last     <= 1'b0;
      d1_depth_ok <= 1'b0;
    end else begin
      d1_cell     <= r3_cell;
      d1_last     <= r3_last;
      d1_depth_ok <= r3_depth_ok;
    end
  end

  always_ff @(posedge d1_clk) begin
    d1_row <= r3_row;
    d1_log <= r3_log;
    d1_x   <= KEPT'((49'(r3_x) * reciprocal) >>> (16 - PHASE_BITS));
    d1_y   <= KEPT'((49'(r3_y) * reciprocal) >>> (16 - PHASE_BITS));
  end

  // ----------------------------------------------------------------------------
  // D2: image position and window, the T-stage record
  // ----------------------------------------------------------------------------

  logic                  in_range_x, in_range_y;
  logic signed [12:0]    x_int, y_int;
  logic [PHASE_BITS-1:0] phase_x, phase_y;
  logic [11:0]           origin_x, origin_y;
  logic [7:0]            select_x, select_y;

  orw_proj_axis #(.PHASE_BITS(PHASE_BITS)) u_axis_x (
    .product  (d1_x),
    .shift    (d1_log),
    .size     (cfg_image_width),
    .in_range (in_range_x),
    .position (x_int),
    .phase    (phase_x),
    .origin   (origin_x),
    .select   (select_x)
  );

  orw_proj_axis #(.PHASE_BITS(PHASE_BITS)) u_axis_y (
    .product  (d1_y),
    .shift    (d1_log),
    .size     (cfg_image_height),
    .in_range (in_range_y),
    .position (y_int),
    .phase    (phase_y),
    .origin   (origin_y),
    .select   (select_y)
  );

  always_ff @(posedge d2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t_cell <= 1'b0;
      t_ok   <= 1'b0;
      t_last <= 1'b0;
    end else begin
      t_cell <= d1_cell;
      t_ok   <= d1_cell & d1_depth_ok & in_range_x & in_range_y;
      t_last <= d1_last;
    end
  end

  always_ff @(posedge d2_clk) begin
    t_row     <= d1_row;
    t_ox      <= origin_x;
    t_oy      <= origin_y;
    t_sel_x   <= select_x;
    t_sel_y   <= select_y;
    t_phase_x <= phase_x;
    t_phase_y <= phase_y;
    t_x_int   <= x_int;
    t_y_int   <= y_int;
  end

endmodule
