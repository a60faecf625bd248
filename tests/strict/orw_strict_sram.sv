// ==============================================================================
// orw_strict_sram.sv : 1rw1r SRAM model with one-cycle read data
// ==============================================================================

`timescale 1ns/1ps

// Derived from the bench's macro models in tb/models, with the same edges
// and write masks. Those models hold their read data while a port's clock is
// stopped, where the macro's read data is valid for one cycle only. This one
// makes it undefined one core clock period and 1 ns after the edge that read
// it, where the port's own clock has not risen again.

module orw_strict_sram #(
  parameter int WIDTH        = 8,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [WIDTH/8-1:0]      wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [WIDTH-1:0]        din0,
  output logic [WIDTH-1:0]        dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [WIDTH-1:0]        dout1
);

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // Inputs registered at each port's last edge
  logic                    selected0;
  logic                    writing0;
  logic [WIDTH/8-1:0]      mask0;
  logic [ADDRESS_BITS-1:0] address0;
  logic [WIDTH-1:0]        data0;
  logic                    selected1;
  logic [ADDRESS_BITS-1:0] address1;

  realtime port0_rise = -1.0;
  realtime port1_rise = -1.0;

  // Undefined data is a pseudo-random word rather than X, because a two-state
  // build turns X into a fixed value that a later check could take as valid.
  // The generator is the model's own, so that the bench's random stimulus is
  // the same as with the bench's models.
  logic [31:0] noise = 32'h2545_F491;

  function logic [WIDTH-1:0] undefined();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return WIDTH'(noise);
  endfunction

  // ---------------------------------------------------------------------------
  // Port 0, read and write
  // ---------------------------------------------------------------------------

  always begin
    @(posedge clk0);
    port0_rise = $realtime;
    selected0 <= !csb0;
    writing0  <= !web0;
    mask0     <= wmask0;
    address0  <= addr0;
    data0     <= din0;
    #1 dout0  <= undefined();

    @(negedge clk0);
    if (selected0 && writing0) begin
      for (int lane = 0; lane < WIDTH / 8; lane++)
        if (mask0[lane])
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
    end
    if (selected0 && !writing0)
      dout0 <= memory[address0];
  end

  // ---------------------------------------------------------------------------
  // Port 1, read only
  // ---------------------------------------------------------------------------

  // A read of the word that port 0 writes on the same edge gives undefined
  // data. Port 0 keeps the inputs of its last edge while its clock is
  // stopped, so the rule also needs its clock to rise on this edge.
  always begin
    @(posedge clk1);
    port1_rise = $realtime;
    selected1 <= !csb1;
    address1  <= addr1;
    #1 dout1  <= undefined();

    @(negedge clk1);
    if (selected1) begin
      if (selected0 && writing0 && address0 == address1 && port0_rise == port1_rise)
        dout1 <= undefined();
      else
        dout1 <= memory[address1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stopped port clocks
  // ---------------------------------------------------------------------------

  // Read data lasts one core clock period from its edge, plus the 1 ns hold
  // of the bench's models, unless the port's clock rises again. The period is
  // the bench's own +period_ns, which every run is given, so the model needs
  // no reference to the bench's clock.
  realtime period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "orw_strict_sram: no +period_ns for the read data lifetime");
  end

  always @(posedge clk0) begin
    automatic realtime rise = $realtime;
    fork
      begin
        #(period_ns + 1.0);
        if (port0_rise == rise)
          dout0 <= undefined();
      end
    join_none
  end

  always @(posedge clk1) begin
    automatic realtime rise = $realtime;
    fork
      begin
        #(period_ns + 1.0);
        if (port1_rise == rise)
          dout1 <= undefined();
      end
    join_none
  end

endmodule
