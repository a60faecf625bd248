// ==============================================================================
// orw_proj_fold.sv : pose vectors folded with the intrinsics
// ==============================================================================

module orw_proj_fold (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         fold_start,
  input  logic [287:0] cfg_pose,
  input  logic [15:0]  cfg_fx,
  input  logic [15:0]  cfg_fy,
  input  logic [15:0]  cfg_cx,
  input  logic [15:0]  cfg_cy,
  output logic         fold_done,
  output logic [95:0]  fold_a,
  output logic [95:0]  fold_u,
  output logic [95:0]  fold_v,
  output logic [63:0]  fold_h
);

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // A step is one product. Step bits [3:2] select the vector (A, U, V, H),
  // bit [1] the axis (x, y) and bit [0] the term (focal, centre).
  logic       busy;
  logic [3:0] step;
  logic       operand_valid;
  logic       product_valid;
  logic [3:0] product_step;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy          <= 1'b0;
      step          <= 4'd0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      fold_done     <= 1'b0;
    end else begin
      if (fold_start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= (step != 4'd15);
        step <= step + 4'd1;
      end
      operand_valid <= busy & ~fold_start;
      product_valid <= operand_valid & ~fold_start;
      fold_done     <= product_valid & (product_step == 4'd15) & ~fold_start;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand select
  // ----------------------------------------------------------------------------

  logic [15:0] scale;
  logic [23:0] pose_term;
  logic [3:0]  component;

  always_comb begin
    case (step[1:0])
      2'b00:   scale = cfg_fx;
      2'b01:   scale = cfg_cx;
      2'b10:   scale = cfg_fy;
      default: scale = cfg_cy;
    endcase
    component = 4'(3 * step[3:2]) + (step[0] ? 4'd2 : {3'd0, step[1]});
    pose_term = cfg_pose[24 * component +: 24];
  end

  // ----------------------------------------------------------------------------
  // Multiply and accumulate
  // ----------------------------------------------------------------------------

  logic fold_clk;

  orw_clock_gate u_gate_fold (
    .clk         (core_clk),
    .enable      (busy | operand_valid | product_valid),
    .test_enable (test_mode),
    .gated_clk   (fold_clk)
  );

  logic        [15:0] operand_scale;
  logic signed [23:0] operand_pose;
  logic        [3:0]  operand_step;
  logic signed [40:0] product;
  logic signed [40:0] partial;
  logic        [31:0] folded [8];

  always_ff @(posedge fold_clk) begin
    operand_scale <= scale;
    operand_pose  <= pose_term;
    operand_step  <= step;

    product      <= $signed({25'd0, operand_scale}) * 41'(operand_pose);
    product_step <= operand_step;

    if (product_valid) begin
      if (!product_step[0])
        partial <= product;
      else
        folded[product_step[3:1]] <= 32'((42'(partial) + 42'(product)) >>> 4);
    end
  end

  // ----------------------------------------------------------------------------
  // Folded vectors
  // ----------------------------------------------------------------------------

  // The z terms are not scaled, so they are taken from the shadow registers,
  // which hold through the frame.
  assign fold_a = {32'($signed(cfg_pose[71:48])),   folded[1], folded[0]};
  assign fold_u = {32'($signed(cfg_pose[143:120])), folded[3], folded[2]};
  assign fold_v = {32'($signed(cfg_pose[215:192])), folded[5], folded[4]};
  assign fold_h = {folded[7], folded[6]};

endmodule
