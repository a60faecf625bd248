// ==============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v : strict model of the wide bank
// ==============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, csb0, web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, csb1, input [7:0] addr1, output [31:0] dout1
);
  orw_strict_sram #(.WIDTH(32), .ADDRESS_BITS(8)) u_memory (.*);
endmodule
