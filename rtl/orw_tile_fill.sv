// ==============================================================================
// orw_tile_fill.sv : fill order queue, bank write queues, terrain beats
// ==============================================================================

module orw_tile_fill #(
  parameter int DEPTH = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Accepted requests
  input  logic        order_push,
  input  logic        order_terrain,
  input  logic [2:0]  order_slot,
  input  logic        order_parity,
  input  logic        order_drop,
  output logic        order_room,

  // Frame start
  input  logic        frame_new,
  input  logic        drop_parity,

  // Fill stream
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // Slot events
  output logic        first_beat,
  output logic [2:0]  first_beat_slot,
  output logic        fill_done,
  output logic [2:0]  fill_done_slot,

  // Head of the bank write queues
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  // Terrain memories
  output logic        terrain_write,
  output logic [8:0]  terrain_address,
  output logic [63:0] terrain_data,
  output logic        terrain_done,

  output logic        fill_idle
);

  localparam int         ORDER_DEPTH       = 8;
  localparam logic [8:0] TILE_LAST_BEAT    = 9'd127;
  localparam logic [8:0] TERRAIN_LAST_BEAT = 9'd511;

  // ---------------------------------------------------------------------------
  // Order queue
  // ---------------------------------------------------------------------------

  logic [ORDER_DEPTH-1:0]      order_terrain_q;
  logic [ORDER_DEPTH-1:0][2:0] order_slot_q;
  logic [ORDER_DEPTH-1:0]      order_parity_q;
  logic [ORDER_DEPTH-1:0]      order_drop_q;
  logic [2:0]                  read_pointer;
  logic [2:0]                  write_pointer;
  logic [3:0]                  order_count;
  logic [3:0]                  order_count_next;
  logic                        order_pop;

  logic                        head_terrain;
  logic [2:0]                  head_slot;
  logic                        head_parity;
  logic                        head_drop;
  logic [8:0]                  beat;
  logic                        beat_accepted;
  logic                        beat_last;

  assign head_terrain     = order_terrain_q[read_pointer];
  assign head_slot        = order_slot_q[read_pointer];
  assign head_parity      = order_parity_q[read_pointer];
  assign head_drop        = order_drop_q[read_pointer];

  assign beat_accepted    = fill_valid & fill_ready;
  assign beat_last        = beat == (head_terrain ? TERRAIN_LAST_BEAT : TILE_LAST_BEAT);
  assign order_pop        = beat_accepted & beat_last;
  assign order_count_next = order_count + 4'(order_push) - 4'(order_pop);
  assign order_room       = ~order_count[3];

  // A frame start drops every image request of the new parity, including one
  // pushed in the same cycle. The beats of a dropped request are accepted and
  // written nowhere.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_terrain_q <= '0;
      order_slot_q    <= '0;
      order_parity_q  <= '0;
      order_drop_q    <= '0;
      read_pointer    <= '0;
      write_pointer   <= '0;
      order_count     <= '0;
      beat            <= '0;
    end else begin
      for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
        if (order_push && write_pointer == 3'(entry)) begin
          order_terrain_q[entry] <= order_terrain;
          order_slot_q[entry]    <= order_slot;
          order_parity_q[entry]  <= order_parity;
          order_drop_q[entry]    <= order_drop
                                  | (frame_new & ~order_terrain & (order_parity == drop_parity));
        end else if (frame_new && !order_terrain_q[entry] && order_parity_q[entry] == drop_parity) begin
          order_drop_q[entry]    <= 1'b1;
        end
      end

      if (order_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (order_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      order_count <= order_count_next;

      if (order_pop) begin
        beat <= '0;
      end else if (beat_accepted) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write queues
  // ---------------------------------------------------------------------------

  // All eight banks take one word of every beat and share one arbiter state,
  // so their queues move in lock-step and share one control. Entry 0 is the
  // head. With DEPTH 1 the head is the only entry, and NEXT names it too.
  localparam int NEXT = DEPTH - 1;

  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_full_next;
  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0]       queue_valid_next;
  logic [DEPTH-1:0][2:0]  queue_slot;
  logic [DEPTH-1:0][6:0]  queue_word;
  logic [DEPTH-1:0]       queue_parity;
  logic [DEPTH-1:0]       queue_mark;
  logic [DEPTH-1:0]       queue_mark_kept;
  logic [DEPTH-1:0][63:0] queue_data;
  logic                   beat_mark;
  logic [63:0]            beat_data;
  logic                   load_head_from_next;
  logic                   load_head_from_beat;
  logic                   load_next_from_beat;

  assign queue_push = beat_accepted & ~head_terrain & ~head_drop;
  assign queue_pop  = write_grant;

  // The last write of a fill turns its slot resident. A frame start that
  // empties the slot takes that mark off writes already queued, so that an
  // old fill cannot turn a slot requested again resident.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_mark_kept[entry] = queue_mark[entry]
                             & ~(frame_new & (queue_parity[entry] == drop_parity));
    end
  end

  assign beat_mark = beat_last & ~(frame_new & (head_parity == drop_parity));

  // Pixel q of an odd tile row goes to bank q + 4
  assign beat_data = beat[2] ? {fill_data[31:0], fill_data[63:32]} : fill_data;

  if (DEPTH == 1) begin : g_register

    // Where the write port serves the fill alone, every write is granted in
    // the cycle that it is offered. The register then empties at every edge
    // and takes the next beat at once, so ready never waits for room.
    assign queue_valid_next    = queue_push | (queue_valid & ~queue_pop);
    assign queue_full_next     = 1'b0;
    assign load_head_from_next = 1'b0;
    assign load_head_from_beat = queue_push;
    assign load_next_from_beat = 1'b0;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
      end else begin
        write_register_granted : assert (
          !queue_valid[0] || write_grant);
      end
    end

  end else begin : g_queue

    always_comb begin
      case ({queue_push, queue_pop})
        2'b01:   queue_valid_next = {1'b0, queue_valid[1]};
        2'b10:   queue_valid_next = {queue_valid[0], 1'b1};
        2'b11:   queue_valid_next = {queue_valid[1], 1'b1};
        default: queue_valid_next = queue_valid;
      endcase
    end

    assign queue_full_next     = &queue_valid_next;
    assign load_head_from_next = queue_pop & queue_valid[1];
    assign load_head_from_beat = queue_push & (queue_pop ? ~queue_valid[1] : ~queue_valid[0]);
    assign load_next_from_beat = queue_push & (queue_pop ? queue_valid[1] : queue_valid[0]);

  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_valid  <= '0;
      queue_slot   <= '0;
      queue_word   <= '0;
      queue_parity <= '0;
      queue_mark   <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_mark  <= queue_mark_kept;

      if (load_head_from_next) begin
        queue_slot[0]   <= queue_slot[NEXT];
        queue_word[0]   <= queue_word[NEXT];
        queue_parity[0] <= queue_parity[NEXT];
        queue_mark[0]   <= queue_mark_kept[NEXT];
      end else if (load_head_from_beat) begin
        queue_slot[0]   <= head_slot;
        queue_word[0]   <= beat[6:0];
        queue_parity[0] <= head_parity;
        queue_mark[0]   <= beat_mark;
      end

      if (load_next_from_beat) begin
        queue_slot[NEXT]   <= head_slot;
        queue_word[NEXT]   <= beat[6:0];
        queue_parity[NEXT] <= head_parity;
        queue_mark[NEXT]   <= beat_mark;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_head_from_next) begin
      queue_data[0] <= queue_data[NEXT];
    end else if (load_head_from_beat) begin
      queue_data[0] <= beat_data;
    end
    if (load_next_from_beat) begin
      queue_data[NEXT] <= beat_data;
    end
  end

  assign write_request = queue_valid[0];
  assign write_address = {queue_slot[0], queue_word[0]};
  assign write_data    = queue_data[0];

  // ---------------------------------------------------------------------------
  // Fill ready
  // ---------------------------------------------------------------------------

  // Registered, because the port budget leaves no room for logic after the
  // flop. Ready needs a response owed and room in the queues next cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (order_count_next != '0) & ~queue_full_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot events
  // ---------------------------------------------------------------------------

  assign first_beat      = queue_push & (beat[6:0] == '0);
  assign first_beat_slot = head_slot;
  assign fill_done       = queue_pop & queue_mark[0];
  assign fill_done_slot  = queue_slot[0];

  // ---------------------------------------------------------------------------
  // Terrain beats
  // ---------------------------------------------------------------------------

  logic terrain_beat;

  assign terrain_beat = beat_accepted & head_terrain;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      terrain_write <= 1'b0;
      terrain_done  <= 1'b0;
    end else begin
      terrain_write <= terrain_beat;
      terrain_done  <= terrain_beat & beat_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (terrain_beat) begin
      terrain_address <= beat;
      terrain_data    <= fill_data;
    end
  end

  assign fill_idle = (order_count == '0) & ~queue_valid[0] & ~terrain_write;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checked at each rising edge out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      write_grant_has_entry : assert (
        !write_grant || queue_valid[0]);

      beat_owed : assert (
        !beat_accepted || order_count != '0);
    end
  end

endmodule
