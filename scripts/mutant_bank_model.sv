// ==============================================================================
// mutant_bank_model.sv : image bank macro or its model, for proofs
// ==============================================================================

// Takes the place of the 1 KB macro in the wrapper of the proof's copy of the
// RTL. With MODEL at 0 the macro stays a black box, whose read data the miter
// makes a free input. With MODEL at 1 the bank is a memory of 1024 words,
// with the read timing of the strict models: inputs registered on each port's
// rising edge, and read data valid from that edge to the next core clock
// edge. A port clocked with its chip select inactive, a port 0 write and a
// port 1 read of the word that port 0 writes on the same edge give undefined
// data. Undefined data is free in every step, and each copy of the miter
// takes its own, because the copy select is on in the mutant alone.

module mutant_bank_macro #(
  parameter bit MODEL = 1'b0
) (
  input  logic       core_clk,
  input  logic       copy_select,
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  if (!MODEL) begin : g_macro

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (.*);

  end else begin : g_model

    logic [7:0] memory [1024];

    // -------------------------------------------------------------------------
    // Inputs registered at each port's edge
    // -------------------------------------------------------------------------

    logic [9:0] address0;
    logic [9:0] address1;
    logic       read0;
    logic       write0;
    logic       read1;
    logic       stamp0;
    logic       stamp1;
    logic       seen0;
    logic       seen1;

    logic       write_selected;

    assign write_selected = !csb0 && !web0 && wmask0[0];

    always_ff @(posedge clk0) begin
      address0 <= addr0;
      read0    <= !csb0 && web0;
      write0   <= write_selected;
      stamp0   <= ~stamp0;
    end

    // The words are written on the core clock, so that a change of port 0's
    // clock enable alone does not reach them. The lemmas show that port 0's
    // clock runs at every selected write, as it must for the macro to write.
    always_ff @(posedge core_clk) begin
      if (write_selected)
        memory[addr0] <= din0;
    end

    always_ff @(posedge clk1) begin
      address1 <= addr1;
      read1    <= !csb1;
      stamp1   <= ~stamp1;
    end

    // A port's stamp differs from the one seen at the core clock edge only
    // where that edge was also the port's own
    always_ff @(posedge core_clk) begin
      seen0 <= stamp0;
      seen1 <= stamp1;
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic       edge0;
    logic       edge1;
    logic       valid0;
    logic       valid1;
    logic [7:0] word0;
    logic [7:0] word1;

    (* anyseq *) logic [7:0] undefined0_design;
    (* anyseq *) logic [7:0] undefined0_mutant;
    (* anyseq *) logic [7:0] undefined1_design;
    (* anyseq *) logic [7:0] undefined1_mutant;

    assign edge0  = stamp0 != seen0;
    assign edge1  = stamp1 != seen1;
    assign valid0 = edge0 && read0;
    assign valid1 = edge1 && read1 && !(edge0 && write0 && address0 == address1);
    assign word0  = memory[address0];
    assign word1  = memory[address1];

    assign dout0 = valid0 ? word0 : copy_select ? undefined0_mutant : undefined0_design;
    assign dout1 = valid1 ? word1 : copy_select ? undefined1_mutant : undefined1_design;

  end

endmodule
