// ==============================================================================
// orw_extra_dma.svh : in-order DMA model, resets and frame starts
// ==============================================================================

  // ---------------------------------------------------------------------------
  // DMA model
  // ---------------------------------------------------------------------------

  localparam int TILE_BEATS    = 128;
  localparam int TERRAIN_BEATS = 512;

  // Requests are answered in order, DMA_LATENCY cycles after each is taken,
  // with the beats of the bench's own beat_data. fill_word and fill_beat name
  // the beat on fill_data.
  logic [31:0] request_words [$];
  longint      request_cycles [$];
  logic [31:0] owed_words [$];
  longint      owed_due [$];
  int          owed_beat = 0;
  logic [31:0] fill_word = '0;
  int          fill_beat = 0;

  function automatic int beats_of(logic [31:0] word);
    return word[31] ? TERRAIN_BEATS : TILE_BEATS;
  endfunction

  // The channel is reset with core_rst_n, so nothing is owed after it.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owed_words.delete();
      owed_due.delete();
      owed_beat  = 0;
      fill_valid <= 1'b0;
      fill_data  <= '0;
    end else begin
      if (fill_valid && fill_ready) begin
        owed_beat++;
        if (owed_beat == beats_of(owed_words[0])) begin
          void'(owed_words.pop_front());
          void'(owed_due.pop_front());
          owed_beat = 0;
        end
      end

      if (treq_valid && treq_ready) begin
        request_words.push_back(treq_data);
        request_cycles.push_back(core_cycle);
        owed_words.push_back(treq_data);
        owed_due.push_back(core_cycle + longint'(DMA_LATENCY));
      end

      if (!(fill_valid && !fill_ready)) begin
        if (owed_words.size() > 0 && core_cycle >= owed_due[0]) begin
          fill_valid <= 1'b1;
          fill_data  <= beat_data(owed_words[0], owed_beat);
          fill_word  <= owed_words[0];
          fill_beat  <= owed_beat;
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and frames
  // ---------------------------------------------------------------------------

  // Both resets fall 1 ns in, ahead of the first clock edge, because the
  // flops start from random values and take their reset on the edge alone.
  task automatic reset_both();
    logic [31:0] status;
    int          polls;

    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (10) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;

    polls = 0;
    do begin
      reg_rd(8'h01, status);
      polls++;
    end while (status[4] && polls < 32);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000000", status));
  endtask

  // A start, then STATUS until BUSY falls
  task automatic start_frame(input logic [31:0] ctrl, input string name);
    logic [31:0] status;
    longint      start_time;
    bit          frame_ended;

    reg_wr(8'h00, ctrl);
    start_time = $time;

    frame_ended = 1'b0;
    while (!frame_ended && $time - start_time < FRAME_LIMIT_NS) begin
      reg_rd(8'h01, status);
      frame_ended = !status[0];
    end
    if (!frame_ended)
      fail($sformatf("%sBUSY still 1 after %0d ns", name, FRAME_LIMIT_NS));
    repeat (4) @(posedge core_clk);
  endtask
