// ==============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v : behavioural model of the kit's 1rw1r SRAM
// ==============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input          clk0;
  input          csb0;
  input          web0;
  input  [3:0]   wmask0;
  input  [8:0]   addr0;
  input  [31:0]  din0;
  output [31:0]  dout0;
  input          clk1;
  input          csb1;
  input  [8:0]   addr1;
  output [31:0]  dout1;

  reg    [31:0]  mem [0:511];

  reg            csb0_q;
  reg            web0_q;
  reg    [3:0]   wmask0_q;
  reg    [8:0]   addr0_q;
  reg    [31:0]  din0_q;
  reg    [31:0]  dout0_q;
  reg            csb1_q;
  reg    [8:0]   addr1_q;
  reg    [31:0]  dout1_q;

  integer        lane;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  // ---------------------------------------------------------------------------
  // Port 0, read and write
  // ---------------------------------------------------------------------------

  // Read data turns unknown 1 ns after every rising edge, as in the kit's
  // model, so it can only be captured at the next rising edge.
  always begin
    @(posedge clk0);
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    #1;
    dout0_q  <= {32{1'bx}};

    @(negedge clk0);
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane])
          mem[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
      end
    end
    if (!csb0_q && web0_q)
      dout0_q <= mem[addr0_q];
  end

  // ---------------------------------------------------------------------------
  // Port 1, read only
  // ---------------------------------------------------------------------------

  // A read of the word that port 0 writes in the same cycle gives unknown
  // data, because the macro does not define the result.
  always begin
    @(posedge clk1);
    csb1_q  <= csb1;
    addr1_q <= addr1;
    #1;
    dout1_q <= {32{1'bx}};

    @(negedge clk1);
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1_q <= {32{1'bx}};
      else
        dout1_q <= mem[addr1_q];
    end
  end

endmodule
