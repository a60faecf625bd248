// ==============================================================================
// mutant_filter.sv : filter with undefined words outside valid cells
// ==============================================================================

// The bank words of a cycle without a valid cell at B are the free input
// undefined0 and undefined1, which the proof holds undefined (X). Each check
// output is 0 only while the signal that it checks is defined, because an
// undefined bit stays undefined through the exclusive OR.

module mutant_filter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        b_cell,
  input  logic        b_ok,
  input  logic        b_last,
  input  logic [6:0]  b_phase_x,
  input  logic [6:0]  b_phase_y,
  input  logic [7:0]  b_sel_x,
  input  logic [7:0]  b_sel_y,
  input  logic [2:0]  b_rot_x,
  input  logic        b_rot_y,
  input  logic [63:0] words0,
  input  logic [63:0] words1,
  input  logic [63:0] undefined0,
  input  logic [63:0] undefined1,
  output logic [7:0]  pixel_check,
  output logic [15:0] flag_check,
  output logic [3:0]  stage_check
);

  logic [63:0] bank_rdata0;
  logic [63:0] bank_rdata1;
  logic        f_cell;
  logic        f_last;
  logic [7:0]  f_pixel;
  logic        f_ok;
  logic        busy;

  assign bank_rdata0 = b_cell && b_ok ? words0 : undefined0;
  assign bank_rdata1 = b_cell && b_ok ? words1 : undefined1;

  orw_bicubic #(.PHASE_BITS(7)) u_resampler (.*);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [12:0] flags;

  assign flags = {u_resampler.stage_cell, u_resampler.stage_ok, u_resampler.stage_last, f_ok};

  assign pixel_check = f_pixel ^ f_pixel;
  assign flag_check  = 16'({flags, f_cell, f_last, busy} ^ {flags, f_cell, f_last, busy});

  // Stage data of a valid cell, with what the next stage reads beside it
  logic [190:0] stage1;
  logic [302:0] stage2;
  logic [103:0] stage3;
  logic [95:0]  stage4;

  assign stage1 = {u_resampler.window[3], u_resampler.window[2], u_resampler.window[1], u_resampler.window[0],
                   u_resampler.coefficient_x, u_resampler.sel_x_f1, u_resampler.sel_y_f1, u_resampler.phase_y_f1};
  assign stage3 = {u_resampler.horizontal_sum[3], u_resampler.horizontal_sum[2], u_resampler.horizontal_sum[1],
                   u_resampler.horizontal_sum[0], u_resampler.coefficient_y, u_resampler.sel_y_f3};
  assign stage4 = {u_resampler.vertical_product[3], u_resampler.vertical_product[2],
                   u_resampler.vertical_product[1], u_resampler.vertical_product[0]};

  always_comb begin
    stage2 = 303'({u_resampler.sel_y_f2, u_resampler.phase_y_f2});
    for (int row = 0; row < 4; row++)
      for (int tap = 0; tap < 4; tap++)
        stage2[15 + 18 * (4 * row + tap) +: 18] = u_resampler.horizontal_product[row][tap];
  end

  assign stage_check[0] = u_resampler.stage_ok[1] && (stage1 ^ stage1) != '0;
  assign stage_check[1] = u_resampler.stage_ok[2] && (stage2 ^ stage2) != '0;
  assign stage_check[2] = u_resampler.stage_ok[3] && (stage3 ^ stage3) != '0;
  assign stage_check[3] = u_resampler.stage_ok[4] && (stage4 ^ stage4) != '0;

endmodule
