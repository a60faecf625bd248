// ==============================================================================
// orw_sram_1024x8.sv : image bank wrapper, 1024 x 8 bits
// ==============================================================================

module orw_sram_1024x8 #(
  localparam int ADDR_BITS = 10,
  localparam int DATA_BITS = 8
)
`include "orw_sram_ports.svh"

`include "orw_sram_port_clocks.svh"

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
`include "orw_sram_macro_pins.svh"
  );

endmodule
