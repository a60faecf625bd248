// ==============================================================================
// orw_sram_clocks.sv : clock gates of the two SRAM ports
// ==============================================================================

module orw_sram_clocks (
  input  logic clk,
  input  logic test_mode,
  input  logic port0_clock_enable,
  input  logic port1_clock_enable,
  output logic port0_clk,
  output logic port1_clk
);

  orw_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (port0_clk)
  );

  orw_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (port1_clk)
  );

endmodule
