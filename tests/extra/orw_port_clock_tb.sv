// ==============================================================================
// orw_port_clock_tb.sv : stalls, idles, resets and test mode
// ==============================================================================

`timescale 1ns/1ps

module orw_port_clock_tb;

  // ---------------------------------------------------------------------------
  // Limits and timing
  // ---------------------------------------------------------------------------

  localparam int     REPORT_LIMIT = 24, DMA_LATENCY = 64;
  localparam longint RUN_LIMIT_NS = 3_000_000, FRAME_LIMIT_NS = 400_000;
  localparam real    RESET_NS     = 320.0;

  // How far ahead of a frame's end a queued start is written, in beats, and
  // the drop lengths of the phase sweep, in cycles
  localparam int QUEUE_AHEAD       = 24;
  localparam int SWEEP_LENGTHS [6] = '{1, 2, 3, 4, 9, 23};

  // ---------------------------------------------------------------------------
  // Ports, failures and register master
  // ---------------------------------------------------------------------------

  `include "orw_extra_bench.svh"

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  localparam string DATA_FILE  = "tests/extra/orw_port_clock.hex";
  localparam int    DATA_WORDS = 8192;
  localparam int    FRAMES_MAX = 16;

  // Fill beats of the terrain patch and of an image tile
  localparam int TERRAIN_BEATS = 512, TILE_BEATS = 128;

  // Words of a frame block after CTRL and registers 0x04 to 0x18
  typedef enum int {
    TERRAIN_WORD = 22, IMAGE_WORD, LOADS_WORD, IDLE_WORD, QUEUED_WORD, READY_WORD,
    EVENT_WORD, EVENT_BEAT, EVENT_CYCLES, BEATS_WORD, HEADER_WORDS
  } frame_word_e;

  // Ready patterns and events of the generator
  typedef enum int {READY_HIGH, READY_RANDOM, READY_PHASES} ready_e;
  typedef enum int {
    EVENT_NONE, EVENT_STALL, EVENT_CORE_RESET, EVENT_REG_RESET, EVENT_BOTH_RESETS, EVENT_TEST_MODE
  } event_e;

  logic [63:0] data [DATA_WORDS];
  int          image_width, image_height, image_words;
  int          terrain_count, image_count, frame_count;
  int          frame_at [FRAMES_MAX];

  function automatic int field(int frame, int word);
    return int'(data[frame_at[frame] + word]);
  endfunction

  function automatic int terrain_base(int frame);
    return 2 + TERRAIN_BEATS * field(frame, TERRAIN_WORD);
  endfunction

  function automatic int image_base(int frame);
    return 2 + TERRAIN_BEATS * terrain_count + image_words * field(frame, IMAGE_WORD);
  endfunction

  // Reads the file and returns its frame count, or 0 where the layout is
  // broken. A file cut short leaves unknown words, and no end mark.
  function automatic int read_vectors();
    int n;

    data = '{default: 'x};
    $readmemh(DATA_FILE, data);
    {image_height, image_width}  = {int'(data[0][31:16]), int'(data[0][15:0])};
    {image_count, terrain_count} = {int'(data[1][31:16]), int'(data[1][15:0])};
    image_words = image_width * image_height / 8;
    if (image_width % 8 != 0 || !(image_width inside {[8:512]}) || !(image_height inside {[4:512]})
        || terrain_count < 1 || image_count < 1)
      return 0;

    n = 2 + TERRAIN_BEATS * terrain_count + image_words * image_count;
    if (n >= DATA_WORDS || !(int'(data[n]) inside {[1:FRAMES_MAX]}))
      return 0;
    frame_count = int'(data[n]);

    n++;
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_at[frame] = n;
      if (n + HEADER_WORDS >= DATA_WORDS || field(frame, TERRAIN_WORD) >= terrain_count
          || field(frame, IMAGE_WORD) >= image_count || field(frame, BEATS_WORD) < 1)
        return 0;
      n += HEADER_WORDS + field(frame, BEATS_WORD);
    end
    return (n < DATA_WORDS && data[n] === 64'h454E_4400) ? frame_count : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Checker state
  // ---------------------------------------------------------------------------

  // Beats are checked against the first started frame whose beats are not
  // complete. A core reset abandons that frame, and ends test mode's
  // disturbance.
  int started     = 0;
  int check_frame = 0;
  int check_beat  = 0;
  bit disturbed   = 1'b0;
  int beats_seen [FRAMES_MAX];
  bit abandoned [FRAMES_MAX];
  int terrain_requests [FRAMES_MAX + 1];
  int pixels_checked = 0;

  function automatic int current_frame();
    return (check_frame < frame_count) ? check_frame : frame_count;
  endfunction

  always @(negedge core_rst_n) begin
    disturbed = 1'b0;
    if (check_frame < started) begin
      abandoned[check_frame] = 1'b1;
      check_frame            = started;
      check_beat             = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // DMA model
  // ---------------------------------------------------------------------------

  // Each request keeps the frame it was made for, whose terrain and image
  // its beats then carry.
  typedef struct {
    logic [31:0] word;
    int          frame;
    longint      due;
  } request_t;

  request_t owed [$];
  int       owed_beat = 0;

  // Terrain beats stand in order. Tile beat k holds row k / 4 of the tile and
  // its eight columns from 8 (k mod 4).
  function automatic logic [63:0] beat_data(request_t request, int beat);
    int row;
    int column;
    if (request.word[31])
      return data[terrain_base(request.frame) + beat];
    row    = 32 * int'(request.word[11:6]) + beat / 4;
    column = 4 * int'(request.word[5:0]) + beat % 4;
    return (row < image_height && 8 * column < image_width)
           ? data[image_base(request.frame) + row * image_width / 8 + column] : '0;
  endfunction

  function automatic void check_request(logic [31:0] word);
    if (disturbed)
      return;
    if (word[31]) begin
      terrain_requests[current_frame()]++;
      if (word !== 32'h8000_0000)
        fail($sformatf("terrain request 0x%08h, expected 0x80000000", word));
    end else if (32 * int'(word[5:0]) >= image_width || 32 * int'(word[11:6]) >= image_height) begin
      fail($sformatf("tile request 0x%08h lies outside the image", word));
    end
  endfunction

  // The channel is reset with core_rst_n, so nothing is owed after it. One
  // beat in eight is held back, so that fills and warp reads meet on port 0
  // in varying cycles.
  always @(posedge core_clk or negedge core_rst_n) begin
    request_t request;

    if (!core_rst_n) begin
      owed.delete();
      owed_beat  = 0;
      fill_valid <= 1'b0;
    end else begin
      if (fill_valid && fill_ready) begin
        owed_beat = (owed_beat + 1) % (owed[0].word[31] ? TERRAIN_BEATS : TILE_BEATS);
        if (owed_beat == 0)
          void'(owed.pop_front());
      end

      if (treq_valid && treq_ready) begin
        check_request(treq_data);
        request = '{word: treq_data, frame: current_frame(), due: core_cycle + DMA_LATENCY};
        owed.push_back(request);
      end

      if (!fill_valid || fill_ready) begin
        fill_valid <= 1'b0;
        if (owed.size() > 0) begin
          fill_data <= beat_data(owed[0], owed_beat);
          if (core_cycle >= owed[0].due && $urandom_range(7) != 0)
            fill_valid <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------------

  // The phase sweep waits for three transfers four cycles apart, the full
  // rate, and then drops pix_ready 0 to 3 cycles after the last of them, so
  // that the drop starts in each cycle of the next beat in turn.
  bit     ready_hold    = 1'b0;
  int     drop_left     = 0;
  int     drop_wait     = -1;
  int     drop_length   = 0;
  int     sweep         = 0;
  int     full_rate     = 0;
  longint last_transfer = 0;
  int     phase_drops [4];
  longint longest_low   = 0;
  longint low_cycles    = 0;

  always @(posedge core_clk) begin
    int pattern;
    bit transfer;
    bit low;

    pattern  = (check_frame < frame_count && check_frame < started) ? field(check_frame, READY_WORD) : READY_HIGH;
    transfer = core_rst_n && pix_valid && pix_ready;
    if (transfer) begin
      full_rate     = (core_cycle - last_transfer == 4) ? full_rate + 1 : 0;
      last_transfer = core_cycle;
    end

    if (pattern == READY_PHASES && transfer && drop_left == 0 && drop_wait < 0 && full_rate >= 3) begin
      drop_wait   = sweep % 4;
      drop_length = SWEEP_LENGTHS[(sweep / 4) % $size(SWEEP_LENGTHS)];
      phase_drops[sweep % 4]++;
      sweep++;
      full_rate = 0;
    end else if (pattern == READY_RANDOM && drop_left == 0 && drop_wait < 0 && $urandom_range(15) == 0) begin
      drop_wait   = 0;
      drop_length = 1 + $urandom_range(39);
    end

    if (drop_wait == 0) begin
      drop_left = drop_length;
      drop_wait = -1;
    end else if (drop_wait > 0) begin
      drop_wait--;
    end

    low = ready_hold || drop_left > 0;
    if (drop_left > 0)
      drop_left--;
    pix_ready <= !low;

    low_cycles = pix_ready ? 0 : low_cycles + 1;
    if (low_cycles > longest_low)
      longest_low = low_cycles;
  end

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  logic        waiting_valid = 1'b0;
  logic [31:0] waiting_data;

  always @(posedge core_clk) begin
    logic [31:0] expected;
    int          width;
    int          index;

    // A core reset holds the stream and the request channel (interface 7.2).
    if (!core_rst_n && (pix_valid !== 1'b0 || treq_valid !== 1'b0 || fill_ready !== 1'b0))
      fail($sformatf("core reset: pix_valid %b, treq_valid %b, fill_ready %b, expected all 0",
                     pix_valid, treq_valid, fill_ready));

    // A valid beat stays, unchanged, until it is taken.
    if (core_rst_n && !disturbed && waiting_valid && (pix_valid !== 1'b1 || pix_data !== waiting_data))
      fail($sformatf("beat 0x%08h withdrawn or changed to %b 0x%08h before its transfer",
                     waiting_data, pix_valid, pix_data));
    waiting_valid <= core_rst_n && pix_valid && !pix_ready;
    waiting_data  <= pix_data;

    if (core_rst_n && pix_valid && pix_ready) begin
      if (disturbed) begin
        fail($sformatf("beat 0x%08h taken in test mode", pix_data));
      end else if (check_frame >= started || check_frame >= frame_count) begin
        fail($sformatf("beat 0x%08h with no frame started", pix_data));
      end else begin
        expected = data[frame_at[check_frame] + HEADER_WORDS + check_beat][31:0];
        width    = 4 * int'(data[frame_at[check_frame] + 1][9:2]);
        for (int q = 0; q < 4; q++) begin
          index = 4 * check_beat + q;
          if (pix_data[8 * q +: 8] !== expected[8 * q +: 8])
            fail($sformatf("frame %0d cell (%0d,%0d): pixel 0x%02h, model 0x%02h", check_frame,
                           index % width, index / width, pix_data[8 * q +: 8], expected[8 * q +: 8]));
        end
        pixels_checked += 4;
        beats_seen[check_frame]++;
        check_beat++;
        if (check_beat == field(check_frame, BEATS_WORD)) begin
          check_frame++;
          check_beat = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic write_registers(int frame);
    for (int n = 1; n <= 21; n++)
      reg_wr(8'(3 + n), data[frame_at[frame] + n][31:0]);
  endtask

  task automatic start_frame(int frame);
    started = frame + 1;
    reg_wr(8'h00, data[frame_at[frame]][31:0]);
  endtask

  task automatic wait_beats(int frame, int count);
    longint start_time;
    start_time = $time;
    while (beats_seen[frame] < count && !abandoned[frame] && $time - start_time < FRAME_LIMIT_NS)
      @(posedge core_clk);
    if (beats_seen[frame] < count && !abandoned[frame])
      fail($sformatf("frame %0d: %0d beats after %0d ns, waiting for %0d", frame, beats_seen[frame],
                     FRAME_LIMIT_NS, count));
  endtask

  // STATUS until BUSY and CORE_IN_RESET are both 0
  task automatic wait_idle(string what, output logic [31:0] status);
    longint start_time;
    start_time = $time;
    do
      reg_rd(8'h01, status);
    while ((status[0] || status[4]) && $time - start_time < FRAME_LIMIT_NS);
    if (status[0] || status[4])
      fail($sformatf("%s: STATUS 0x%08h after %0d ns, expected BUSY and CORE_IN_RESET at 0",
                     what, status, FRAME_LIMIT_NS));
  endtask

  // Resets fall and rise between clock edges.
  task automatic pulse_resets(bit core, bit register, real length_ns);
    #3.1;
    core_rst_n = !core;
    reg_rst_n  = !register;
    #(length_ns);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  // Test mode with scan_en toggling and random scan inputs, then function
  // mode again and a core reset. The block's state is undefined from the
  // rise of test_mode until that reset.
  task automatic test_mode_period(int cycles);
    @(posedge core_clk);
    #2.3;
    disturbed = 1'b1;
    test_mode = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
      #2.3;
      if ($urandom_range(2) == 0)
        scan_en = !scan_en;
      scan_in = 8'($urandom);
    end
    {test_mode, scan_en, scan_in} = '0;
    repeat (20) @(posedge core_clk);
    pulse_resets(1'b1, 1'b0, RESET_NS);
  endtask

  // pix_ready is held low for the event's cycles, with the reset or test
  // mode a third of the way in.
  task automatic run_event(int frame);
    int event_code;
    int cycles;

    event_code = field(frame, EVENT_WORD);
    cycles     = field(frame, EVENT_CYCLES);
    if (event_code == EVENT_NONE)
      return;
    wait_beats(frame, field(frame, EVENT_BEAT));

    if (event_code == EVENT_REG_RESET) begin
      @(posedge reg_clk);
      pulse_resets(1'b0, 1'b1, RESET_NS);
      repeat (2) @(posedge reg_clk);
      return;
    end

    ready_hold = 1'b1;
    repeat (cycles / 3) @(posedge core_clk);
    case (event_code)
      EVENT_CORE_RESET:  pulse_resets(1'b1, 1'b0, RESET_NS);
      EVENT_BOTH_RESETS: pulse_resets(1'b1, 1'b1, RESET_NS);
      EVENT_TEST_MODE:   test_mode_period(cycles);
      default: ;
    endcase
    repeat (cycles - cycles / 3) @(posedge core_clk);
    ready_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // BENCH FAIL comes ahead of $error, which ends the run.
  task automatic finish_run(string outcome);
    if (errors == 0)
      $display("PASS port_clock: %s", outcome);
    else
      $display("ERROR port_clock failed with %0d errors: %s", errors, outcome);
    $display((errors == 0) ? "BENCH PASS" : $sformatf("BENCH FAIL (%0d errors)", errors));
    if (errors != 0)
      $error("port_clock failed");
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("run still going after %0d ns", RUN_LIMIT_NS));
    finish_run("timed out");
  end

  logic [31:0] status;
  longint      idle_from;
  int          abandoned_count;
  bit          queued_next;

  initial begin
    if (read_vectors() == 0) begin
      fail($sformatf("%s unreadable or cut short", DATA_FILE));
      finish_run("no vectors");
    end

    // Both resets fall ahead of the first clock edge, because the flops start
    // from random values and take their reset on the edge alone. The first
    // wait for STATUS also covers the release of both synchronizers.
    #1;
    pulse_resets(1'b1, 1'b1, 10 * 40.0);
    wait_idle("reset", status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000000", status));

    idle_from = core_cycle;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (!field(frame, QUEUED_WORD)) begin
        write_registers(frame);
        while (core_cycle < idle_from + longint'(field(frame, IDLE_WORD)))
          @(posedge core_clk);
        start_frame(frame);
      end

      run_event(frame);

      // A queued start is written while this frame still runs.
      queued_next = frame + 1 < frame_count && field(frame + 1, QUEUED_WORD) != 0;
      if (queued_next) begin
        wait_beats(frame, field(frame, BEATS_WORD) - QUEUE_AHEAD);
        write_registers(frame + 1);
        start_frame(frame + 1);
      end

      wait_beats(frame, field(frame, BEATS_WORD));
      if (!queued_next)
        wait_idle($sformatf("frame %0d", frame), status);
      idle_from = core_cycle;
    end
    repeat (8) @(posedge core_clk);

    // Frames, terrain requests and the sweep against the vectors
    abandoned_count = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (abandoned[frame] != (field(frame, EVENT_WORD) inside {EVENT_CORE_RESET, EVENT_BOTH_RESETS,
                                                                 EVENT_TEST_MODE}))
        fail($sformatf("frame %0d: abandoned %0d, its event %0d", frame, abandoned[frame],
                       field(frame, EVENT_WORD)));
      if (!abandoned[frame] && beats_seen[frame] != field(frame, BEATS_WORD))
        fail($sformatf("frame %0d: %0d beats, expected %0d", frame, beats_seen[frame],
                       field(frame, BEATS_WORD)));
      if (terrain_requests[frame] != field(frame, LOADS_WORD))
        fail($sformatf("frame %0d: %0d terrain requests, expected %0d", frame, terrain_requests[frame],
                       field(frame, LOADS_WORD)));
      abandoned_count += abandoned[frame];
    end
    if (terrain_requests[frame_count] != 0)
      fail($sformatf("%0d terrain requests after the last frame", terrain_requests[frame_count]));
    for (int offset = 0; offset < 4; offset++)
      if (phase_drops[offset] < $size(SWEEP_LENGTHS))
        fail($sformatf("%0d drops of pix_ready %0d cycles after a full-rate beat, expected %0d or more",
                       phase_drops[offset], offset, $size(SWEEP_LENGTHS)));

    finish_run({$sformatf("%0d frames, %0d abandoned, %0d pixels checked, ", frame_count, abandoned_count,
                          pixels_checked),
                $sformatf("drops at offsets 0 to 3: %0d %0d %0d %0d, ", phase_drops[0], phase_drops[1],
                          phase_drops[2], phase_drops[3]),
                $sformatf("longest pix_ready low %0d cycles, %0d core cycles", longest_low, core_cycle)});
  end

endmodule
