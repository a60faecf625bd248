// ==============================================================================
// orw_sram_512x32.sv : terrain memory wrapper, 512 x 32 bits
// ==============================================================================

module orw_sram_512x32 #(
  localparam int ADDR_BITS = 9,
  localparam int DATA_BITS = 32
)
`include "orw_sram_ports.svh"

`include "orw_sram_port_clocks.svh"

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`include "orw_sram_macro_pins.svh"
  );

endmodule
