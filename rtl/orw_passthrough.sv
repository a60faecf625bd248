// ==============================================================================
// orw_passthrough.sv : two-stage tracker bus pipeline
// ==============================================================================

module orw_passthrough (
  input  logic          core_clk,
  input  logic          trk_in_valid,
  input  logic [127:0]  trk_in_data,
  output logic          trk_out_valid,
  output logic [127:0]  trk_out_data
);

  // No reset and no enable, because the delay must stay two cycles whatever
  // either reset does.
  logic          stage1_valid;
  logic [127:0]  stage1_data;
  logic          stage2_valid;
  logic [127:0]  stage2_data;

  always_ff @(posedge core_clk) begin
    stage1_valid <= trk_in_valid;
    stage1_data  <= trk_in_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign trk_out_valid = stage2_valid;
  assign trk_out_data  = stage2_data;

endmodule
