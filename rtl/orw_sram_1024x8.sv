// ==============================================================================
// orw_sram_1024x8.sv : image bank wrapper, 1024 x 8 bits
// ==============================================================================

module orw_sram_1024x8 (
  input  logic       clk,
  input  logic       test_mode,

  input  logic       port0_clock_enable,
  input  logic       port0_enable,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,

  input  logic       port1_clock_enable,
  input  logic       port1_enable,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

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

  // Chip selects inactive in scan shift
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~(port0_enable & ~test_mode)),
    .web0   (~port0_write),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (port1_clk),
    .csb1   (~(port1_enable & ~test_mode)),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
