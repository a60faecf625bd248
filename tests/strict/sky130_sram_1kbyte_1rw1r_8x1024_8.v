// ==============================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.v : strict model of the 1 KB bank
// ==============================================================================

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input clk0, csb0, web0, input [0:0] wmask0, input [9:0] addr0, input [7:0] din0, output [7:0] dout0,
  input clk1, csb1, input [9:0] addr1, output [7:0] dout1
);
  orw_strict_sram #(.WIDTH(8), .ADDRESS_BITS(10)) u_memory (.*);
endmodule
