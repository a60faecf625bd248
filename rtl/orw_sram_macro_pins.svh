// ==============================================================================
// orw_sram_macro_pins.svh : pins of a 1rw1r SRAM macro in a wrapper
// ==============================================================================

    // Chip selects stay inactive in scan shift, and every byte is written
    .clk0   (port0_clk),
    .csb0   (~(port0_enable & ~test_mode)),
    .web0   (~port0_write),
    .wmask0 ('1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (port1_clk),
    .csb1   (~(port1_enable & ~test_mode)),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
