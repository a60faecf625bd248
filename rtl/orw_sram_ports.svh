// ==============================================================================
// orw_sram_ports.svh : ports of the SRAM wrappers
// ==============================================================================

(
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 port0_clock_enable,
  input  logic                 port0_enable,
  input  logic                 port0_write,
  input  logic [ADDR_BITS-1:0] port0_addr,
  input  logic [DATA_BITS-1:0] port0_wdata,
  output logic [DATA_BITS-1:0] port0_rdata,

  input  logic                 port1_clock_enable,
  input  logic                 port1_enable,
  input  logic [ADDR_BITS-1:0] port1_addr,
  output logic [DATA_BITS-1:0] port1_rdata
);
