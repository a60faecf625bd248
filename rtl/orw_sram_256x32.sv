// ==============================================================================
// orw_sram_256x32.sv : wide image bank wrapper, 256 x 32 bits
// ==============================================================================

module orw_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        port0_clock_enable,
  input  logic        port0_enable,
  input  logic [7:0]  port0_addr,
  input  logic [31:0] port0_wdata,

  input  logic        port1_clock_enable,
  input  logic        port1_enable,
  input  logic [7:0]  port1_addr,
  output logic [31:0] port1_rdata
);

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

  // Port 0 only writes whole words, so its read data is left open.
  logic [31:0] unused_port0_rdata;

  // Chip selects inactive in scan shift
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~(port0_enable & ~test_mode)),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (unused_port0_rdata),
    .clk1   (port1_clk),
    .csb1   (~(port1_enable & ~test_mode)),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
