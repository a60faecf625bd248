// ==============================================================================
// orw_regs.sv : register file, start handshake and shadow set
// ==============================================================================

module orw_regs (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          test_mode,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          start_take,
  input  logic          core_busy,
  input  logic          core_terrain_valid,
  output logic          start_avail,

  output logic          cfg_load_terrain,
  output logic          cfg_keep_tiles,
  output logic [7:0]    cfg_grid_width4,
  output logic [9:0]    cfg_grid_height,
  output logic [11:0]   cfg_image_width,
  output logic [11:0]   cfg_image_height,
  output logic [13:0]   cfg_u0,
  output logic [9:0]    cfg_du,
  output logic [13:0]   cfg_v0,
  output logic [9:0]    cfg_dv,
  output logic [287:0]  cfg_pose,
  output logic [15:0]   cfg_fx,
  output logic [15:0]   cfg_fy,
  output logic [15:0]   cfg_cx,
  output logic [15:0]   cfg_cy,
  output logic [30:0]   cfg_zmin,
  output logic [4:0]    cfg_arb_weight,
  output logic [11:0]   cfg_pf_dx,
  output logic [11:0]   cfg_pf_dy,
  output logic [7:0]    cfg_pf_rows
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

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

  localparam logic [31:0] BLOCK_ID          = 32'h4F52_5702;
  localparam int          POSE_TERMS        = 12;

  typedef struct packed {
    logic [7:0]                   grid_width4;
    logic [9:0]                   grid_height;
    logic [11:0]                  image_width;
    logic [11:0]                  image_height;
    logic [13:0]                  u0;
    logic [9:0]                   du;
    logic [13:0]                  v0;
    logic [9:0]                   dv;
    logic [POSE_TERMS-1:0][23:0]  pose;
    logic [15:0]                  fx;
    logic [15:0]                  fy;
    logic [15:0]                  cx;
    logic [15:0]                  cy;
    logic [30:0]                  zmin;
    logic [4:0]                   arb_weight;
    logic [11:0]                  pf_dx;
    logic [11:0]                  pf_dy;
    logic [7:0]                   pf_rows;
  } registers_t;

  typedef struct packed {
    logic                         load_terrain;
    logic                         keep_tiles;
    registers_t                   registers;
  } settings_t;

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;
  logic        write_access;

  assign access       = reg_req & ~ack_q;
  assign write_access = access & reg_write;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= reg_req;
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  registers_t  current;
  logic [4:0]  arb_weight_write;

  assign arb_weight_write = (reg_wdata[4:0] > 5'd16) ? 5'd16 : reg_wdata[4:0];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      current            <= '0;
      current.zmin       <= 31'd1;
      current.arb_weight <= 5'd4;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_GRID_SIZE: begin
          current.grid_width4  <= reg_wdata[9:2];
          current.grid_height  <= reg_wdata[25:16];
        end
        ADDR_IMAGE_SIZE: begin
          current.image_width  <= reg_wdata[11:0];
          current.image_height <= reg_wdata[27:16];
        end
        ADDR_MAP_U: begin
          current.u0           <= reg_wdata[13:0];
          current.du           <= reg_wdata[25:16];
        end
        ADDR_MAP_V: begin
          current.v0           <= reg_wdata[13:0];
          current.dv           <= reg_wdata[25:16];
        end
        ADDR_FOCAL: begin
          current.fx           <= reg_wdata[15:0];
          current.fy           <= reg_wdata[31:16];
        end
        ADDR_CENTRE: begin
          current.cx           <= reg_wdata[15:0];
          current.cy           <= reg_wdata[31:16];
        end
        ADDR_ZMIN:       current.zmin       <= reg_wdata[30:0];
        ADDR_ARB_WEIGHT: current.arb_weight <= arb_weight_write;
        ADDR_PREFETCH: begin
          current.pf_dx        <= reg_wdata[11:0];
          current.pf_dy        <= reg_wdata[23:12];
          current.pf_rows      <= reg_wdata[31:24];
        end
        default: begin
          for (int term = 0; term < POSE_TERMS; term++) begin
            if (reg_addr == ADDR_POSE + 8'(term))
              current.pose[term] <= reg_wdata[23:0];
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Start command
  // ---------------------------------------------------------------------------

  logic pending_q;
  logic refused_q;
  logic request_q;
  logic orphan_q;
  logic acknowledge_sync;
  logic waiting_sync;
  logic start_command;
  logic grid_nonzero;
  logic start_accept;
  logic status_clear;

  assign start_command = write_access & (reg_addr == ADDR_CTRL) & reg_wdata[0];
  assign grid_nonzero  = (current.grid_width4 != '0) & (current.grid_height != '0);
  assign start_accept  = start_command & ~pending_q & ~(orphan_q & waiting_sync) & grid_nonzero;
  assign status_clear  = write_access & (reg_addr == ADDR_STATUS_CLEAR) & reg_wdata[2];

  // A register-port reset can leave a start that the core has latched but
  // not yet loaded. Starts are refused until the core has taken it, because
  // a new one would overwrite its holding set.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      orphan_q <= 1'b1;
    else if (!waiting_sync)
      orphan_q <= 1'b0;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      refused_q <= 1'b0;
    else if (start_command & ~start_accept)
      refused_q <= 1'b1;
    else if (status_clear)
      refused_q <= 1'b0;
  end

  // The request rises only once the acknowledge of the previous transfer has
  // fallen, so a start accepted during the return phase waits for it.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (request_q) begin
      if (acknowledge_sync) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
      end
    end else begin
      if (start_accept)
        pending_q <= 1'b1;
      if (pending_q & ~acknowledge_sync)
        request_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding set
  // ---------------------------------------------------------------------------

  // No reset, because a register-port reset must not reach a start that the
  // core has yet to load. The set changes only at an accepted start.
  logic      holding_clk;
  settings_t holding_q;

  orw_clock_gate u_holding_gate (
    .clk         (reg_clk),
    .enable      (start_accept),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk)
    holding_q <= '{load_terrain: reg_wdata[1], keep_tiles: reg_wdata[2], registers: current};

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic waiting_q;
  logic taken_q;
  logic acknowledge_q;
  logic take;

  orw_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign start_avail = waiting_q;
  assign take        = start_take & waiting_q;

  // The core latches a request once it arrives, so the start still runs if a
  // register-port reset drops the request before the walker is free. The
  // acknowledge leaves one cycle after the take, behind the walker's busy
  // flag, so BUSY cannot drop for a cycle while PENDING falls.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting_q     <= 1'b0;
      taken_q       <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      taken_q <= take;

      if (take)
        waiting_q <= 1'b0;
      else if (request_sync & ~taken_q & ~acknowledge_q)
        waiting_q <= 1'b1;

      if (taken_q)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  orw_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Shadow set
  // ---------------------------------------------------------------------------

  logic      shadow_clk;
  settings_t shadow_q;

  orw_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      shadow_q <= '0;
    else
      shadow_q <= holding_q;
  end

  assign cfg_load_terrain = shadow_q.load_terrain;
  assign cfg_keep_tiles   = shadow_q.keep_tiles;
  assign cfg_grid_width4  = shadow_q.registers.grid_width4;
  assign cfg_grid_height  = shadow_q.registers.grid_height;
  assign cfg_image_width  = shadow_q.registers.image_width;
  assign cfg_image_height = shadow_q.registers.image_height;
  assign cfg_u0           = shadow_q.registers.u0;
  assign cfg_du           = shadow_q.registers.du;
  assign cfg_v0           = shadow_q.registers.v0;
  assign cfg_dv           = shadow_q.registers.dv;
  assign cfg_pose         = shadow_q.registers.pose;
  assign cfg_fx           = shadow_q.registers.fx;
  assign cfg_fy           = shadow_q.registers.fy;
  assign cfg_cx           = shadow_q.registers.cx;
  assign cfg_cy           = shadow_q.registers.cy;
  assign cfg_zmin         = shadow_q.registers.zmin;
  assign cfg_arb_weight   = shadow_q.registers.arb_weight;
  assign cfg_pf_dx        = shadow_q.registers.pf_dx;
  assign cfg_pf_dy        = shadow_q.registers.pf_dy;
  assign cfg_pf_rows      = shadow_q.registers.pf_rows;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Each status bit is a register of the core domain: the latched start, the
  // walker's busy and terrain flags and the synchronized core reset. The
  // synchronizers have no reset, so that STATUS follows the core through a
  // register-port reset.
  logic busy_sync;
  logic terrain_valid_sync;
  logic core_out_of_reset_sync;

  orw_sync u_waiting_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (waiting_q),
    .q     (waiting_sync)
  );

  orw_sync u_busy_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  orw_sync u_terrain_valid_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_terrain_valid),
    .q     (terrain_valid_sync)
  );

  orw_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_out_of_reset_sync)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {27'd0, ~core_out_of_reset_sync, terrain_valid_sync, refused_q,
                        pending_q, pending_q | waiting_sync | busy_sync};

  always_comb begin
    read_word = '0;
    case (reg_addr)
      ADDR_STATUS:      read_word = status_word;
      ADDR_ID:          read_word = BLOCK_ID;
      ADDR_GRID_SIZE:   read_word = {6'd0, current.grid_height, 6'd0, current.grid_width4, 2'd0};
      ADDR_IMAGE_SIZE:  read_word = {4'd0, current.image_height, 4'd0, current.image_width};
      ADDR_MAP_U:       read_word = {6'd0, current.du, 2'd0, current.u0};
      ADDR_MAP_V:       read_word = {6'd0, current.dv, 2'd0, current.v0};
      ADDR_FOCAL:       read_word = {current.fy, current.fx};
      ADDR_CENTRE:      read_word = {current.cy, current.cx};
      ADDR_ZMIN:        read_word = {1'b0, current.zmin};
      ADDR_ARB_WEIGHT:  read_word = {27'd0, current.arb_weight};
      ADDR_PREFETCH:    read_word = {current.pf_rows, current.pf_dy, current.pf_dx};
      default: begin
        for (int term = 0; term < POSE_TERMS; term++) begin
          if (reg_addr == ADDR_POSE + 8'(term))
            read_word = {8'd0, current.pose[term]};
        end
      end
    endcase
  end

  // Read data is held for the whole acknowledge and is 0 otherwise.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      rdata_q <= '0;
    else if (access)
      rdata_q <= reg_write ? 32'd0 : read_word;
    else if (!reg_req)
      rdata_q <= '0;
  end

endmodule
