// ==============================================================================
// orw_sram_256x32.sv : wide image bank wrapper, 256 x 32 bits
// ==============================================================================

module orw_sram_256x32 #(
  localparam int ADDR_BITS = 8,
  localparam int DATA_BITS = 32
)
`include "orw_sram_ports.svh"

`include "orw_sram_port_clocks.svh"

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`include "orw_sram_macro_pins.svh"
  );

endmodule
