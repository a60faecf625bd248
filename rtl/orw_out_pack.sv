// ==============================================================================
// orw_out_pack.sv : beat packing and output buffer
// ==============================================================================

module orw_out_pack (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        f_cell,
  input  logic        f_last,
  input  logic [7:0]  f_pixel,
  input  logic        f_ok,
  input  logic        resampler_busy,

  input  logic        pix_ready,
  output logic        pix_valid,
  output logic [31:0] pix_data,

  output logic        beat_taken,
  output logic        out_empty
);

  localparam int BEATS = 8;

  logic [BEATS-1:0][31:0] buffer;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  beats_held;
  logic [1:0]  lane;
  logic        beat_done;
  logic [7:0]  pixel;

  assign beat_done = f_cell & ((lane == 2'd3) | f_last);

  // The correlator reads pixel 0 as no data, so a valid cell gives at least 1.
  assign pixel = (f_ok && f_pixel == 8'd0) ? 8'd1 : f_pixel;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // The beat is assembled in its own buffer entry, so a complete beat needs
  // no further register on its way to the port. The walker's credits keep the
  // entry under assembly clear of the one on the port.
  // The lanes are written through a decoded enable with constant selects,
  // because a part-select by a variable lane into an array word was read as
  // a whole-word write by one of the tools.
  always_ff @(posedge core_clk) begin
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (f_cell && write_index == 3'(beat) && lane == 2'(byte_lane)) begin
          buffer[beat][8*byte_lane +: 8] <= pixel;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane        <= '0;
      write_index <= '0;
      read_index  <= '0;
      beats_held  <= '0;
    end else begin
      if (f_cell) begin
        lane <= beat_done ? 2'd0 : lane + 2'd1;
      end
      if (beat_done) begin
        write_index <= write_index + 3'd1;
      end
      if (beat_taken) begin
        read_index <= read_index + 3'd1;
      end
      beats_held <= beats_held + {3'd0, beat_done} - {3'd0, beat_taken};
    end
  end

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  assign pix_valid  = beats_held != 4'd0;
  assign pix_data   = buffer[read_index];
  assign beat_taken = pix_valid & pix_ready;
  assign out_empty  = !pix_valid && lane == 2'd0 && !f_cell && !resampler_busy;

endmodule
