// ==============================================================================
// orw_height_interp.sv : terrain memories and bilinear height
// ==============================================================================

module orw_height_interp (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_mode,
  input  logic               advance,

  // Stage W
  input  logic               w_cell,
  input  logic               w_last,
  input  logic [9:0]         w_row,
  input  logic [15:0]        w_u,
  input  logic [15:0]        w_v,
  input  logic [95:0]        w_e,

  // Terrain load
  input  logic               terrain_write,
  input  logic [8:0]         terrain_address,
  input  logic [63:0]        terrain_data,

  // Stage H3
  output logic               h_cell,
  output logic               h_last,
  output logic [9:0]         h_row,
  output logic [95:0]        h_e,
  output logic signed [15:0] h_height
);

  // ----------------------------------------------------------------------------
  // Post neighbourhood
  // ----------------------------------------------------------------------------

  logic       u_over;
  logic       v_over;
  logic [5:0] ui;
  logic [5:0] ui1;
  logic [4:0] vi;
  logic [4:0] vi1;
  logic [7:0] fu;
  logic [7:0] fv;

  assign u_over = |w_u[15:14];
  assign v_over = |w_v[15:13];
  assign ui     = u_over ? 6'd63 : w_u[13:8];
  assign vi     = v_over ? 5'd31 : w_v[12:8];
  assign fu     = u_over ? 8'd0  : w_u[7:0];
  assign fv     = v_over ? 8'd0  : w_v[7:0];
  assign ui1    = (ui == 6'd63) ? ui : ui + 6'd1;
  assign vi1    = (vi == 5'd31) ? vi : vi + 5'd1;

  // ----------------------------------------------------------------------------
  // Terrain memories
  // ----------------------------------------------------------------------------

  // H0 holds even post rows and H1 odd ones. Port 1 reads the word of column
  // ui and port 0 the word of column ui1.
  logic        read;
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic [31:0] even_left;
  logic [31:0] even_right;
  logic [31:0] odd_left;
  logic [31:0] odd_right;

  // A read is issued only when stage W advances, because its data is valid
  // for one cycle and a stalled stage would miss it.
  assign read     = w_cell & advance;
  assign even_row = vi[0] ? vi1[4:1] : vi[4:1];
  assign odd_row  = vi[0] ? vi[4:1]  : vi1[4:1];

  // Repeated posts
  // A read at the post position of the read that returns in this cycle, or
  // of the posts in the capture register, leaves the memory clocks stopped
  // and takes its posts from that register in the next cycle. The macros'
  // read data is valid for one cycle only, so nothing is read from a stopped
  // port. The clocks follow w_cell rather than read, to keep advance off the
  // gate enables.
  logic       posts_same;
  logic       memory_clock_enable;
  logic       clocked;
  logic       returned;
  logic       arrived;
  logic       posts_held;
  logic [5:0] pending_ui;
  logic [4:0] pending_vi;
  logic [5:0] held_ui;
  logic [4:0] held_vi;

  assign arrived             = returned & clocked;
  assign posts_same          = arrived ? (ui == pending_ui) & (vi == pending_vi)
                                       : posts_held & (ui == held_ui) & (vi == held_vi);
  assign memory_clock_enable = w_cell & ~posts_same;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      returned   <= 1'b0;
      clocked    <= 1'b0;
      posts_held <= 1'b0;
    end else begin
      returned   <= read;
      clocked    <= memory_clock_enable;
      posts_held <= ~(terrain_write | test_mode) & (posts_held | arrived);
    end
  end

  always_ff @(posedge core_clk) begin
    pending_ui <= ui;
    pending_vi <= vi;
    if (arrived) begin
      held_ui <= pending_ui;
      held_vi <= pending_vi;
    end
  end

  orw_sram_512x32 u_h0 (
    .clk                (core_clk),
    .test_mode          (test_mode),
    .port0_clock_enable (memory_clock_enable | terrain_write),
    .port0_enable       (read | terrain_write),
    .port0_write        (terrain_write),
    .port0_addr         (terrain_write ? terrain_address : {even_row, ui1[5:1]}),
    .port0_wdata        (terrain_data[31:0]),
    .port0_rdata        (even_right),
    .port1_clock_enable (memory_clock_enable),
    .port1_enable       (read),
    .port1_addr         ({even_row, ui[5:1]}),
    .port1_rdata        (even_left)
  );

  orw_sram_512x32 u_h1 (
    .clk                (core_clk),
    .test_mode          (test_mode),
    .port0_clock_enable (memory_clock_enable | terrain_write),
    .port0_enable       (read | terrain_write),
    .port0_write        (terrain_write),
    .port0_addr         (terrain_write ? terrain_address : {odd_row, ui1[5:1]}),
    .port0_wdata        (terrain_data[63:32]),
    .port0_rdata        (odd_right),
    .port1_clock_enable (memory_clock_enable),
    .port1_enable       (read),
    .port1_addr         ({odd_row, ui[5:1]}),
    .port1_rdata        (odd_left)
  );

  // ----------------------------------------------------------------------------
  // Stage H1
  // ----------------------------------------------------------------------------

  logic        h1_enable;
  logic        h1_clk;
  logic        h1_cell;
  logic        h1_last;
  logic [9:0]  h1_row;
  logic [95:0] h1_e;
  logic [7:0]  h1_fu;
  logic [7:0]  h1_fv;
  logic        h1_ui_odd;
  logic        h1_ui1_odd;
  logic        h1_vi_odd;
  logic        h1_vi1_odd;

  assign h1_enable = advance & (w_cell | h1_cell);

  orw_clock_gate u_h1_gate (
    .clk         (core_clk),
    .enable      (h1_enable),
    .test_enable (test_mode),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      h1_cell <= 1'b0;
    else
      h1_cell <= w_cell;
  end

  always_ff @(posedge h1_clk) begin
    h1_last    <= w_last;
    h1_row     <= w_row;
    h1_e       <= w_e;
    h1_fu      <= fu;
    h1_fv      <= fv;
    h1_ui_odd  <= ui[0];
    h1_ui1_odd <= ui1[0];
    h1_vi_odd  <= vi[0];
    h1_vi1_odd <= vi1[0];
  end

  // Post selection
  logic [31:0] left_top;
  logic [31:0] right_top;
  logic [31:0] left_bottom;
  logic [31:0] right_bottom;
  logic [63:0] read_posts;
  logic [63:0] captured_posts;
  logic [63:0] posts;

  assign left_top     = h1_vi_odd  ? odd_left  : even_left;
  assign right_top    = h1_vi_odd  ? odd_right : even_right;
  assign left_bottom  = h1_vi1_odd ? odd_left  : even_left;
  assign right_bottom = h1_vi1_odd ? odd_right : even_right;

  assign read_posts[15:0]  = h1_ui_odd  ? left_top[31:16]     : left_top[15:0];
  assign read_posts[31:16] = h1_ui1_odd ? right_top[31:16]    : right_top[15:0];
  assign read_posts[47:32] = h1_ui_odd  ? left_bottom[31:16]  : left_bottom[15:0];
  assign read_posts[63:48] = h1_ui1_odd ? right_bottom[31:16] : right_bottom[15:0];

  // The capture register runs on the ungated clock and takes the posts in the
  // cycle they return. A stage H1 held by a stall, and a read at repeated
  // posts, take them from here.
  always_ff @(posedge core_clk) begin
    if (arrived)
      captured_posts <= read_posts;
  end

  assign posts = arrived ? read_posts : captured_posts;

  // ----------------------------------------------------------------------------
  // Stage H2
  // ----------------------------------------------------------------------------

  logic               h2_enable;
  logic               h2_clk;
  logic               h2_cell;
  logic               h2_last;
  logic [9:0]         h2_row;
  logic [95:0]        h2_e;
  logic [7:0]         h2_fu;
  logic [7:0]         h2_fv;
  logic signed [15:0] h2_post00;
  logic signed [15:0] h2_post10;
  logic signed [15:0] h2_post01;
  logic signed [15:0] h2_post11;

  assign h2_enable = advance & (h1_cell | h2_cell);

  orw_clock_gate u_h2_gate (
    .clk         (core_clk),
    .enable      (h2_enable),
    .test_enable (test_mode),
    .gated_clk   (h2_clk)
  );

  always_ff @(posedge h2_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      h2_cell <= 1'b0;
    else
      h2_cell <= h1_cell;
  end

  always_ff @(posedge h2_clk) begin
    h2_last   <= h1_last;
    h2_row    <= h1_row;
    h2_e      <= h1_e;
    h2_fu     <= h1_fu;
    h2_fv     <= h1_fv;
    h2_post00 <= posts[15:0];
    h2_post10 <= posts[31:16];
    h2_post01 <= posts[47:32];
    h2_post11 <= posts[63:48];
  end

  // Each horizontal lerp takes one product, as 256 p0 + (p1 - p0) fu
  logic signed [16:0] top_step;
  logic signed [16:0] bottom_step;
  logic signed [24:0] top_product;
  logic signed [24:0] bottom_product;
  logic signed [24:0] top_sum;
  logic signed [24:0] bottom_sum;

  assign top_step       = 17'(h2_post10) - 17'(h2_post00);
  assign bottom_step    = 17'(h2_post11) - 17'(h2_post01);
  assign top_product    = top_step * $signed({1'b0, h2_fu});
  assign bottom_product = bottom_step * $signed({1'b0, h2_fu});
  assign top_sum        = 25'($signed({h2_post00, 8'd0})) + top_product;
  assign bottom_sum     = 25'($signed({h2_post01, 8'd0})) + bottom_product;

  // ----------------------------------------------------------------------------
  // Stage H3
  // ----------------------------------------------------------------------------

  logic               h3_enable;
  logic               h3_clk;
  logic               h3_cell;
  logic               h3_last;
  logic [9:0]         h3_row;
  logic [95:0]        h3_e;
  logic [7:0]         h3_fv;
  logic signed [24:0] h3_top;
  logic signed [24:0] h3_bottom;

  assign h3_enable = advance & (h2_cell | h3_cell);

  orw_clock_gate u_h3_gate (
    .clk         (core_clk),
    .enable      (h3_enable),
    .test_enable (test_mode),
    .gated_clk   (h3_clk)
  );

  always_ff @(posedge h3_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      h3_cell <= 1'b0;
    else
      h3_cell <= h2_cell;
  end

  always_ff @(posedge h3_clk) begin
    h3_last   <= h2_last;
    h3_row    <= h2_row;
    h3_e      <= h2_e;
    h3_fv     <= h2_fv;
    h3_top    <= top_sum;
    h3_bottom <= bottom_sum;
  end

  // Vertical lerp and rounding. The product can wrap at 32 bits, which is
  // harmless because the final sum is a weighted mean of the posts times 65536.
  logic signed [25:0] mix_step;
  logic signed [31:0] mix_product;
  logic signed [31:0] mix_sum;

  assign mix_step    = 26'(h3_bottom) - 26'(h3_top);
  assign mix_product = mix_step * $signed({1'b0, h3_fv});
  assign mix_sum     = 32'($signed({h3_top, 8'd0})) + mix_product + 32'sd32768;

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  logic out_enable;
  logic out_clk;

  assign out_enable = advance & (h3_cell | h_cell);

  orw_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      h_cell <= 1'b0;
    else
      h_cell <= h3_cell;
  end

  always_ff @(posedge out_clk) begin
    h_last   <= h3_last;
    h_row    <= h3_row;
    h_e      <= h3_e;
    h_height <= 16'(mix_sum >>> 16);
  end

endmodule
