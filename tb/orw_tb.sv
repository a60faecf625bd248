// ============================================================================
// orw_tb.sv : self-checking top-level testbench of orw_engine
// ============================================================================

`timescale 1ns / 1ps

module orw_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0]  ADDR_CTRL         = 8'h00;
  localparam logic [7:0]  ADDR_STATUS       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h02;
  localparam logic [7:0]  ADDR_ID           = 8'h03;
  localparam logic [7:0]  ADDR_GRID_SIZE    = 8'h04;
  localparam logic [7:0]  ADDR_IMAGE_SIZE   = 8'h05;
  localparam logic [7:0]  ADDR_MAP_U        = 8'h06;
  localparam logic [7:0]  ADDR_MAP_V        = 8'h07;
  localparam logic [7:0]  ADDR_POSE         = 8'h08;
  localparam logic [7:0]  ADDR_FOCAL        = 8'h14;
  localparam logic [7:0]  ADDR_CENTRE       = 8'h15;
  localparam logic [7:0]  ADDR_ZMIN         = 8'h16;
  localparam logic [7:0]  ADDR_ARB_WEIGHT   = 8'h17;
  localparam logic [7:0]  ADDR_PREFETCH     = 8'h18;
  localparam int          LAST_RW           = 'h18;

  localparam logic [31:0] ID_VALUE          = 32'h4F52_5702;

  localparam int          BUSY              = 0;
  localparam int          PENDING           = 1;
  localparam int          REFUSED           = 2;
  localparam int          TERRAIN_VALID     = 3;
  localparam int          CORE_IN_RESET     = 4;

  localparam int          CTRL_START        = 1;
  localparam int          CTRL_LOAD_TERRAIN = 2;
  localparam int          CTRL_KEEP_TILES   = 4;

  localparam int          PHASE_BITS        = 7;
  localparam int          PHASES            = 1 << PHASE_BITS;
  localparam int          TILE_BEATS        = 128;
  localparam int          TERRAIN_BEATS     = 512;

  localparam real         RESET_NS          = 320.0;

  // core reset release to terrain request
  localparam int          RELEASE_TO_TREQ   = 28;

  // start outcomes
  localparam int          EXPECT_ACCEPT     = 0;
  localparam int          EXPECT_REFUSE     = 1;
  localparam int          EXPECT_OPTIONAL   = 2;

  // correlator ready patterns
  localparam int          READY_ALWAYS      = 0;
  localparam int          READY_SPARSE      = 1;
  localparam int          READY_RANDOM      = 2;
  localparam int          READY_BURSTS      = 3;
  localparam int          READY_LOW         = 4;
  localparam int          READY_AFTER_VALID = 5;
  localparam int          READY_COUNTED     = 6;

  // pixel classes of the reference model
  localparam int          CLASS_BEHIND      = 0;
  localparam int          CLASS_BELOW_ZMIN  = 1;
  localparam int          CLASS_OUTSIDE     = 2;
  localparam int          CLASS_NEGATIVE    = 3;
  localparam int          CLASS_ZERO        = 4;
  localparam int          CLASS_ONE         = 5;
  localparam int          CLASS_IN_RANGE    = 6;
  localparam int          CLASS_ABOVE_255   = 7;
  localparam int          CLASSES           = 8;

  typedef logic [31:0] regfile_t [0:31];

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         reg_clk       = 1'b0;
  logic         reg_rst_n     = 1'b1;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         fill_valid    = 1'b0;
  logic [63:0]  fill_data     = '0;
  wire          fill_ready;
  wire          treq_valid;
  wire  [31:0]  treq_data;
  logic         treq_ready    = 1'b0;
  wire          pix_valid;
  wire  [31:0]  pix_data;
  logic         pix_ready     = 1'b0;
  logic         trk_in_valid  = 1'b0;
  logic [127:0] trk_in_data   = '0;
  wire          trk_out_valid;
  wire  [127:0] trk_out_data;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  wire  [7:0]   scan_out;

  orw_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .treq_valid    (treq_valid),
    .treq_data     (treq_data),
    .treq_ready    (treq_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_out_valid (trk_out_valid),
    .trk_out_data  (trk_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period_ns = 12.5;
  real    reg_period_ns  = 40.0;
  longint core_cycle     = 0;
  longint reg_cycle      = 0;
  bit     core_clock_on  = 1'b1;

  // Clearing core_clock_on stops core_clk at its next falling edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_on || core_clk)
        core_clk = ~core_clk;
    end
  end

  // The odd start offset keeps the edges of the two clocks apart.
  initial begin
    #7.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge reg_clk)  reg_cycle  <= reg_cycle + 1;

  // ==========================================================================
  // Failures and cases
  // ==========================================================================

  int    errors       = 0;
  int    case_errors  = 0;
  string case_name    = "";
  bit    verbose      = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR core cycle %0d (%0t): %s", core_cycle, $time, message);
    if (errors == 40)
      $display("NOTE further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic case_begin(string name);
    case_name   = name;
    case_errors = errors;
    if (verbose)
      note({"case ", name});
  endtask

  task automatic case_end();
    $display("CASE %s %s", case_name, (errors == case_errors) ? "PASS" : "FAIL");
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  endtask

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int iround(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sx24(logic [31:0] word);
    return int'({{8{word[23]}}, word[23:0]});
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Image and terrain owned by the bench
  // ==========================================================================

  // Every image generation is a different noise image over the whole
  // 2048 x 2048 range, so a read outside the image gives a wrong pixel.
  function automatic int image_pixel(int generation, int x, int y);
    int unsigned key;
    key = (int'(generation) << 22) ^ (y << 11) ^ x;
    return int'(mix32(key ^ 32'h5BD1_E995) & 32'hFF);
  endfunction

  // Terrain styles by version: 0 mild ramps, 1 rough, 2 full 16-bit range.
  function automatic int terrain_post(int version, int x, int y);
    int unsigned noise;
    noise = mix32((version * 131) ^ (x * 7919) ^ (y * 104729) ^ 32'h1234_5677);
    case (version % 3)
      0:       return ((x * 37 + y * 53 + version * 17) % 101) * 3 - 150;
      1:       return int'(noise % 801) - 400;
      default: return int'(noise & 32'hFFFF) - 32768;
    endcase
  endfunction

  // ==========================================================================
  // Reference model tables
  // ==========================================================================

  int coef [0:PHASES-1][0:3];
  int seed_r0 [0:127];

  initial begin
    real tau;
    real c0;
    real c2;
    real c3;
    int  divisor;

    for (int t = 0; t < PHASES; t++) begin
      tau = real'(t) / real'(PHASES);
      c0 = (-tau * tau * tau + 2.0 * tau * tau - tau) / 2.0;
      c2 = (-3.0 * tau * tau * tau + 4.0 * tau * tau + tau) / 2.0;
      c3 = (tau * tau * tau - tau * tau) / 2.0;
      coef[t][0] = iround(256.0 * c0);
      coef[t][2] = iround(256.0 * c2);
      coef[t][3] = iround(256.0 * c3);
      coef[t][1] = 256 - coef[t][0] - coef[t][2] - coef[t][3];
    end

    for (int idx = 0; idx < 128; idx++) begin
      divisor = 257 + 2 * idx;
      seed_r0[idx] = (2 * 65536 + divisor) / (2 * divisor);
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  class Frame;
    int          id;
    string       name;
    regfile_t    regs;
    bit          load_terrain;
    bit          keep_tiles;
    bit          optional;
    bit          check_refetch;
    bit          forbid_requests;
    bit          started;
    longint      accepted_reg_cycle;
    int          grid_w;
    int          grid_h;
    int          image_w;
    int          image_h;
    int          u0;
    int          du;
    int          v0;
    int          dv;
    longint      zmin;
    int          folded [0:11];
    int          beats;
    int          beats_seen;
    int          terrain_version;
    int          image_generation;
    int          requests;
    int          terrain_requests;
    int          mismatches;
    logic [31:0] request_words [$];
    longint      first_beat_cycle;
    longint      last_beat_cycle;

    function new(int id, string name, regfile_t regs, int ctrl);
      int pose [0:11];
      int fx;
      int fy;
      int cx;
      int cy;

      this.id               = id;
      this.name             = name;
      this.regs             = regs;
      this.load_terrain     = (ctrl & CTRL_LOAD_TERRAIN) != 0;
      this.keep_tiles       = (ctrl & CTRL_KEEP_TILES) != 0;
      this.optional         = 0;
      this.check_refetch    = 0;
      this.forbid_requests  = 0;
      this.started          = 0;
      this.beats_seen       = 0;
      this.terrain_version  = -1;
      this.image_generation = -1;
      this.requests         = 0;
      this.terrain_requests = 0;
      this.mismatches       = 0;
      this.first_beat_cycle = -1;
      this.last_beat_cycle  = -1;

      grid_w  = int'(regs[4][9:2]) * 4;
      grid_h  = int'(regs[4][25:16]);
      image_w = int'(regs[5][11:0]);
      image_h = int'(regs[5][27:16]);
      u0      = int'(regs[6][13:0]);
      du      = int'(regs[6][25:16]);
      v0      = int'(regs[7][13:0]);
      dv      = int'(regs[7][25:16]);
      zmin    = longint'(regs[22][30:0]);
      beats   = grid_w * grid_h / 4;

      fx = int'(regs[20][15:0]);
      fy = int'(regs[20][31:16]);
      cx = int'(regs[21][15:0]);
      cy = int'(regs[21][31:16]);
      for (int n = 0; n < 12; n++)
        pose[n] = int'({{8{regs[8 + n][23]}}, regs[8 + n][23:0]});

      // fold of A, U, V and H
      for (int n = 0; n < 4; n++) begin
        folded[3 * n]     = int'((longint'(fx) * pose[3 * n] + longint'(cx) * pose[3 * n + 2]) >>> 4);
        folded[3 * n + 1] = int'((longint'(fy) * pose[3 * n + 1] + longint'(cy) * pose[3 * n + 2]) >>> 4);
        folded[3 * n + 2] = pose[3 * n + 2];
      end
    endfunction
  endclass

  Frame   frames [$];
  Frame   last_done_frame;
  int     terrain_loaded      = -1;
  bit     terrain_valid_model = 1'b0;
  int     frame_count       = 0;
  int     frames_done       = 0;
  longint last_beat_cycle   = 0;
  longint last_progress     = 0;

  function automatic Frame current_frame();
    if (frames.size() == 0)
      return null;
    return frames[0];
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int image_generation_now = 0;

  // pixel class and checked cells by class
  int     pixel_class = CLASS_IN_RANGE;
  longint class_count [0:CLASSES-1];

  function automatic int model_pixel(Frame f, int i, int j);
    int     u;
    int     v;
    int     ui;
    int     vi;
    int     fu;
    int     fv;
    int     ui1;
    int     vi1;
    longint a;
    longint b;
    longint t;
    int     h;
    int     ex;
    int     ey;
    int     ez;
    int     x;
    int     y;
    int     z;
    int     k;
    longint m;
    int     idx;
    longint r0;
    longint e;
    longint r;
    longint xq;
    longint yq;
    longint x_int;
    longint y_int;
    int     phase_x;
    int     phase_y;
    int     col [0:3];
    int     row [0:3];
    longint sum;
    int     hrow [0:3];
    int     hval;
    longint vsum;
    longint pixel;

    // terrain position
    u  = (f.u0 + i * f.du) & 32'hFFFF;
    v  = (f.v0 + j * f.dv) & 32'hFFFF;
    ui = u >> 8;
    fu = u & 32'hFF;
    if (ui > 63) begin
      ui = 63;
      fu = 0;
    end
    vi = v >> 8;
    fv = v & 32'hFF;
    if (vi > 31) begin
      vi = 31;
      fv = 0;
    end
    ui1 = (ui < 63) ? ui + 1 : 63;
    vi1 = (vi < 31) ? vi + 1 : 31;

    // height
    a = longint'(terrain_post(f.terrain_version, ui, vi)) * (256 - fu)
      + longint'(terrain_post(f.terrain_version, ui1, vi)) * fu;
    b = longint'(terrain_post(f.terrain_version, ui, vi1)) * (256 - fu)
      + longint'(terrain_post(f.terrain_version, ui1, vi1)) * fu;
    t = (a * (256 - fv) + b * fv + 32768) >>> 16;
    h = int'(shortint'(t));

    // walk and projection
    ex = int'(longint'(f.folded[0]) + longint'(i) * f.folded[3] + longint'(j) * f.folded[6]);
    ey = int'(longint'(f.folded[1]) + longint'(i) * f.folded[4] + longint'(j) * f.folded[7]);
    ez = int'(longint'(f.folded[2]) + longint'(i) * f.folded[5] + longint'(j) * f.folded[8]);
    x  = int'(longint'(ex) + ((longint'(h) * f.folded[9]) >>> 8));
    y  = int'(longint'(ey) + ((longint'(h) * f.folded[10]) >>> 8));
    z  = int'(longint'(ez) + ((longint'(h) * f.folded[11]) >>> 8));
    if (z <= 0) begin
      pixel_class = CLASS_BEHIND;
      return 0;
    end
    if (longint'(z) < f.zmin) begin
      pixel_class = CLASS_BELOW_ZMIN;
      return 0;
    end

    // reciprocal
    k = 30;
    while (k > 0 && !z[k])
      k--;
    m   = (k >= 15) ? (longint'(z) >> (k - 15)) : (longint'(z) << (15 - k));
    m   = m & 32'hFFFF;
    idx = int'((m >> 8) & 32'h7F);
    r0  = seed_r0[idx];
    e   = ((longint'(1) << 24) - m * r0) & 32'hFF_FFFF;
    r   = ((r0 * e) >> 15) & 32'h1_FFFF;
    xq  = (longint'(x) * r) >>> (k + 8);
    yq  = (longint'(y) * r) >>> (k + 8);

    // window and validity
    x_int   = xq >>> 8;
    y_int   = yq >>> 8;
    phase_x = int'((xq >> (8 - PHASE_BITS)) & (PHASES - 1));
    phase_y = int'((yq >> (8 - PHASE_BITS)) & (PHASES - 1));
    if (x_int < -2 || x_int > f.image_w + 1 || y_int < -2 || y_int > f.image_h + 1) begin
      pixel_class = CLASS_OUTSIDE;
      return 0;
    end
    for (int n = 0; n < 4; n++) begin
      col[n] = int'(clamp(x_int - 1 + n, 0, f.image_w - 1));
      row[n] = int'(clamp(y_int - 1 + n, 0, f.image_h - 1));
    end

    // The image of a frame is the one served to its first request.
    if (f.image_generation < 0)
      f.image_generation = image_generation_now;

    // filter
    for (int jj = 0; jj < 4; jj++) begin
      sum = 0;
      for (int kk = 0; kk < 4; kk++)
        sum += longint'(coef[phase_x][kk]) * image_pixel(f.image_generation, col[kk], row[jj]);
      hval = int'((sum + 8) >>> 4) & 32'h3FFF;
      if (hval >= 8192)
        hval -= 16384;
      hrow[jj] = hval;
    end
    vsum = 0;
    for (int jj = 0; jj < 4; jj++)
      vsum += longint'(coef[phase_y][jj]) * hrow[jj];
    pixel = (vsum + 2048) >>> 12;
    if (pixel < 0)
      pixel_class = CLASS_NEGATIVE;
    else if (pixel == 0)
      pixel_class = CLASS_ZERO;
    else if (pixel == 1)
      pixel_class = CLASS_ONE;
    else if (pixel > 255)
      pixel_class = CLASS_ABOVE_255;
    else
      pixel_class = CLASS_IN_RANGE;

    // A valid cell gives 1 at least, because the correlator reads 0 as no data.
    return int'(clamp(pixel, 1, 255));
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] reg_model [0:31];
  bit          refused_model = 1'b0;

  function automatic logic [31:0] reg_mask(int addr);
    if (addr >= 'h08 && addr <= 'h13)
      return 32'h00FF_FFFF;
    case (addr)
      'h04:          return 32'h03FF_03FC;
      'h05:          return 32'h0FFF_0FFF;
      'h06, 'h07:    return 32'h03FF_3FFF;
      'h14, 'h15:    return 32'hFFFF_FFFF;
      'h16:          return 32'h7FFF_FFFF;
      'h17:          return 32'h0000_001F;
      'h18:          return 32'hFFFF_FFFF;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(int addr, logic [31:0] data);
    logic [31:0] value;
    value = data & reg_mask(addr);
    if (addr == 'h17 && value > 16)
      value = 16;
    return value;
  endfunction

  function automatic logic [31:0] reg_reset_value(int addr);
    if (addr == 'h16)
      return 32'h1;
    if (addr == 'h17)
      return 32'h4;
    return 32'h0;
  endfunction

  function automatic void reg_model_reset();
    for (int a = 0; a < 32; a++)
      reg_model[a] = reg_reset_value(a);
    refused_model = 1'b0;
  endfunction

  function automatic void reg_model_write(int addr, logic [31:0] data);
    if (addr >= 'h04 && addr <= LAST_RW)
      reg_model[addr] = stored_value(addr, data);
    if (addr == 'h02 && data[2])
      refused_model = 1'b0;
  endfunction

  function automatic logic [31:0] reg_expected_read(int addr);
    if (addr >= 'h04 && addr <= LAST_RW)
      return reg_model[addr];
    if (addr == 'h03)
      return ID_VALUE;
    return 32'h0;
  endfunction

  initial reg_model_reset();

  // ==========================================================================
  // Register-port master
  // ==========================================================================

  // The main thread drives and reads the ports 1 ns after an edge, away
  // from the edges at which the design and the monitors sample them.
  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #1;
  endtask

  // An access starts after the next reg_clk edge, or at once when the
  // caller has just passed one (aligned). A reset during the access drops
  // reg_req, as the master is reset with the port.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit aligned = 1'b0);
    int waited;

    done  = 1'b0;
    rdata = '0;
    if (!aligned)
      reg_edge();
    if (reg_rst_n !== 1'b1)
      return;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;

    waited = 0;
    forever begin
      reg_edge();
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 8) begin
        fail($sformatf("no reg_ack for %s of address 0x%02h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end

    rdata = reg_rdata;
    if (write) begin
      reg_model_write(addr, wdata);
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata 0x%08h during a write acknowledge, expected 0", reg_rdata));
    end
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;

    waited = 0;
    forever begin
      reg_edge();
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 8) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, addr, data, rdata, done);
  endtask

  task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if (data !== expected)
      fail($sformatf("%s: address 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_rd(ADDR_STATUS, status);
    if (^status === 1'bx)
      fail("STATUS reads unknown bits");
  endtask

  // ==========================================================================
  // Views: pose and registers from scale, heading and camera
  // ==========================================================================

  typedef struct {
    int  grid_w;
    int  grid_h;
    int  image_w;
    int  image_h;
    real scale;
    real heading;
    real x0;
    real y0;
    real depth;
    real focal;
    real cx;
    real cy;
    real relief;
    real tilt_x;
    real tilt_y;
    real depth_step_u;
    real depth_step_v;
    int  u0;
    int  du;
    int  v0;
    int  dv;
    int  zmin;
    int  arb;
    bit  prefetch_auto;
    int  prefetch;
  } view_t;

  function automatic view_t default_view();
    view_t v;
    v.grid_w        = 32;
    v.grid_h        = 16;
    v.image_w       = 256;
    v.image_h       = 256;
    v.scale         = 1.0;
    v.heading       = 0.0;
    v.x0            = 40.3;
    v.y0            = 36.6;
    v.depth         = 524288.0;
    v.focal         = 400.0;
    v.cx            = 128.0;
    v.cy            = 128.0;
    v.relief        = 4.0;
    v.tilt_x        = 1.0;
    v.tilt_y        = -1.0;
    v.depth_step_u  = 0.0;
    v.depth_step_v  = 0.0;
    v.u0            = 576;
    v.du            = -1;
    v.v0            = 384;
    v.dv            = -1;
    v.zmin          = 1;
    v.arb           = 4;
    v.prefetch_auto = 1'b1;
    v.prefetch      = 0;
    return v;
  endfunction

  // Largest multiple of 4 whose row of windows spans at most 97 pixels.
  function automatic int strip_width(real scale, real heading);
    real radians;
    real along_x;
    real along_y;
    real spread;
    int  width;
    radians = heading * 3.14159265358979 / 180.0;
    along_x = ($cos(radians) < 0.0) ? -$cos(radians) : $cos(radians);
    along_y = ($sin(radians) < 0.0) ? -$sin(radians) : $sin(radians);
    spread  = scale * ((along_x > along_y) ? along_x : along_y);
    width   = 4;
    while (real'(width + 3) * spread + 4.0 <= 97.0)
      width += 4;
    return width;
  endfunction

  function automatic logic [31:0] prefetch_word(real scale, real heading);
    real radians;
    int  dx;
    int  dy;
    int  rows;
    radians = heading * 3.14159265358979 / 180.0;
    dx      = iround(-24.0 * $sin(radians));
    dy      = iround(24.0 * $cos(radians));
    rows    = $rtoi($ceil(24.0 / scale));
    return {8'(rows), 12'(dy), 12'(dx)};
  endfunction

  function automatic regfile_t view_regs(view_t v);
    regfile_t regs;
    real      radians;
    real      step;
    int       pose [0:11];
    int       du;
    int       dv;

    for (int a = 0; a < 32; a++)
      regs[a] = reg_reset_value(a);
    radians = v.heading * 3.14159265358979 / 180.0;
    step    = v.scale * v.depth / v.focal;

    // camera frame: A at cell (0,0), U per column, V per row, H per 256 height units
    pose[0]  = iround((v.x0 - v.cx) * v.depth / v.focal);
    pose[1]  = iround((v.y0 - v.cy) * v.depth / v.focal);
    pose[2]  = iround(v.depth);
    pose[3]  = iround(step * $cos(radians));
    pose[4]  = iround(step * $sin(radians));
    pose[5]  = iround(v.depth_step_u);
    pose[6]  = iround(-step * $sin(radians));
    pose[7]  = iround(step * $cos(radians));
    pose[8]  = iround(v.depth_step_v);
    pose[9]  = iround(256.0 * v.tilt_x);
    pose[10] = iround(256.0 * v.tilt_y);
    pose[11] = iround(-256.0 * v.relief);

    // terrain mapping kept inside the patch unless given
    du = v.du;
    if (du < 0) begin
      du = (v.grid_w > 1) ? (61 * 256 - v.u0) / (v.grid_w - 1) : 128;
      if (du > 128)
        du = 128;
    end
    dv = v.dv;
    if (dv < 0) begin
      dv = (v.grid_h > 1) ? (30 * 256 - v.v0) / (v.grid_h - 1) : 64;
      if (dv > 64)
        dv = 64;
    end

    regs[4]  = (32'(v.grid_h) << 16) | 32'(v.grid_w);
    regs[5]  = (32'(v.image_h) << 16) | 32'(v.image_w);
    regs[6]  = (32'(du) << 16) | 32'(v.u0);
    regs[7]  = (32'(dv) << 16) | 32'(v.v0);
    for (int n = 0; n < 12; n++)
      regs[8 + n] = 32'(pose[n]) & 32'h00FF_FFFF;
    regs[20] = (32'(iround(16.0 * v.focal)) << 16) | 32'(iround(16.0 * v.focal));
    regs[21] = (32'(iround(16.0 * v.cy)) << 16) | 32'(iround(16.0 * v.cx));
    regs[22] = 32'(v.zmin);
    regs[23] = 32'(v.arb);
    regs[24] = v.prefetch_auto ? prefetch_word(v.scale, v.heading) : 32'(v.prefetch);
    return regs;
  endfunction

  // Only registers whose value changes are written.
  task automatic program_regs(regfile_t regs);
    for (int a = 4; a <= LAST_RW; a++)
      if (reg_model[a] !== stored_value(a, regs[a]))
        reg_wr(8'(a), regs[a]);
  endtask

  task automatic program_view(view_t v);
    program_regs(view_regs(v));
  endtask

  // ==========================================================================
  // Start commands
  // ==========================================================================

  localparam int FLAG_REFETCH     = 1;
  localparam int FLAG_NO_REQUESTS = 2;

  task automatic start_frame(input string name, input int ctrl, input int expect_kind,
                             output Frame f, input bit aligned = 1'b0, input int flags = 0);
    logic [31:0] rdata;
    bit          done;
    regfile_t    snapshot;

    snapshot = reg_model;
    f        = null;
    reg_access(1'b1, ADDR_CTRL, 32'(ctrl | CTRL_START), rdata, done, aligned);
    if (!done && expect_kind != EXPECT_OPTIONAL) begin
      fail($sformatf("start of %s did not complete its handshake", name));
      return;
    end

    case (expect_kind)
      EXPECT_ACCEPT, EXPECT_OPTIONAL: begin
        f = new(frame_count, name, snapshot, ctrl);
        f.optional           = (expect_kind == EXPECT_OPTIONAL);
        f.check_refetch      = (flags & FLAG_REFETCH) != 0;
        f.forbid_requests    = (flags & FLAG_NO_REQUESTS) != 0;
        f.accepted_reg_cycle = reg_cycle;
        frame_count++;
        frames.push_back(f);
        if (verbose)
          note($sformatf("frame %0d (%s): grid %0d x %0d, image %0d x %0d, ctrl %0d, pose A' %0d %0d %0d",
                         f.id, name, f.grid_w, f.grid_h, f.image_w, f.image_h, ctrl,
                         f.folded[0], f.folded[1], f.folded[2]));
      end
      EXPECT_REFUSE: begin
        refused_model = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic start_view(input string name, input view_t v, input int ctrl, output Frame f,
                            input int flags = 0);
    program_view(v);
    start_frame(name, ctrl, EXPECT_ACCEPT, f, 1'b0, flags);
  endtask

  task automatic wait_pending_clear(int limit = 4000);
    logic [31:0] status;
    for (int n = 0; n < limit; n++) begin
      read_status(status);
      if (!status[PENDING])
        return;
    end
    fail("PENDING never returned to 0");
  endtask

  // Waits for every expected frame, then for BUSY and PENDING to clear, and
  // checks that nothing is owed and that STATUS agrees with the bench.
  task automatic wait_idle(int limit_cycles = 400000);
    logic [31:0] status;
    longint      deadline;
    bit          required;

    deadline = core_cycle + limit_cycles;
    forever begin
      required = 1'b0;
      foreach (frames[n])
        if (!frames[n].optional)
          required = 1'b1;
      if (!required || core_cycle > deadline)
        break;
      @(posedge core_clk);
    end

    forever begin
      read_status(status);
      if (!status[BUSY] && !status[PENDING] && !status[CORE_IN_RESET])
        break;
      if (core_cycle > deadline) begin
        fail($sformatf("engine still busy after %0d cycles, STATUS 0x%02h", limit_cycles, status));
        break;
      end
    end

    while (frames.size() > 0) begin
      if (frames[0].beats_seen != 0 || !frames[0].optional)
        fail($sformatf("frame %0d (%s) ended with %0d of %0d beats while BUSY fell",
                       frames[0].id, frames[0].name, frames[0].beats_seen, frames[0].beats));
      void'(frames.pop_front());
    end
    if (dma_owed_beats() != 0)
      fail($sformatf("engine idle with %0d fill beats still owed", dma_owed_beats()));
    if (status[4:0] !== {1'b0, terrain_valid_model, refused_model, 2'b00})
      fail($sformatf("idle STATUS 0x%02h, expected 0x%02h", status,
                     {1'b0, terrain_valid_model, refused_model, 2'b00}));
  endtask

  task automatic run_frame(string name, view_t v, int ctrl);
    Frame f;
    start_view(name, v, ctrl, f);
    wait_idle();
  endtask

  // ==========================================================================
  // DMA model
  // ==========================================================================

  typedef struct {
    logic [31:0] word;
    longint      ready_at;
    int          source;
    int          beats;
  } dma_request_t;

  dma_request_t dma_queue [$];
  int           dma_beat             = 0;
  int           dma_latency          = 64;
  int           dma_jitter           = 0;
  int           dma_gap_percent      = 0;
  int           treq_ready_percent   = 100;
  bit           treq_ready_after     = 1'b0;
  int           terrain_version_next = 0;
  int           last_parity          = -1;
  int           generation_count     = 0;
  int           tile_requests [int];
  longint       first_request_cycle  = -1;
  bit           arm_first_request    = 1'b0;
  int           requests_total       = 0;
  int           image_requests       = 0;
  int           terrain_requests     = 0;
  int           beats_total          = 0;
  int           image_beats_total    = 0;
  bit           treq_hold            = 1'b0;
  logic [31:0]  treq_hold_data       = '0;

  function automatic int dma_owed_beats();
    int owed;
    owed = 0;
    foreach (dma_queue[n])
      owed += dma_queue[n].beats;
    return owed - dma_beat;
  endfunction

  function automatic bit dma_owes(bit terrain);
    foreach (dma_queue[n])
      if (dma_queue[n].word[31] == terrain)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] dma_data(dma_request_t request, int k);
    logic [63:0] data;
    int          x;
    int          y;
    int          r;
    int          c;
    if (request.word[31]) begin
      r = k / 32;
      c = k % 32;
      data[15:0]  = 16'(terrain_post(request.source, 2 * c, 2 * r));
      data[31:16] = 16'(terrain_post(request.source, 2 * c + 1, 2 * r));
      data[47:32] = 16'(terrain_post(request.source, 2 * c, 2 * r + 1));
      data[63:48] = 16'(terrain_post(request.source, 2 * c + 1, 2 * r + 1));
    end else begin
      y = 32 * int'(request.word[11:6]) + k / 4;
      x = 32 * int'(request.word[5:0]) + 8 * (k % 4);
      for (int q = 0; q < 8; q++)
        data[8 * q +: 8] = 8'(image_pixel(request.source, x + q, y));
    end
    return data;
  endfunction

  function automatic bit inside_image(Frame f, int col, int row);
    if (f == null)
      return 1'b0;
    return 32 * col < f.image_w && 32 * row < f.image_h;
  endfunction

  function automatic void dma_accept(logic [31:0] word);
    dma_request_t request;
    Frame         f;
    int           key;

    f = current_frame();
    request.word     = word;
    request.ready_at = core_cycle + dma_latency + ((dma_jitter > 0) ? random_range(0, dma_jitter) : 0);
    requests_total++;
    if (arm_first_request && first_request_cycle < 0)
      first_request_cycle = core_cycle;
    if (f == null)
      fail($sformatf("request 0x%08h while no frame is expected", word));
    if (word[29:12] != 0)
      fail($sformatf("request 0x%08h has bits [29:12] set", word));

    if (word[31]) begin
      request.beats  = TERRAIN_BEATS;
      request.source = terrain_version_next;
      terrain_requests++;
      if (word[30])
        fail($sformatf("terrain request 0x%08h has PARITY set", word));
      if (dma_owes(1'b0))
        fail("terrain requested while image fills are owed");
      if (dma_owes(1'b1))
        fail("terrain requested while a terrain load is owed");
      if (f != null && f.beats_seen > 0)
        fail("terrain requested while a frame walks the grid");
      if (f != null && terrain_valid_model && !f.load_terrain)
        fail($sformatf("frame %0d (%s) reloads a valid terrain without LOAD_TERRAIN", f.id, f.name));
      if (f != null)
        f.terrain_requests++;
      terrain_valid_model = 1'b0;
    end else begin
      request.beats = TILE_BEATS;
      image_requests++;
      if (dma_owes(1'b1))
        fail($sformatf("image tile 0x%08h requested during the terrain load", word));
      if (f != null && !inside_image(f, word[5:0], word[11:6]) &&
          !inside_image(last_done_frame, word[5:0], word[11:6]))
        fail($sformatf("tile column %0d row %0d lies outside the %0d x %0d image of frame %0d",
                       word[5:0], word[11:6], f.image_w, f.image_h, f.id));
      if (f != null && f.forbid_requests)
        fail($sformatf("frame %0d (%s) requests tile 0x%08h although its tiles are resident",
                       f.id, f.name, word));

      // a parity change in the request stream starts a new image
      if (int'(word[30]) != last_parity) begin
        generation_count++;
        image_generation_now = generation_count;
        last_parity          = int'(word[30]);
      end
      request.source = image_generation_now;

      key = int'({word[30], word[11:0]});
      if (tile_requests.exists(key))
        tile_requests[key]++;
      else
        tile_requests[key] = 1;
      if (f != null && f.check_refetch && tile_requests[key] == 2)
        fail($sformatf("frame %0d (%s) fetches tile column %0d row %0d twice",
                       f.id, f.name, word[5:0], word[11:6]));
    end

    if (f != null) begin
      f.started = 1'b1;
      f.requests++;
      f.request_words.push_back(word);
    end
    dma_queue.push_back(request);
  endfunction

  // The channel is reset with core_rst_n and owes nothing afterwards.
  task automatic dma_reset();
    dma_queue.delete();
    dma_beat   = 0;
    treq_hold  = 1'b0;
    fill_valid <= 1'b0;
    fill_data  <= {$urandom, $urandom};
    treq_ready <= 1'($urandom);
  endtask

  task automatic dma_step();
    int owed;

    if (core_rst_n !== 1'b1) begin
      dma_reset();
      return;
    end

    // fill beat and the owed rule
    owed = dma_owed_beats();
    if (fill_ready === 1'b1 && owed == 0)
      fail("fill_ready is 1 while no response is owed");
    if (fill_valid && fill_ready === 1'b1) begin
      beats_total++;
      if (!dma_queue[0].word[31])
        image_beats_total++;
      dma_beat++;
      if (dma_beat == dma_queue[0].beats) begin
        if (dma_queue[0].word[31]) begin
          terrain_loaded      = dma_queue[0].source;
          terrain_valid_model = 1'b1;
        end
        void'(dma_queue.pop_front());
        dma_beat = 0;
      end
    end

    // request channel
    if (treq_hold && (treq_valid !== 1'b1 || treq_data !== treq_hold_data))
      fail("treq_valid fell or treq_data changed before the transfer");
    if (treq_valid === 1'b1 && treq_ready) begin
      dma_accept(treq_data);
      treq_hold = 1'b0;
    end else begin
      treq_hold      = (treq_valid === 1'b1);
      treq_hold_data = treq_data;
    end

    // next fill beat
    if (!(fill_valid && fill_ready !== 1'b1)) begin
      if (dma_queue.size() > 0 && core_cycle + 1 >= dma_queue[0].ready_at &&
          !(dma_gap_percent > 0 && random_range(0, 99) < dma_gap_percent)) begin
        fill_valid <= 1'b1;
        fill_data  <= dma_data(dma_queue[0], dma_beat);
      end else begin
        fill_valid <= 1'b0;
        fill_data  <= {$urandom, $urandom};
      end
    end

    if (treq_ready_after)
      treq_ready <= (treq_valid === 1'b1) && !(treq_ready && treq_valid === 1'b1) && random_range(0, 3) != 0;
    else
      treq_ready <= (treq_ready_percent >= 100) || random_range(0, 99) < treq_ready_percent;
  endtask

  // ==========================================================================
  // Correlator model and output check
  // ==========================================================================

  int          ready_mode       = READY_ALWAYS;
  int          burst_left       = 0;
  bit          burst_level      = 1'b1;
  bit          pix_hold         = 1'b0;
  logic [31:0] pix_hold_data    = '0;
  longint      beats_received   = 0;
  int          ready_until      = 0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS:      return 1'b1;
      READY_SPARSE:      return random_range(0, 15) != 0;
      READY_RANDOM:      return 1'($urandom);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = burst_level ? random_range(1, 40) : random_range(1, 60);
        end
        burst_left--;
        return burst_level;
      end
      READY_LOW:         return 1'b0;
      READY_AFTER_VALID: return (pix_valid === 1'b1) && random_range(0, 2) != 0;
      READY_COUNTED:     return frames.size() > 0 && frames[0].beats_seen < ready_until;
      default:           return 1'b1;
    endcase
  endfunction

  // First beat: the frame must have its terrain, loaded when asked.
  function automatic void frame_first_beat(Frame f);
    f.first_beat_cycle = core_cycle;
    f.terrain_version  = terrain_loaded;
    if (!terrain_valid_model)
      fail($sformatf("frame %0d (%s) walks the grid without a complete terrain load", f.id, f.name));
    if (f.load_terrain && f.terrain_requests == 0)
      fail($sformatf("frame %0d (%s) has LOAD_TERRAIN but requested no terrain", f.id, f.name));
  endfunction

  function automatic void frame_done(Frame f);
    f.last_beat_cycle = core_cycle;
    last_done_frame   = f;
    frames_done++;
    void'(frames.pop_front());
    tile_requests.delete();
    if (verbose)
      note($sformatf("frame %0d (%s) done, %0d beats, %0d requests", f.id, f.name, f.beats, f.requests));
  endfunction

  function automatic void check_beat(logic [31:0] data);
    Frame f;
    int   index;
    int   i;
    int   j;
    int   expected;

    f = current_frame();
    beats_received++;
    last_progress = core_cycle;
    if (f == null) begin
      fail($sformatf("output beat 0x%08h with no frame expected", data));
      return;
    end
    if (f.beats_seen == 0)
      frame_first_beat(f);

    for (int q = 0; q < 4; q++) begin
      index    = 4 * f.beats_seen + q;
      i        = index % f.grid_w;
      j        = index / f.grid_w;
      expected = model_pixel(f, i, j);
      class_count[pixel_class]++;
      if (data[8 * q +: 8] !== 8'(expected)) begin
        f.mismatches++;
        if (f.mismatches <= 8)
          fail($sformatf("frame %0d (%s) cell (%0d,%0d): pixel 0x%02h, expected 0x%02h",
                         f.id, f.name, i, j, data[8 * q +: 8], expected));
        else
          errors++;
      end
    end

    f.beats_seen++;
    last_beat_cycle = core_cycle;
    if (f.beats_seen == f.beats)
      frame_done(f);
  endfunction

  // latency_cycles: ready is 1 from edge t0 on, t1 is the first beat after
  // an edge without one
  bit     latency_armed  = 1'b0;
  bit     latency_gap    = 1'b0;
  bit     pix_valid_seen = 1'b0;
  longint latency_t0     = -1;
  longint latency_t1     = -1;

  task automatic latency_step();
    if (!latency_armed || latency_t1 >= 0)
      return;
    if (latency_t0 < 0) begin
      if (pix_ready === 1'b1) begin
        latency_t0  = core_cycle;
        latency_gap = 1'b0;
      end
    end else if (!(pix_valid === 1'b1 && pix_ready === 1'b1)) begin
      latency_gap = 1'b1;
    end else if (latency_gap) begin
      latency_t1 = core_cycle;
    end
  endtask

  task automatic pix_step();
    if (pix_valid === 1'b1)
      pix_valid_seen = 1'b1;
    latency_step();
    if (core_rst_n !== 1'b1) begin
      pix_hold = 1'b0;
      pix_ready <= next_ready();
      return;
    end
    if (pix_hold && (pix_valid !== 1'b1 || pix_data !== pix_hold_data))
      fail("pix_valid fell or pix_data changed before the transfer");
    if (pix_valid === 1'b1 && pix_ready)
      check_beat(pix_data);
    pix_hold      = (pix_valid === 1'b1) && !pix_ready;
    pix_hold_data = pix_data;
    pix_ready <= next_ready();
  endtask

  // ==========================================================================
  // Pass-through source and check
  // ==========================================================================

  localparam int TRK_DEPTH = 6;

  logic         trk_hist_valid [0:TRK_DEPTH-1];
  logic [127:0] trk_hist_data  [0:TRK_DEPTH-1];
  int           trk_edges        = 0;
  int           trk_valid_percent = 50;
  int           trk_delay_seen   = -1;
  int           trk_beats_checked = 0;

  task automatic trk_step();
    // the stages have no reset, so they are judged once two inputs are in
    if (trk_edges >= 3) begin
      if (trk_out_valid !== trk_hist_valid[1] || trk_out_data !== trk_hist_data[1])
        fail($sformatf("trk_out (valid %b, data %h) differs from trk_in of two cycles before (%b, %h)",
                       trk_out_valid, trk_out_data, trk_hist_valid[1], trk_hist_data[1]));
      if (trk_hist_valid[1] === 1'b1)
        trk_beats_checked++;
      if (trk_delay_seen < 0 && trk_out_valid === 1'b1)
        for (int d = TRK_DEPTH - 1; d >= 0; d--)
          if (trk_hist_valid[d] === 1'b1 && trk_out_data === trk_hist_data[d])
            trk_delay_seen = d + 1;
    end

    for (int d = TRK_DEPTH - 1; d > 0; d--) begin
      trk_hist_valid[d] = trk_hist_valid[d - 1];
      trk_hist_data[d]  = trk_hist_data[d - 1];
    end
    trk_hist_valid[0] = trk_in_valid;
    trk_hist_data[0]  = trk_in_data;
    trk_edges++;

    trk_in_valid <= random_range(0, 99) < trk_valid_percent;
    trk_in_data  <= {$urandom, $urandom, $urandom, $urandom};
    scan_in      <= 8'($urandom);
  endtask

  // ==========================================================================
  // Core-domain monitor
  // ==========================================================================

  bit     core_checks_on    = 1'b0;
  int     core_out_of_reset = 0;
  longint stall_limit       = 60000;

  // The synchronizer holds the core in reset for two more edges.
  always @(posedge core_clk) begin
    core_out_of_reset = (core_rst_n === 1'b1) ? core_out_of_reset + 1 : 0;
    if (core_checks_on) begin
      if (core_out_of_reset <= 2) begin
        if (fill_ready !== 1'b0 || treq_valid !== 1'b0 || pix_valid !== 1'b0)
          fail($sformatf("core in reset but fill_ready %b treq_valid %b pix_valid %b",
                         fill_ready, treq_valid, pix_valid));
      end else begin
        if ($isunknown({fill_ready, treq_valid, pix_valid}))
          fail("unknown value on fill_ready, treq_valid or pix_valid");
        if (treq_valid === 1'b1 && $isunknown(treq_data))
          fail("unknown bits on treq_data");
        if (pix_valid === 1'b1 && $isunknown(pix_data))
          fail("unknown bits on pix_data");
      end
    end
    dma_step();
    pix_step();
    trk_step();

    if (frames.size() > 0 && !frames[0].optional && core_cycle - last_progress > stall_limit) begin
      fail($sformatf("no output beat for %0d cycles, frame %0d (%s) at beat %0d of %0d",
                     stall_limit, frames[0].id, frames[0].name, frames[0].beats_seen, frames[0].beats));
      finish_run();
    end
    if (frames.size() == 0)
      last_progress = core_cycle;
  end

  // ==========================================================================
  // Register-domain monitor
  // ==========================================================================

  // The acknowledge sampled at an edge was decided at the edge before,
  // from the request sampled there.
  bit reg_checks_on    = 1'b0;
  int reg_out_of_reset = 0;
  bit reg_ack_prev     = 1'b0;
  bit reg_req_prev     = 1'b0;

  always @(posedge reg_clk) begin
    reg_out_of_reset = (reg_rst_n === 1'b1) ? reg_out_of_reset + 1 : 0;
    if (reg_checks_on) begin
      if (reg_out_of_reset <= 2) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack is not 0 during reg_rst_n or in the cycle after it");
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && !reg_ack_prev && !reg_req_prev)
          fail("reg_ack rose without reg_req");
        if (reg_ack === 1'b0 && reg_ack_prev && reg_req_prev)
          fail("reg_ack fell while reg_req is 1");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail("reg_rdata unknown while reg_ack is 1");
      end
    end
    reg_ack_prev = (reg_ack === 1'b1);
    reg_req_prev = (reg_req === 1'b1);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Frames on a core reset: a finished one is popped, a running one is
  // dropped, a pending one stays. A lone frame that had shown nothing may
  // have been taken or not, so it becomes optional.
  function automatic void frames_on_core_reset();
    while (frames.size() > 0 && frames[0].beats_seen == frames[0].beats)
      frame_done(frames[0]);
    if (frames.size() > 0) begin
      if (frames[0].beats_seen > 0 || frames[0].started || frames.size() > 1)
        void'(frames.pop_front());
      else
        frames[0].optional = 1'b1;
    end
    tile_requests.delete();
    terrain_valid_model = 1'b0;
    last_parity         = -1;
  endfunction

  // A start whose handshake may not have reached the core yet can be
  // dropped by a register-port reset.
  function automatic void frames_on_reg_reset();
    foreach (frames[n])
      if (frames[n].beats_seen == 0 && reg_cycle - frames[n].accepted_reg_cycle < 4)
        frames[n].optional = 1'b1;
    reg_model_reset();
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    frames_on_core_reset();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    frames_on_reg_reset();
  endtask

  task automatic assert_both_resets();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    frames_on_core_reset();
    frames_on_reg_reset();
    frames.delete();
  endtask

  task automatic release_core_reset();
    core_edge();
    core_rst_n = 1'b1;
  endtask

  task automatic release_reg_reset();
    reg_edge();
    reg_rst_n = 1'b1;
  endtask

  // The asynchronous assertion lands at a random point of a core cycle.
  task automatic core_reset_pulse(real length_ns = RESET_NS);
    #(real'(random_range(1, 11)) + 0.37);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic reg_reset_pulse(real length_ns = RESET_NS);
    #(real'(random_range(1, 38)) + 0.29);
    assert_reg_reset();
    #(length_ns);
    release_reg_reset();
  endtask

  // Accesses in the first reg_clk cycle after a reset ends.
  task automatic first_access_after_reg_reset();
    logic [31:0] rdata;
    bit          done;
    logic [31:0] value;
    value = {6'd0, 10'($urandom), 6'd0, 8'($urandom), 2'd0};
    release_reg_reset();
    reg_access(1'b1, ADDR_GRID_SIZE, value, rdata, done, 1'b1);
    if (!done)
      fail("write in the first cycle after reg_rst_n did not complete");
    reg_check(ADDR_GRID_SIZE, value & reg_mask('h04), "write right after the register-port reset");
  endtask

  task automatic power_up();
    #1;
    assert_both_resets();
    repeat (4) @(posedge core_clk);
    core_checks_on = 1'b1;
    reg_checks_on  = 1'b1;
    #(RESET_NS);
    release_reg_reset();
    release_core_reset();
    repeat (12) @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Views of the descent sequence and directed cases
  // ==========================================================================

  function automatic view_t descent_view(int start);
    view_t v;
    v         = default_view();
    v.image_w = 512;
    v.image_h = 384;
    v.cx      = 256.0;
    v.cy      = 192.0;
    v.grid_h  = 192;
    v.u0      = 128;
    v.v0      = 128;
    v.du      = 77;
    v.dv      = 37;
    case (start)
      1: begin
        // first window starts at column 63, the worst tile alignment
        v.grid_w = 92;
        v.x0     = 64.3;
        v.y0     = 40.6;
      end
      2: begin
        v.grid_w = 92;
        v.x0     = 64.3 + 92.0;
        v.y0     = 40.6;
        v.u0     = 128 + 92 * 77;
      end
      3: begin
        v.grid_w  = 84;
        v.scale   = 1.1;
        v.heading = 15.0;
        v.x0      = 120.4;
        v.y0      = 60.7;
      end
      default: begin
        v.grid_w  = 116;
        v.scale   = 0.8;
        v.heading = 90.0;
        v.x0      = 400.6;
        v.y0      = 100.3;
        v.du      = 60;
      end
    endcase
    return v;
  endfunction

  function automatic view_t small_view();
    view_t v;
    v        = default_view();
    v.grid_w = 8;
    v.grid_h = 2;
    return v;
  endfunction

  // ==========================================================================
  // Test: workload (descent sequence)
  // ==========================================================================

  task automatic test_workload();
    Frame   f [1:4];
    int     cells;
    longint cycles;
    real    rate;

    case_begin("workload_descent");
    dma_latency          = 64;
    dma_gap_percent      = 0;
    treq_ready_percent   = 100;
    ready_mode           = READY_SPARSE;
    terrain_version_next = 0;
    arm_first_request    = 1'b1;

    program_view(descent_view(1));
    $display("FIGURE descent_start_ns %0d", $rtoi($realtime));
    start_frame("descent 1", CTRL_LOAD_TERRAIN, EXPECT_ACCEPT, f[1], 1'b0, FLAG_REFETCH);
    wait_pending_clear();

    program_view(descent_view(2));
    start_frame("descent 2", CTRL_KEEP_TILES, EXPECT_ACCEPT, f[2], 1'b0, FLAG_REFETCH);
    wait_pending_clear();

    program_view(descent_view(3));
    start_frame("descent 3", 0, EXPECT_ACCEPT, f[3], 1'b0, FLAG_REFETCH);
    wait_pending_clear();

    program_view(descent_view(4));
    start_frame("descent 4", 0, EXPECT_ACCEPT, f[4], 1'b0, FLAG_REFETCH);
    wait_idle(1000000);
    $display("FIGURE descent_end_ns %0d", $rtoi($realtime));

    cells = 0;
    for (int n = 1; n <= 4; n++)
      cells += f[n].grid_w * f[n].grid_h;
    cycles = f[4].last_beat_cycle - first_request_cycle;
    rate   = (f[4].last_beat_cycle > 0 && cycles > 0) ? real'(cells) / real'(cycles) : 0.0;
    $display("FIGURE sustained_cells_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", cycles);
    note($sformatf("descent: %0d cells in %0d cycles, %0d image and %0d terrain requests, %0d fill beats",
                   cells, cycles, image_requests, terrain_requests, beats_total));
    for (int n = 1; n <= 4; n++)
      note($sformatf("start %0d: %0d x %0d cells, %0d requests, beats in cycles %0d to %0d",
                     n, f[n].grid_w, f[n].grid_h, f[n].requests, f[n].first_beat_cycle, f[n].last_beat_cycle));
    if (f[4].last_beat_cycle < 0)
      fail("descent sequence did not finish");
    case_end();

    // the refetch count ran on every start above, at the worst alignment
    case_begin("r8_no_refetch_in_strip");
    case_end();
  endtask

  // ==========================================================================
  // Test: resident rate and latency
  // ==========================================================================

  task automatic test_resident();
    view_t  v;
    Frame   f;
    int     n;
    real    rate;
    int     latency;

    v               = default_view();
    v.grid_w        = 64;
    v.grid_h        = 48;
    v.x0            = 40.3;
    v.y0            = 36.7;
    v.prefetch_auto = 1'b0;
    v.prefetch      = 0;
    ready_mode      = READY_ALWAYS;

    case_begin("resident_fill");
    run_frame("resident fill", v, CTRL_LOAD_TERRAIN);
    case_end();

    // R7: rate with every tile resident and no fill pending
    case_begin("r7_resident_rate");
    start_view("resident rate", v, CTRL_KEEP_TILES, f, FLAG_NO_REQUESTS);
    wait_idle();
    rate = (f.last_beat_cycle > f.first_beat_cycle)
         ? 4.0 * real'(f.beats - 1) / real'(f.last_beat_cycle - f.first_beat_cycle) : 0.0;
    $display("FIGURE resident_cells_per_cycle %0.4f", rate);
    case_end();

    case_begin("latency");
    ready_mode     = READY_LOW;
    pix_valid_seen = 1'b0;
    start_view("resident latency", v, CTRL_KEEP_TILES, f, FLAG_NO_REQUESTS);
    while (!pix_valid_seen)
      core_edge();
    repeat (200) core_edge();

    latency_t0     = -1;
    latency_t1     = -1;
    latency_armed  = 1'b1;
    ready_mode     = READY_ALWAYS;
    n              = 0;
    while (latency_t1 < 0 && n < 2000 && f.beats_seen < f.beats) begin
      core_edge();
      n++;
    end
    latency_armed = 1'b0;
    latency = (latency_t1 >= 0) ? int'(latency_t1 - latency_t0) : -1;
    if (latency_t1 < 0)
      fail("output never ran dry after pix_ready rose, latency not measured");
    $display("FIGURE latency_cycles %0d", latency);
    wait_idle();
    case_end();
  endtask

  // ==========================================================================
  // Test: pass-through under resets
  // ==========================================================================

  task automatic wait_beats(Frame f, int count);
    while (f.beats_seen < count && frames.size() > 0 && frames[0] == f)
      @(posedge core_clk);
  endtask

  // Waits until no fill is owed and no request is raised for the given
  // number of cycles. The walker has then issued every cell that its
  // credits allow.
  task automatic wait_fills_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      quiet = (dma_owed_beats() == 0 && treq_valid !== 1'b1) ? quiet + 1 : 0;
    end
  endtask

  task automatic test_passthrough();
    view_t       v;
    Frame        f;
    logic [31:0] status;

    v                 = default_view();
    v.grid_w          = 48;
    v.grid_h          = 40;
    trk_valid_percent = 90;
    ready_mode        = READY_RANDOM;

    case_begin("passthrough_stream");
    repeat (200) @(posedge core_clk);
    case_end();

    case_begin("passthrough_core_reset");
    start_view("pass core", v, CTRL_LOAD_TERRAIN, f);
    wait_beats(f, 20);
    core_reset_pulse();
    wait_idle();
    case_end();

    case_begin("passthrough_reg_reset");
    start_view("pass reg", v, CTRL_LOAD_TERRAIN, f);
    wait_beats(f, 20);
    #(real'(random_range(1, 38)) + 0.29);
    assert_reg_reset();
    #(RESET_NS);
    first_access_after_reg_reset();
    wait_idle();
    case_end();

    case_begin("passthrough_both_resets");
    start_view("pass both", v, CTRL_LOAD_TERRAIN, f);
    wait_beats(f, 20);
    both_resets_pulse(status);
    wait_idle();
    case_end();

    case_begin("r3_passthrough_two_cycles");
    if (trk_delay_seen != 2)
      fail($sformatf("pass-through delay measured as %0d cycles", trk_delay_seen));
    if (trk_beats_checked < 1000)
      fail($sformatf("only %0d pass-through beats checked", trk_beats_checked));
    case_end();
    $display("FIGURE passthrough_cycles %0d", trk_delay_seen);
  endtask

  // Both resets asserted together; the register port then takes a STATUS
  // read in its first cycle, while the core is still held in reset.
  task automatic both_resets_pulse(output logic [31:0] status);
    bit done;
    #(real'(random_range(1, 11)) + 0.41);
    assert_both_resets();
    #(RESET_NS);
    release_reg_reset();
    reg_access(1'b0, ADDR_STATUS, '0, status, done, 1'b1);
    if (!done || status[4:0] !== 5'h10)
      fail($sformatf("STATUS 0x%02h in the first cycle after both resets, expected 0x10", status));
    release_core_reset();
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  task automatic test_resets_core();
    view_t       v;
    view_t       w;
    Frame        a;
    Frame        b;
    logic [31:0] status;
    bit          done;
    int          beats_mark;
    int          edges;

    v               = default_view();
    v.grid_w        = 48;
    v.grid_h        = 48;
    w               = v;
    w.x0            = 150.7;
    w.y0            = 120.2;
    w.heading       = 20.0;
    ready_mode      = READY_RANDOM;
    dma_gap_percent = 10;

    // the running frame is dropped, the pending one runs after the reset
    case_begin("core_reset_mid_traffic");
    start_view("core mid A", v, CTRL_LOAD_TERRAIN, a);
    wait_pending_clear();
    start_view("core mid B", w, 0, b);
    wait_beats(a, a.beats / 3);
    #(real'(random_range(1, 11)) + 0.37);
    assert_core_reset();
    #(RESET_NS);
    release_core_reset();
    reg_edge();
    reg_access(1'b0, ADDR_STATUS, '0, status, done, 1'b1);
    if (!done || !status[PENDING] || !status[BUSY] || status[REFUSED])
      fail($sformatf("STATUS 0x%02h right after the core reset, expected BUSY and PENDING", status));
    wait_idle();
    case_end();

    // R1: reset after three tile requests and 40 fill beats, then a start
    // with a terrain load in the first cycle after the reset
    case_begin("r1_core_reset_mid_tile");
    dma_gap_percent = 0;
    beats_mark      = image_beats_total;
    start_view("r1 first", w, 0, a);
    while (!(a.requests >= 3 && image_beats_total - beats_mark >= 40) && frames.size() > 0)
      @(posedge core_clk);
    #0.37;
    assert_core_reset();
    #(RESET_NS);
    release_core_reset();
    reg_edge();
    terrain_version_next = 4;
    start_frame("r1 second", CTRL_LOAD_TERRAIN, EXPECT_ACCEPT, b, 1'b1);
    wait_idle();
    if (b.terrain_version != 4)
      fail("frame after the reset did not use the terrain it loaded");
    case_end();

    // the terrain is loaded again after a reset that cut its load
    case_begin("core_reset_during_terrain_load");
    terrain_version_next = 7;
    start_view("terrain cut", v, CTRL_LOAD_TERRAIN, a);
    while (!(dma_queue.size() > 0 && dma_queue[0].word[31] && dma_beat >= 200) && frames.size() > 0)
      @(posedge core_clk);
    core_reset_pulse();
    terrain_version_next = 9;
    start_view("terrain reload", v, 0, b);
    wait_idle();
    if (b.terrain_requests != 1)
      fail($sformatf("start after the reset made %0d terrain requests, expected 1", b.terrain_requests));
    if (b.terrain_version != 9)
      fail("frame after the reset did not use the reloaded terrain");
    case_end();

    case_begin("core_reset_start_sweep");
    sweep_start(1'b1, 1'b0, 40, 1);
    case_end();

    case_begin("core_reset_random");
    random_resets(1'b1, 1'b0, 4);
    case_end();

    // The clock stops before the reset and runs again only after its
    // release, so the cells in flight must clear with no clock edge.
    case_begin("core_reset_clock_stopped");
    ready_mode      = READY_ALWAYS;
    dma_gap_percent = 0;
    run_frame("stopped clock fill", v, 0);
    start_view("stopped clock", v, CTRL_KEEP_TILES, a);
    wait_beats(a, a.beats / 2);
    @(negedge core_clk);
    core_clock_on = 1'b0;
    #(core_period_ns + 0.37);
    assert_core_reset();
    dma_reset();
    pix_hold          = 1'b0;
    core_out_of_reset = 0;
    #1;
    if (fill_ready !== 1'b0 || treq_valid !== 1'b0 || pix_valid !== 1'b0)
      fail($sformatf("core reset with the clock stopped left fill_ready %b treq_valid %b pix_valid %b",
                     fill_ready, treq_valid, pix_valid));
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(2.0 * core_period_ns + 0.37);
    core_clock_on = 1'b1;
    run_frame("after stopped clock", w, 0);
    case_end();

    // A start that waits through the core reset is taken as soon as the core
    // is out of it, so its terrain request rises on a fixed edge.
    case_begin("core_reset_release_to_request");
    program_view(small_view());
    #3.1;
    assert_core_reset();
    repeat (4) @(posedge reg_clk);
    start_frame("release timing", 0, EXPECT_ACCEPT, a);
    repeat (8) @(posedge reg_clk);
    release_core_reset();
    edges = 0;
    while (treq_valid !== 1'b1 && edges < 200) begin
      core_edge();
      edges++;
    end
    if (edges != RELEASE_TO_TREQ || treq_data !== 32'h8000_0000)
      fail($sformatf("request 0x%08h rose on core_clk edge %0d after the core reset, expected terrain on edge %0d",
                     treq_data, edges, RELEASE_TO_TREQ));
    wait_idle();
    case_end();
  endtask

  // Sweeps a reset over the cycles of one start handshake. Step n places the
  // reset n x step core cycles after the CTRL write begins, plus a fraction
  // so that it also lands between the edges of both clocks.
  task automatic sweep_start(bit core, bit port, int steps, int step);
    view_t       v;
    Frame        f;
    real         offset;
    logic [31:0] status;
    bit          done;

    v = small_view();
    for (int n = 0; n < steps; n++) begin
      program_view(v);
      offset = real'(n * step) * core_period_ns + 0.31 + real'(n % 3) * 3.1;
      fork
        begin
          #(offset);
          if (core && port)
            assert_both_resets();
          else if (core)
            assert_core_reset();
          else
            assert_reg_reset();
          #(RESET_NS);
          if (core)
            release_core_reset();
        end
        begin
          start_frame($sformatf("sweep %0d", n), (n % 2) ? CTRL_LOAD_TERRAIN : 0,
                      port ? EXPECT_OPTIONAL : EXPECT_ACCEPT, f);
        end
      join

      // nothing survives both resets
      if (core && port)
        frames.delete();

      if (port) begin
        first_access_after_reg_reset();
      end else begin
        reg_edge();
        reg_access(1'b0, ADDR_STATUS, '0, status, done, 1'b1);
        if (!done || status[REFUSED])
          fail($sformatf("STATUS 0x%02h in the first cycle after the core reset", status));
      end
      wait_idle();
    end

    // a normal frame still runs afterwards
    program_view(v);
    run_frame("after sweep", v, 0);
  endtask

  // Resets at random points of random traffic.
  task automatic random_resets(bit core, bit port, int count);
    view_t       v;
    Frame        a;
    Frame        b;
    logic [31:0] status;

    for (int n = 0; n < count; n++) begin
      v               = default_view();
      v.grid_w        = 4 * random_range(2, 16);
      v.grid_h        = random_range(4, 32);
      v.heading       = real'(random_range(0, 359));
      v.x0            = 60.0 + real'(random_range(0, 4000)) / 100.0;
      v.y0            = 60.0 + real'(random_range(0, 4000)) / 100.0;
      v.arb           = random_range(0, 16);
      ready_mode      = random_range(READY_ALWAYS, READY_BURSTS);
      dma_gap_percent = random_range(0, 30);
      start_view($sformatf("random reset %0d A", n), v, (n == 0) ? CTRL_LOAD_TERRAIN : 0, a);
      wait_pending_clear();
      v.x0 += 3.3;
      start_view($sformatf("random reset %0d B", n), v, CTRL_KEEP_TILES, b);
      repeat (random_range(10, 3000)) @(posedge core_clk);
      if (core && port) begin
        both_resets_pulse(status);
      end else if (core) begin
        core_reset_pulse();
      end else begin
        #(real'(random_range(1, 38)) + 0.29);
        assert_reg_reset();
        #(RESET_NS);
        first_access_after_reg_reset();
      end
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Test: register-port reset alone
  // ==========================================================================

  task automatic test_resets_reg();
    view_t       v;
    view_t       w;
    view_t       later;
    Frame        a;
    Frame        b;
    Frame        c;
    logic [31:0] status;

    v          = default_view();
    v.grid_w   = 48;
    v.grid_h   = 48;
    w          = v;
    w.x0       = 140.2;
    w.y0       = 150.4;
    w.heading  = 200.0;
    ready_mode = READY_RANDOM;

    // the running frame finishes, the pending one still runs, REFUSED clears
    case_begin("reg_reset_mid_traffic");
    start_view("reg mid A", v, CTRL_LOAD_TERRAIN, a);
    wait_pending_clear();
    start_view("reg mid B", w, 0, b);
    start_frame("reg mid refused", 0, EXPECT_REFUSE, a);
    read_status(status);
    if (!status[REFUSED] || !status[PENDING])
      fail($sformatf("STATUS 0x%02h after a refused start, expected PENDING and REFUSED", status));
    repeat (random_range(20, 200)) @(posedge core_clk);
    #(real'(random_range(1, 38)) + 0.29);
    assert_reg_reset();
    #(RESET_NS);
    first_access_after_reg_reset();
    read_status(status);
    if (status[REFUSED] || status[PENDING])
      fail($sformatf("STATUS 0x%02h after the register-port reset, PENDING and REFUSED should be 0", status));
    for (int addr = 5; addr <= LAST_RW; addr++)
      reg_check(8'(addr), reg_reset_value(addr), "reset value after the register-port reset");
    wait_idle();
    case_end();

    // R4: a frame that runs uses its holding set, never the reset registers
    case_begin("r4_reg_reset_start_sweep");
    sweep_start(1'b0, 1'b1, 14, 3);
    case_end();

    case_begin("reg_reset_random");
    random_resets(1'b0, 1'b1, 4);
    case_end();

    // B is latched by the core behind A when the register port is reset. A
    // new start must be refused until the core takes B, which then runs with
    // its own holding set.
    case_begin("reg_reset_latched_start");
    ready_mode      = READY_RANDOM;
    dma_gap_percent = 0;
    start_view("latched A", v, 0, a);
    wait_pending_clear();
    start_view("latched B", w, CTRL_LOAD_TERRAIN, b);
    repeat (12) @(posedge reg_clk);
    #(real'(random_range(1, 38)) + 0.29);
    assert_reg_reset();
    #(RESET_NS);
    release_reg_reset();
    read_status(status);
    if (status[PENDING] || status[REFUSED] || !status[BUSY])
      fail($sformatf("STATUS 0x%02h after the register-port reset with B latched, expected BUSY alone", status));

    later         = w;
    later.x0      = 20.2;
    later.y0      = 70.9;
    later.heading = 90.0;
    later.image_w = 128;
    program_view(later);
    start_frame("latched C", 0, EXPECT_REFUSE, c);
    read_status(status);
    if (!status[REFUSED] || status[PENDING] || !status[BUSY])
      fail($sformatf("STATUS 0x%02h after a start while B is latched, expected BUSY and REFUSED", status));
    if (frames.size() != 2 || a.beats_seen == a.beats)
      fail("frame A ended before the refused start, so B was no longer latched");
    wait_idle();
    reg_wr(ADDR_STATUS_CLEAR, 32'h4);
    case_end();
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic test_resets_both();
    view_t       v;
    view_t       w;
    Frame        a;
    Frame        b;
    logic [31:0] status;
    int          reads;
    longint      beats_mark;

    v          = default_view();
    v.grid_w   = 48;
    v.grid_h   = 48;
    w          = v;
    w.x0       = 100.9;
    ready_mode = READY_BURSTS;

    // the state after power-up, with nothing left to run
    case_begin("both_resets_mid_traffic");
    start_view("both mid A", v, CTRL_LOAD_TERRAIN, a);
    wait_pending_clear();
    start_view("both mid B", w, 0, b);
    wait_beats(a, a.beats / 2);
    both_resets_pulse(status);
    beats_mark = beats_received;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[4:0] !== 5'h00 && reads < 8);
    if (status[4:0] !== 5'h00)
      fail($sformatf("STATUS 0x%02h after both resets, expected 0x00", status));
    repeat (2000) @(posedge core_clk);
    if (beats_received != beats_mark)
      fail("output beats after both resets without a start");
    wait_idle();
    case_end();

    case_begin("both_resets_start_sweep");
    sweep_start(1'b1, 1'b1, 20, 2);
    case_end();

    case_begin("both_resets_random");
    random_resets(1'b1, 1'b1, 4);
    case_end();
  endtask

  // ==========================================================================
  // Reference model against the Python model's vectors
  // ==========================================================================

  localparam string       CASE_FILE  = "tests/cases/model_cells.hex";
  localparam logic [31:0] CASE_MARK  = 32'h4F52_5743;
  localparam logic [31:0] END_MARK   = 32'h454E_4400;
  localparam int          CASE_WORDS = 4096;

  logic [31:0] case_data [0:CASE_WORDS-1];

  task automatic check_model_cases();
    string    case_file;
    regfile_t regs;
    Frame     f;
    int       at;
    int       cases;
    int       count;
    int       expected;
    int       index;
    int       wrong;

    if (!$value$plusargs("cases=%s", case_file))
      case_file = CASE_FILE;
    for (int n = 0; n < CASE_WORDS; n++)
      case_data[n] = 'x;
    $readmemh(case_file, case_data);
    at    = 0;
    cases = 0;
    while (at < CASE_WORDS && case_data[at] === CASE_MARK) begin
      for (int a = 0; a < 32; a++)
        regs[a] = (a < 25) ? case_data[at + 1 + a] : 32'h0;
      f = new(-1, "model case", regs, 0);
      f.terrain_version  = int'(case_data[at + 26]);
      f.image_generation = int'(case_data[at + 27]);
      count = int'(case_data[at + 28]);
      if (count != f.beats)
        fail($sformatf("model case %0d holds %0d beats, the registers give %0d", cases, count, f.beats));
      at += 29;
      wrong = 0;
      for (int n = 0; n < count && n < f.beats; n++) begin
        for (int q = 0; q < 4; q++) begin
          index    = 4 * n + q;
          expected = model_pixel(f, index % f.grid_w, index / f.grid_w);
          if (case_data[at + n][8 * q +: 8] !== 8'(expected)) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("model case %0d cell (%0d,%0d): bench model 0x%02h, Python model 0x%02h",
                             cases, index % f.grid_w, index / f.grid_w, expected,
                             case_data[at + n][8 * q +: 8]));
          end
        end
      end
      at += count;
      cases++;
    end
    if (cases == 0 || at >= CASE_WORDS || case_data[at] !== END_MARK)
      fail($sformatf("%s unreadable or cut short after %0d cases", case_file, cases));
    note($sformatf("%0d model cases compared", cases));
  endtask

  // ==========================================================================
  // Test: image borders and depth
  // ==========================================================================

  task automatic test_borders();
    view_t    v;
    regfile_t regs;
    Frame     f;
    int       depth_steps [0:3];

    case_begin("model_cross_check");
    check_model_cases();
    case_end();

    ready_mode      = READY_RANDOM;
    dma_gap_percent = 20;
    dma_jitter      = 40;

    case_begin("r5_left_edge");
    v         = default_view();
    v.image_w = 200;
    v.image_h = 150;
    v.grid_w  = 48;
    v.grid_h  = 16;
    v.x0      = -20.3;
    v.y0      = 60.6;
    run_frame("left edge", v, CTRL_LOAD_TERRAIN);
    case_end();

    case_begin("r5_right_edge");
    v.x0 = 170.45;
    run_frame("right edge", v, 0);
    case_end();

    case_begin("r5_top_edge");
    v.grid_w = 16;
    v.grid_h = 32;
    v.x0     = 70.2;
    v.y0     = -15.4;
    run_frame("top edge", v, 0);
    case_end();

    case_begin("r5_bottom_edge");
    v.y0 = 130.6;
    run_frame("bottom edge", v, 0);
    case_end();

    case_begin("r5_all_edges");
    v         = default_view();
    v.image_w = 60;
    v.image_h = 40;
    v.grid_w  = 92;
    v.grid_h  = 56;
    v.x0      = -10.7;
    v.y0      = -8.2;
    run_frame("all edges", v, 0);
    case_end();

    case_begin("r5_rotated_corner");
    v         = default_view();
    v.image_w = 130;
    v.image_h = 100;
    v.grid_w  = 64;
    v.grid_h  = 40;
    v.heading = 35.0;
    v.x0      = 90.3;
    v.y0      = 60.8;
    run_frame("rotated corner", v, 0);
    case_end();

    case_begin("tiny_image");
    v         = default_view();
    v.image_w = 5;
    v.image_h = 4;
    v.grid_w  = 12;
    v.grid_h  = 8;
    v.scale   = 0.7;
    v.x0      = -3.1;
    v.y0      = -2.6;
    run_frame("tiny image", v, 0);
    case_end();

    case_begin("largest_image_corner");
    v         = default_view();
    v.image_w = 2048;
    v.image_h = 2048;
    v.cx      = 1024.0;
    v.cy      = 1024.0;
    v.grid_w  = 32;
    v.grid_h  = 16;
    v.x0      = 2020.3;
    v.y0      = 2035.6;
    run_frame("largest image", v, 0);
    case_end();

    // depth falls below ZMIN and then below zero along the rows
    case_begin("r5_depth_below_zmin");
    v              = default_view();
    v.grid_w       = 32;
    v.grid_h       = 40;
    v.depth_step_v = -16384.0;
    v.zmin         = 300000;
    v.relief       = 0.0;
    v.x0           = 100.2;
    v.y0           = 100.7;
    run_frame("depth below zmin", v, 0);
    case_end();

    // Depth ramps from 1 with four row steps cover every shift of the
    // reciprocal. X and Y follow about twice the depth, so every cell
    // lands near pixel (2, 2).
    case_begin("depth_range");
    depth_steps = '{3, 1500, 200000, 8388000};
    for (int n = 0; n < 4; n++) begin
      v              = default_view();
      v.grid_w       = 16;
      v.grid_h       = 64;
      v.focal        = 1.0;
      v.cx           = 2.0;
      v.cy           = 2.0;
      v.relief       = 0.0;
      v.tilt_x       = 0.0;
      v.tilt_y       = 0.0;
      regs           = view_regs(v);
      regs[8]        = 32'h0000_0000;
      regs[9]        = 32'h0000_0000;
      regs[10]       = 32'h0000_0001;
      regs[11]       = 32'h0000_0001;
      regs[12]       = 32'h00FF_FFFF;
      regs[13]       = 32'h0000_0003;
      regs[14]       = 32'h0000_0002;
      regs[15]       = 32'h00FF_FFFD;
      regs[16]       = 32'(depth_steps[n]);
      program_regs(regs);
      start_frame($sformatf("depth step %0d", depth_steps[n]), 0, EXPECT_ACCEPT, f);
      wait_idle();
    end
    case_end();

    // posts beyond the patch clamp to its last post
    case_begin("posts_clamped");
    v                    = default_view();
    v.grid_w             = 64;
    v.grid_h             = 24;
    v.u0                 = 40 * 256 + 77;
    v.du                 = 400;
    v.v0                 = 20 * 256 + 13;
    v.dv                 = 200;
    terrain_version_next = 1;
    run_frame("posts clamped", v, CTRL_LOAD_TERRAIN);
    case_end();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    view_t       v;
    view_t       w;
    Frame        a;
    Frame        b;
    int          reads;
    int          weights [0:4];

    // reset values, STATUS while the core is held in reset
    case_begin("reset_values");
    #3.7;
    assert_core_reset();
    repeat (4) @(posedge reg_clk);
    read_status(status);
    if (status !== 32'h10)
      fail($sformatf("STATUS 0x%02h while the core is in reset, expected 0x10", status));
    release_core_reset();
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status !== 32'h0 && reads < 6);
    if (status !== 32'h0)
      fail($sformatf("STATUS 0x%08h after reset, expected 0", status));
    for (int addr = 0; addr < 256; addr++)
      if (addr != ADDR_STATUS)
        reg_check(8'(addr), reg_expected_read(addr), "reset value");
    case_end();

    // every RW field, ID, the write-only and the unmapped addresses
    case_begin("register_map");
    for (int addr = 1; addr < 256; addr++) begin
      value = (addr % 3 == 0) ? 32'hFFFF_FFFF : $urandom;
      reg_wr(8'(addr), value);
      if (addr != ADDR_STATUS)
        reg_check(8'(addr), reg_expected_read(addr), "read after write");
    end
    for (int addr = 4; addr <= LAST_RW; addr++)
      reg_check(8'(addr), reg_expected_read(addr), "second read");
    reg_wr(ADDR_CTRL, 32'hFFFF_FFF8);
    reg_check(ADDR_CTRL, 32'h0, "CTRL read");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS 0x%08h after writes to STATUS and CTRL without START, expected 0", status));
    case_end();

    case_begin("arb_weight_limit");
    weights = '{0, 5, 16, 17, 31};
    foreach (weights[n]) begin
      reg_wr(ADDR_ARB_WEIGHT, weights[n]);
      reg_check(ADDR_ARB_WEIGHT, (weights[n] > 16) ? 32'd16 : 32'(weights[n]), "ARB_WEIGHT");
    end
    case_end();

    // R6: GRID_WIDTH keeps multiples of 4 only
    case_begin("r6_width_rule");
    v        = default_view();
    v.grid_w = 48;
    v.grid_h = 3;
    program_view(v);
    reg_wr(ADDR_GRID_SIZE, (32'd3 << 16) | 32'd50);
    reg_check(ADDR_GRID_SIZE, (32'd3 << 16) | 32'd48, "GRID_SIZE width rule");
    start_frame("width 50", CTRL_LOAD_TERRAIN, EXPECT_ACCEPT, a);
    wait_idle();
    case_end();

    case_begin("r6_minimum_grid");
    v        = default_view();
    v.grid_w = 4;
    v.grid_h = 1;
    run_frame("grid 4 x 1", v, 0);
    case_end();

    case_begin("zero_grid_refused");
    program_view(default_view());
    reg_wr(ADDR_GRID_SIZE, 32'd16 << 16);
    start_frame("width 0", 0, EXPECT_REFUSE, a);
    read_status(status);
    if (status[4:0] !== {1'b0, terrain_valid_model, 3'b100})
      fail($sformatf("STATUS 0x%02h after a start with width 0", status));
    reg_wr(ADDR_STATUS_CLEAR, 32'h4);
    reg_wr(ADDR_GRID_SIZE, 32'd16);
    start_frame("height 0", 0, EXPECT_REFUSE, a);
    repeat (300) @(posedge core_clk);
    wait_idle();
    reg_wr(ADDR_STATUS_CLEAR, 32'h4);
    case_end();

    // start while busy, start while pending, REFUSED and its clear
    case_begin("start_while_busy_and_pending");
    v        = default_view();
    v.grid_w = 64;
    v.grid_h = 64;
    w        = v;
    w.x0     = 90.4;
    start_view("busy A", v, 0, a);
    wait_pending_clear();
    start_view("busy B", w, CTRL_KEEP_TILES, b);
    read_status(status);
    if (!status[BUSY] || !status[PENDING] || status[REFUSED])
      fail($sformatf("STATUS 0x%02h with a frame running and one pending", status));
    w.x0      = 10.1;
    w.heading = 180.0;
    program_view(w);
    start_frame("refused C", CTRL_LOAD_TERRAIN, EXPECT_REFUSE, a);
    read_status(status);
    if (!status[REFUSED])
      fail($sformatf("STATUS 0x%02h after a start while pending, REFUSED not set", status));
    wait_idle();
    reg_wr(ADDR_STATUS_CLEAR, 32'hFFFF_FFFB);
    read_status(status);
    if (!status[REFUSED])
      fail("REFUSED cleared by a STATUS_CLEAR write without bit 2");
    reg_wr(ADDR_STATUS_CLEAR, 32'h4);
    read_status(status);
    if (status[REFUSED])
      fail("REFUSED not cleared by STATUS_CLEAR");
    case_end();

    // R4: start while the core is in reset, later writes do not reach it
    case_begin("r4_start_in_core_reset");
    v        = default_view();
    v.grid_w = 24;
    v.grid_h = 20;
    program_view(v);
    #3.1;
    assert_core_reset();
    repeat (10) @(posedge reg_clk);
    start_frame("in reset", 0, EXPECT_ACCEPT, a);
    read_status(status);
    if (status[4:0] !== 5'h13)
      fail($sformatf("STATUS 0x%02h after a start during the core reset, expected 0x13", status));
    w         = v;
    w.x0      = 7.7;
    w.heading = 45.0;
    w.image_w = 64;
    program_view(w);
    start_frame("in reset refused", 0, EXPECT_REFUSE, b);
    release_core_reset();
    wait_idle();
    reg_wr(ADDR_STATUS_CLEAR, 32'h4);
    case_end();

    // R4: writes right after a start and during its frame
    case_begin("r4_writes_during_frame");
    v        = default_view();
    v.grid_w = 48;
    v.grid_h = 32;
    start_view("writes during", v, 0, a);
    for (int addr = 4; addr <= LAST_RW; addr++)
      reg_wr(8'(addr), $urandom);
    for (int addr = 4; addr <= LAST_RW; addr++)
      reg_check(8'(addr), reg_expected_read(addr), "read during a frame");
    wait_idle();
    case_end();
  endtask

  // ==========================================================================
  // Test: design-review and directed cases
  // ==========================================================================

  task automatic test_review();
    view_t  v;
    view_t  w;
    Frame   a;
    Frame   b;
    Frame   c;
    int     weights [0:3];
    bit     found;
    view_t  descent [1:4];
    Frame   d [1:4];
    int     cells;
    longint cycles;
    real    rate;

    // R2: a lone requester is granted at either extreme weight
    case_begin("r2_lone_requester");
    weights          = '{0, 16, 1, 15};
    dma_gap_percent  = 30;
    ready_mode       = READY_AFTER_VALID;
    treq_ready_after = 1'b1;
    for (int n = 0; n < 4; n++) begin
      v               = default_view();
      v.grid_w        = 40;
      v.grid_h        = 24;
      v.scale         = 1.5;
      v.x0            = 20.3 + 7.0 * n;
      v.y0            = 30.9;
      v.arb           = weights[n];
      v.prefetch_auto = 1'b0;
      v.prefetch      = 32'hFF00_0000;
      run_frame($sformatf("weight %0d", weights[n]), v, (n == 0) ? CTRL_LOAD_TERRAIN : 0);
    end
    treq_ready_after = 1'b0;
    case_end();

    // R9: misses and lost grants while odd-x posts are in stage H
    case_begin("r9_terrain_under_stalls");
    terrain_version_next = 1;
    dma_gap_percent      = 20;
    dma_jitter           = 60;
    ready_mode           = READY_BURSTS;
    v                    = default_view();
    v.grid_w             = 48;
    v.grid_h             = 32;
    v.u0                 = 3 * 256 + 128;
    v.du                 = 256;
    v.v0                 = 192;
    v.dv                 = 128;
    v.tilt_x             = 10.0;
    v.tilt_y             = 7.0;
    v.relief             = 2.0;
    v.arb                = 8;
    run_frame("r9 rough", v, CTRL_LOAD_TERRAIN);
    v.u0  = 5 * 256 + 17;
    v.du  = 384;
    v.arb = 16;
    run_frame("r9 rough weight 16", v, 0);
    dma_jitter = 0;
    case_end();

    // R10: back-to-back frames, new image, nearly the same pose
    case_begin("r10_new_image_same_pose");
    terrain_version_next = 0;
    ready_mode           = READY_RANDOM;
    v                    = default_view();
    v.grid_w             = 48;
    v.grid_h             = 24;
    v.x0                 = 44.2;
    v.y0                 = 50.1;
    start_view("r10 A", v, CTRL_LOAD_TERRAIN, a);
    wait_pending_clear();
    v.x0 += 0.37;
    start_view("r10 B", v, 0, b);
    wait_idle();
    if (a.image_generation == b.image_generation)
      fail("frames with new images were served the same image");
    case_end();

    // three frames: frame 2 returns to the tiles of frame 0 with a new image
    case_begin("refetch_after_two_frames");
    v         = default_view();
    v.image_w = 512;
    v.image_h = 384;
    v.grid_w  = 32;
    v.grid_h  = 16;
    v.x0      = 40.3;
    v.y0      = 40.6;
    w         = v;
    w.x0      = 300.3;
    w.y0      = 200.6;
    start_view("three 0", v, 0, a);
    wait_pending_clear();
    start_view("three 1", w, 0, b);
    wait_pending_clear();
    start_view("three 2", v, 0, c);
    wait_idle();
    if (c.requests == 0)
      fail("frame 2 made no request although its image is new");
    if (c.image_generation == a.image_generation)
      fail("frame 2 was served the image of frame 0");
    case_end();

    // a pending start must not reach the last cells of the running frame
    case_begin("pending_start_on_last_miss");
    dma_latency     = 400;
    v               = default_view();
    v.grid_w        = 32;
    v.grid_h        = 40;
    v.x0            = 50.3;
    v.y0            = -8.5;
    v.prefetch_auto = 1'b0;
    v.prefetch      = 32'hFF00_0000;
    start_view("miss A", v, 0, a);
    wait_pending_clear();
    w         = default_view();
    w.image_w = 100;
    w.image_h = 90;
    w.heading = 45.0;
    w.x0      = 50.5;
    w.y0      = 10.5;
    w.grid_w  = 16;
    w.grid_h  = 8;
    w.scale   = 0.9;
    w.zmin    = 524000;
    w.arb     = 0;
    start_view("miss B", w, 0, b);
    wait_idle();
    dma_latency = 64;
    case_end();

    case_begin("heading_90");
    dma_gap_percent = 0;
    ready_mode      = READY_SPARSE;
    v               = default_view();
    v.heading       = 90.0;
    v.grid_w        = strip_width(1.0, 90.0);
    v.grid_h        = 48;
    v.x0            = 200.3;
    v.y0            = 40.6;
    run_frame("heading 90", v, 0);
    case_end();

    // R12: the footprint moves up the image, freeing must follow it
    case_begin("r12_heading_180");
    v         = default_view();
    v.heading = 180.0;
    v.grid_w  = strip_width(1.0, 180.0);
    v.grid_h  = 96;
    v.x0      = 200.3;
    v.y0      = 200.6;
    start_view("heading 180", v, 0, a, FLAG_REFETCH);
    wait_idle();
    case_end();

    case_begin("heading_270");
    v.heading = 270.0;
    v.x0      = 30.3;
    v.y0      = 160.6;
    v.grid_h  = 64;
    run_frame("heading 270", v, 0);
    case_end();

    // The correlator takes one grid row of beats at a time, so the walker
    // runs out of credits at the end of every row. Tiles must still go stale
    // by grid row, or each row that crosses into a new tile row evicts tiles
    // that the same row needs again.
    case_begin("stale_after_row_stalls");
    v               = default_view();
    v.scale         = 2.9;
    v.grid_w        = 32;
    v.grid_h        = 48;
    v.relief        = 0.0;
    v.prefetch_auto = 1'b0;
    v.prefetch      = 32'hFF00_0000;
    ready_mode      = READY_COUNTED;
    ready_until     = 0;
    start_view("row stalls", v, 0, a, FLAG_REFETCH);
    for (int row = 0; row < v.grid_h; row++) begin
      wait_fills_quiet(100);
      ready_until += v.grid_w / 4;
    end
    wait_idle();
    ready_mode = READY_ALWAYS;
    case_end();

    // The prefetch point lies 160 pixels right of every window, in tile
    // columns 6 and 7 of tile row 1, which no window reaches.
    case_begin("prefetch_beside_windows");
    ready_mode      = READY_ALWAYS;
    dma_gap_percent = 0;
    v               = default_view();
    v.prefetch_auto = 1'b0;
    v.prefetch      = {8'd1, 12'd0, 12'd160};
    start_view("prefetch beside", v, 0, a);
    wait_idle();
    for (int column = 6; column <= 7; column++) begin
      found = 1'b0;
      foreach (a.request_words[n])
        if (!a.request_words[n][31] && a.request_words[n][11:0] == {6'd1, 6'(column)})
          found = 1'b1;
      if (!found)
        fail($sformatf("prefetch never requested tile column %0d row 1", column));
    end
    case_end();

    // The descent sequence with the strips moved against the tile grid, so
    // that the first grid row of starts 1 and 2 lies across tile rows 1 and
    // 2 and starts 3 and 4 also begin across tile edges. A descent does not
    // choose where its strips fall, so the rate must hold here too.
    case_begin("descent_tile_boundaries");
    dma_latency          = 64;
    dma_jitter           = 0;
    dma_gap_percent      = 0;
    treq_ready_percent   = 100;
    ready_mode           = READY_SPARSE;
    terrain_version_next = 0;
    first_request_cycle  = -1;
    arm_first_request    = 1'b1;
    for (int n = 1; n <= 4; n++)
      descent[n] = descent_view(n);
    descent[1].y0 += 24.0;
    descent[2].y0 += 24.0;
    descent[3].x0 -= 4.0;
    descent[4].x0 += 8.0;
    descent[4].y0 -= 4.0;
    start_view("across 1", descent[1], CTRL_LOAD_TERRAIN, d[1]);
    wait_pending_clear();
    start_view("across 2", descent[2], CTRL_KEEP_TILES, d[2]);
    wait_pending_clear();
    start_view("across 3", descent[3], 0, d[3]);
    wait_pending_clear();
    start_view("across 4", descent[4], 0, d[4]);
    wait_idle(1000000);
    cells = 0;
    for (int n = 1; n <= 4; n++)
      cells += d[n].grid_w * d[n].grid_h;
    cycles = d[4].last_beat_cycle - first_request_cycle;
    rate   = (d[4].last_beat_cycle > 0 && cycles > 0) ? real'(cells) / real'(cycles) : 0.0;
    note($sformatf("descent across tile edges: %0d cells in %0d cycles, %0.4f cells a cycle",
                   cells, cycles, rate));
    if (rate < 0.8)
      fail($sformatf("descent across tile edges: sustained rate %0.4f is below 0.8", rate));
    arm_first_request = 1'b0;
    ready_mode        = READY_ALWAYS;
    case_end();
  endtask

  // ==========================================================================
  // Test: random frames
  // ==========================================================================

  task automatic test_random();
    view_t v;
    Frame  f;
    int    ctrl;

    case_begin("random_frames");
    for (int n = 0; n < 24; n++) begin
      v         = default_view();
      v.scale   = real'(random_range(50, 130)) / 100.0;
      v.heading = real'(random_range(0, 3599)) / 10.0;
      v.grid_w  = 4 * random_range(1, strip_width(v.scale, v.heading) / 4);
      v.grid_h  = random_range(1, 24);
      v.image_w = random_range(4, 400);
      v.image_h = random_range(4, 300);
      v.cx      = real'(v.image_w) / 2.0;
      v.cy      = real'(v.image_h) / 2.0;
      v.x0      = real'(random_range(-20, v.image_w + 10)) + real'(random_range(0, 99)) / 100.0;
      v.y0      = real'(random_range(-20, v.image_h + 10)) + real'(random_range(0, 99)) / 100.0;
      v.depth   = real'(random_range(20000, 1500000));
      v.focal   = real'(random_range(100, 900));
      v.relief  = real'(random_range(0, 40)) / 4.0;
      v.tilt_x  = real'(random_range(-40, 40)) / 4.0;
      v.tilt_y  = real'(random_range(-40, 40)) / 4.0;
      v.arb     = random_range(0, 16);
      v.u0      = random_range(0, 20 * 256);
      v.v0      = random_range(0, 10 * 256);
      if (random_range(0, 3) == 0) begin
        v.prefetch_auto = 1'b0;
        v.prefetch      = $urandom;
      end
      ready_mode         = random_range(READY_ALWAYS, READY_BURSTS + 1);
      if (ready_mode > READY_BURSTS)
        ready_mode = READY_AFTER_VALID;
      dma_latency        = random_range(1, 120);
      dma_jitter         = random_range(0, 50);
      dma_gap_percent    = random_range(0, 40);
      treq_ready_percent = random_range(30, 100);
      ctrl = 0;
      if (random_range(0, 4) == 0) begin
        terrain_version_next = random_range(0, 20);
        ctrl |= CTRL_LOAD_TERRAIN;
      end
      if (random_range(0, 2) == 0)
        ctrl |= CTRL_KEEP_TILES;
      start_view($sformatf("random %0d", n), v, ctrl, f);
      if (random_range(0, 1) == 0)
        wait_idle();
      else
        wait_pending_clear();
    end
    wait_idle();
    case_end();
  endtask

  // ==========================================================================
  // Test: pixel range
  // ==========================================================================

  task automatic test_pixel_range();
    view_t v;
    Frame  f;
    string names [0:CLASSES-1];

    names = '{"behind", "below_zmin", "outside", "negative", "zero", "one", "in_range", "above_255"};

    case_begin("id_value");
    reg_check(ADDR_ID, ID_VALUE, "block identifier");
    case_end();

    ready_mode      = READY_BURSTS;
    dma_gap_percent = 10;
    dma_jitter      = 20;

    // With a whole-pixel pose at exactly one pixel a cell, every sample lies
    // on or next to a whole pixel, where the filter passes the image through.
    // The noise values 0, 1 and 255 then reach the output.
    case_begin("range_phase_zero");
    v        = default_view();
    v.grid_w = 64;
    v.grid_h = 64;
    v.focal  = 512.0;
    v.x0     = 40.0;
    v.y0     = 36.0;
    v.relief = 0.0;
    v.tilt_x = 0.0;
    v.tilt_y = 0.0;
    start_view("phase zero", v, CTRL_LOAD_TERRAIN, f);
    wait_beats(f, f.beats / 2);
    reg_check(ADDR_ID, ID_VALUE, "block identifier during a frame");
    wait_idle();
    case_end();

    // fractional phases, left columns and top rows outside the image
    case_begin("range_overshoot_edges");
    v        = default_view();
    v.grid_w = 64;
    v.grid_h = 48;
    v.x0     = -12.3;
    v.y0     = -9.6;
    run_frame("overshoot edges", v, 0);
    case_end();

    // depth below ZMIN from row 14, at or below 0 from row 32
    case_begin("range_depth");
    ready_mode     = READY_RANDOM;
    v              = default_view();
    v.grid_w       = 32;
    v.grid_h       = 40;
    v.depth_step_v = -16384.0;
    v.zmin         = 300000;
    v.relief       = 0.0;
    v.x0           = 100.2;
    v.y0           = 100.7;
    run_frame("range depth", v, 0);
    case_end();

    case_begin("range_classes_reached");
    for (int n = 0; n < CLASSES; n++) begin
      note($sformatf("pixel class %s: %0d cells checked", names[n], class_count[n]));
      if (class_count[n] == 0)
        fail($sformatf("no checked cell of pixel class %s", names[n]));
    end
    case_end();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  longint watchdog_cycles = 3000000;

  always @(posedge core_clk)
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end

  // Each run has a process of its own, which keeps the code that the
  // simulator builds for each process small enough to compile quickly.
  string test_name = "";
  int    test_seed = 1;
  bit    test_go   = 1'b0;
  bit    test_done = 1'b0;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      void'($urandom(test_seed));
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_resident
    wait (test_go);
    if (test_name == "resident") begin
      void'($urandom(test_seed));
      test_resident();
      test_done = 1'b1;
    end
  end

  initial begin : run_passthrough
    wait (test_go);
    if (test_name == "passthrough") begin
      void'($urandom(test_seed));
      test_passthrough();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets_core
    wait (test_go);
    if (test_name == "resets_core") begin
      void'($urandom(test_seed));
      test_resets_core();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets_reg
    wait (test_go);
    if (test_name == "resets_reg") begin
      void'($urandom(test_seed));
      test_resets_reg();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets_both
    wait (test_go);
    if (test_name == "resets_both") begin
      void'($urandom(test_seed));
      test_resets_both();
      test_done = 1'b1;
    end
  end

  initial begin : run_borders
    wait (test_go);
    if (test_name == "borders") begin
      void'($urandom(test_seed));
      test_borders();
      test_done = 1'b1;
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      void'($urandom(test_seed));
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin : run_review
    wait (test_go);
    if (test_name == "review") begin
      void'($urandom(test_seed));
      test_review();
      test_done = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_go);
    if (test_name == "random") begin
      void'($urandom(test_seed));
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin : run_pixel_range
    wait (test_go);
    if (test_name == "pixel_range") begin
      void'($urandom(test_seed));
      test_pixel_range();
      test_done = 1'b1;
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", test_seed))
      test_seed = 1;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    for (int d = 0; d < TRK_DEPTH; d++) begin
      trk_hist_valid[d] = 1'b0;
      trk_hist_data[d]  = '0;
    end

    power_up();

    test_go = 1'b1;
    case (test_name)
      "workload", "resident", "passthrough", "resets_core", "resets_reg", "resets_both",
      "borders", "registers", "review", "random", "pixel_range":
        wait (test_done);
      default:
        fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge core_clk);
    if (frames.size() != 0)
      fail("frames still expected at the end of the run");
    note($sformatf("%0d frames, %0d beats, %0d requests, %0d pass-through beats checked",
                   frames_done, beats_received, requests_total, trk_beats_checked));
    finish_run();
  end

endmodule
