// ==============================================================================
// orw_sram_port_clocks.svh : gated clocks of both ports of an SRAM
// ==============================================================================

  // A port reads only on an edge of its own clock. Both gates open in test
  // mode.
  logic port0_clk;
  logic port1_clk;

  orw_sram_clocks u_clocks (
    .clk                (clk),
    .test_mode          (test_mode),
    .port0_clock_enable (port0_clock_enable),
    .port1_clock_enable (port1_clock_enable),
    .port0_clk          (port0_clk),
    .port1_clk          (port1_clk)
  );
