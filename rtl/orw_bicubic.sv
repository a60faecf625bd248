// ==============================================================================
// orw_bicubic.sv : window alignment and 4 x 4 bicubic filter
// ==============================================================================

module orw_bicubic
  import orw_tables_pkg::*;
#(
  parameter int PHASE_BITS = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  b_cell,
  input  logic                  b_ok,
  input  logic                  b_last,
  input  logic [PHASE_BITS-1:0] b_phase_x,
  input  logic [PHASE_BITS-1:0] b_phase_y,
  input  logic [7:0]            b_sel_x,
  input  logic [7:0]            b_sel_y,
  input  logic [2:0]            b_rot_x,
  input  logic                  b_rot_y,
  input  logic [63:0]           bank_rdata0,
  input  logic [63:0]           bank_rdata1,

  output logic                  f_cell,
  output logic                  f_last,
  output logic [7:0]            f_pixel,
  output logic                  f_ok,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Cell flags by F stage
  // ---------------------------------------------------------------------------

  logic [4:1] stage_cell;
  logic [4:1] stage_ok;
  logic [4:1] stage_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_cell <= '0;
      stage_ok   <= '0;
      stage_last <= '0;
      f_cell     <= 1'b0;
      f_last     <= 1'b0;
    end else begin
      stage_cell <= {stage_cell[3:1], b_cell};
      stage_ok   <= {stage_ok[3:1], b_ok & b_cell};
      stage_last <= {stage_last[3:1], b_last & b_cell};
      f_cell     <= stage_cell[4];
      f_last     <= stage_last[4];
    end
  end

  assign busy = b_cell | (|stage_cell);

  // ---------------------------------------------------------------------------
  // B, window alignment
  // ---------------------------------------------------------------------------

  // The bank data arrives after the falling edge. The rotation is decoded to
  // one-hot from the B registers early in the cycle, so the data passes one
  // AND-OR level on its way to the window registers.
  logic [2:0]  rotation;
  logic [7:0]  rotation_onehot;
  logic [63:0] rotated0;
  logic [63:0] rotated1;

  assign rotation        = b_rot_x + {b_rot_y, 2'b00};
  assign rotation_onehot = 8'b1 << rotation;

  always_comb begin
    rotated0 = '0;
    rotated1 = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int shift = 0; shift < 8; shift++) begin
        if (rotation_onehot[shift]) begin
          rotated0[8*slot +: 8] |= bank_rdata0[8*((slot + shift) % 8) +: 8];
          rotated1[8*slot +: 8] |= bank_rdata1[8*((slot + shift) % 8) +: 8];
        end
      end
    end
  end

  // Rows 0 and 1 from port 1, rows 2 and 3 from port 0
  logic [31:0]           window [4];
  logic [39:0]           coefficient_x;
  logic [7:0]            sel_x_f1;
  logic [7:0]            sel_y_f1;
  logic [PHASE_BITS-1:0] phase_y_f1;

  always_ff @(posedge core_clk) begin
    window[0]     <= rotated1[31:0];
    window[1]     <= rotated1[63:32];
    window[2]     <= rotated0[31:0];
    window[3]     <= rotated0[63:32];
    coefficient_x <= coef_row(PHASE_BITS, 7'(b_phase_x));
    sel_x_f1      <= b_sel_x;
    sel_y_f1      <= b_sel_y;
    phase_y_f1    <= b_phase_y;
  end

  // ---------------------------------------------------------------------------
  // F1, horizontal taps
  // ---------------------------------------------------------------------------

  logic signed [17:0]    horizontal_product [4][4];
  logic [7:0]            sel_y_f2;
  logic [PHASE_BITS-1:0] phase_y_f2;

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int tap = 0; tap < 4; tap++) begin
        horizontal_product[row][tap] <=
            $signed(coefficient_x[10*tap +: 10])
          * $signed({1'b0, window[row][8*sel_x_f1[2*tap +: 2] +: 8]});
      end
    end
    sel_y_f2   <= sel_y_f1;
    phase_y_f2 <= phase_y_f1;
  end

  // ---------------------------------------------------------------------------
  // F2, horizontal sums
  // ---------------------------------------------------------------------------

  logic signed [19:0] row_total [4];
  logic signed [13:0] horizontal_sum [4];
  logic [39:0]        coefficient_y;
  logic [7:0]         sel_y_f3;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_total[row] = 20'(horizontal_product[row][0]) + 20'(horizontal_product[row][1])
                     + 20'(horizontal_product[row][2]) + 20'(horizontal_product[row][3])
                     + 20'sd8;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 4; row++) begin
      horizontal_sum[row] <= 14'(row_total[row] >>> 4);
    end
    coefficient_y <= coef_row(PHASE_BITS, 7'(phase_y_f2));
    sel_y_f3      <= sel_y_f2;
  end

  // ---------------------------------------------------------------------------
  // F3, vertical taps
  // ---------------------------------------------------------------------------

  logic signed [23:0] vertical_product [4];

  always_ff @(posedge core_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      vertical_product[tap] <= $signed(coefficient_y[10*tap +: 10])
                             * horizontal_sum[sel_y_f3[2*tap +: 2]];
    end
  end

  // ---------------------------------------------------------------------------
  // F4, vertical sum and range
  // ---------------------------------------------------------------------------

  logic signed [25:0] vertical_sum;
  logic signed [13:0] rounded;

  assign vertical_sum = 26'(vertical_product[0]) + 26'(vertical_product[1])
                      + 26'(vertical_product[2]) + 26'(vertical_product[3])
                      + 26'sd2048;
  assign rounded      = 14'(vertical_sum >>> 12);

  // The pixel's validity follows it into the packer, which raises a valid
  // cell's 0 to 1. It has no reset, like the pixel it qualifies.
  always_ff @(posedge core_clk) begin
    f_ok <= stage_ok[4];
  end

  always_ff @(posedge core_clk) begin
    if (!stage_ok[4] || rounded < 0) begin
      f_pixel <= 8'd0;
    end else if (rounded > 14'sd255) begin
      f_pixel <= 8'd255;
    end else begin
      f_pixel <= rounded[7:0];
    end
  end

endmodule
