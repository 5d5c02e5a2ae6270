// Register port: settings, status and result reads, with the crossings between the two clock domains.
module alf_regs (
  // Configuration domain
  input  logic        cfg_clk,
  input  logic        cfg_rst_port,    // drops reg_ack
  input  logic        cfg_rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_port,   // earliest sign of a core reset
  input  logic        cfg_pin_reset,   // configuration reset pin, synchronized to this domain
  input  logic        snap_req,
  output logic        snap_valid,
  output logic [1:0]  snap_ctrl,
  output logic [31:0] snap_lambda,
  output logic [23:0] snap_clip,
  output logic        release_pulse,
  output logic        cfg_in_reset,
  input  logic        frame_error,
  input  logic        wait_release,
  output logic        res_req,
  output logic [8:0]  res_addr,
  input  logic        res_valid,
  input  logic [31:0] res_data         // held until the next result read
);

  localparam logic [31:0] ID_VALUE = 32'h0A1F_0001;
  localparam logic [1:0]  CTRL_DEFAULT = 2'b11;
  localparam logic [31:0] LAMBDA_DEFAULT = 32'h0000_1000;
  localparam logic [23:0] CLIP_DEFAULT = 24'h00_0000;

  // ==========================================================================
  // CONFIGURATION DOMAIN
  // ==========================================================================

  // PORT REGISTERS
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    req_q <= reg_req;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // CROSSINGS INTO THIS DOMAIN
  logic core_reset_seen;     // core reset, synchronized
  logic core_fresh_cfg;
  logic snap_req_cfg;
  logic read_ack_cfg;
  logic read_busy_cfg;
  logic frame_req_cfg;
  logic wait_release_cfg;

  logic core_fresh;
  logic core_reset_held;     // registered, so the synchronizer sees one flop
  logic snap_level;
  logic read_ack;
  logic read_busy;
  logic frame_req;

  sync_2ff #(.WIDTH(7)) u_sync_cfg (
    .clk (cfg_clk),
    .d   ({core_reset_held, core_fresh, snap_level, read_ack, read_busy, frame_req, wait_release}),
    .q   ({core_reset_seen, core_fresh_cfg, snap_req_cfg, read_ack_cfg, read_busy_cfg, frame_req_cfg, wait_release_cfg})
  );

  // SETTINGS
  logic [1:0]  ctrl;
  logic [31:0] lambda;
  logic [23:0] clip;
  logic        access;
  logic        config_write;
  logic        gclk_lambda;
  logic        gclk_clip;

  assign config_write = access && write_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl <= CTRL_DEFAULT;
    end else if (config_write && addr_q == 16'h0001) begin
      ctrl <= wdata_q[1:0];
    end
  end

  clock_gate u_gate_lambda (
    .clk         (cfg_clk),
    .enable      (cfg_rst || (config_write && addr_q == 16'h0002)),
    .test_enable (scan_en),
    .gclk        (gclk_lambda)
  );

  always_ff @(posedge gclk_lambda) begin
    lambda <= cfg_rst ? LAMBDA_DEFAULT : wdata_q;
  end

  clock_gate u_gate_clip (
    .clk         (cfg_clk),
    .enable      (cfg_rst || (config_write && addr_q == 16'h0003)),
    .test_enable (scan_en),
    .gclk        (gclk_clip)
  );

  always_ff @(posedge gclk_clip) begin
    clip <= cfg_rst ? CLIP_DEFAULT : wdata_q[23:0];
  end

  // STATUS
  // Framing errors arrive as a four-phase request, and only its rising edge
  // sets the flag. The acknowledge follows the request during a reset of
  // this domain, so a request left over from before the reset completes
  // without setting the flag. A core reset stays pending in the core until
  // this domain has recorded it, since both domains leave reset together at
  // power-up. The flag follows a pending core reset during a reset of this
  // domain too, so an access served at the first edge after it reads 1.
  logic core_fresh_ack;
  logic core_reset_flag;
  logic frame_error_flag;
  logic frame_ack;
  logic status_write;
  logic release_toggle;

  assign status_write = config_write && addr_q == 16'h0004;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      core_reset_flag <= core_reset_seen || core_fresh_cfg;
      core_fresh_ack <= 1'b0;
      frame_error_flag <= 1'b0;
      frame_ack <= frame_req_cfg;
      release_toggle <= 1'b0;
    end else begin
      frame_ack <= frame_req_cfg;
      core_fresh_ack <= core_fresh_cfg;
      if (core_reset_seen || core_fresh_cfg) begin
        core_reset_flag <= 1'b1;
      end else if (status_write && wdata_q[0]) begin
        core_reset_flag <= 1'b0;
      end
      if (frame_req_cfg && !frame_ack) begin
        frame_error_flag <= 1'b1;
      end else if (status_write && wdata_q[1]) begin
        frame_error_flag <= 1'b0;
      end
      if (config_write && addr_q == 16'h0005) begin
        release_toggle <= !release_toggle;
      end
    end
  end

  // SETTINGS SNAPSHOT, CONFIGURATION SIDE
  // The held copy stays until the next request, so the core samples it at
  // leisure. A request still up when this domain leaves reset is not taken
  // as new.
  logic        snap_prev;
  logic        snap_ack;
  logic [1:0]  held_ctrl;
  logic [31:0] held_lambda;
  logic [23:0] held_clip;
  logic        snap_take;
  logic        gclk_held;

  assign snap_take = snap_req_cfg && !snap_prev;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      snap_prev <= 1'b1;
      snap_ack <= 1'b0;
    end else begin
      snap_prev <= snap_req_cfg;
      if (snap_take) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_cfg) begin
        snap_ack <= 1'b0;
      end
    end
  end

  clock_gate u_gate_held (
    .clk         (cfg_clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    held_ctrl <= ctrl;
    held_lambda <= lambda;
    held_clip <= clip;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    ACK
  } access_t;

  access_t     state;
  logic        result_addr;
  logic [8:0]  result_index;
  logic        read_level;
  logic [8:0]  read_index;
  logic [31:0] config_value;
  logic        ack_next;
  logic [31:0] rdata_next;
  logic        rdata_load;
  logic        gclk_rdata;

  assign access = state == IDLE && req_q && !(result_addr && (read_ack_cfg || read_busy_cfg) && !core_reset_seen);

  always_comb begin
    result_addr = 1'b1;
    result_index = {5'd0, addr_q[3:0]};
    if (addr_q >= 16'h0010 && addr_q <= 16'h0013) begin
      result_index = {7'd0, addr_q[1:0]};
    end else if (addr_q >= 16'h0100 && addr_q <= 16'h014A) begin
      result_index = {1'b1, addr_q[7:0]};
    end else begin
      result_addr = 1'b0;
    end
  end

  always_comb begin
    case (addr_q)
      16'h0000: config_value = ID_VALUE;
      16'h0001: config_value = {30'd0, ctrl};
      16'h0002: config_value = lambda;
      16'h0003: config_value = {8'd0, clip};
      16'h0004: config_value = {29'd0, wait_release_cfg, frame_error_flag, core_reset_flag};
      default:  config_value = '0;
    endcase
  end

  always_comb begin
    ack_next = 1'b0;
    rdata_next = '0;
    rdata_load = 1'b0;
    case (state)
      IDLE: begin
        if (access && (write_q || !result_addr || core_reset_seen)) begin
          ack_next = 1'b1;
          rdata_load = 1'b1;
          rdata_next = (write_q || result_addr) ? '0 : config_value;
        end
      end
      CROSS: begin
        if (core_reset_seen || read_ack_cfg) begin
          ack_next = 1'b1;
          rdata_load = 1'b1;
          if (!core_reset_seen) begin
            rdata_next = res_data;
            if (read_index == 9'd0) begin
              rdata_next[31] = core_reset_flag;
            end
          end
        end
      end
      default: begin
        ack_next = req_q;
        rdata_load = !req_q;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      read_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            if (!write_q && result_addr && !core_reset_seen) begin
              state <= CROSS;
              read_level <= 1'b1;
            end else begin
              state <= ACK;
            end
          end
        end
        CROSS: begin
          if (ack_next) begin
            state <= ACK;
            read_level <= 1'b0;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && access) begin
      read_index <= result_index;
    end
  end

  // The acknowledge falls at the first edge after the reset is seen, before
  // the logic behind it resets.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  clock_gate u_gate_rdata (
    .clk         (cfg_clk),
    .enable      (rdata_load || cfg_rst_port),
    .test_enable (scan_en),
    .gclk        (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    reg_rdata <= cfg_rst_port ? '0 : rdata_next;
  end

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // CROSSINGS INTO THIS DOMAIN
  logic cfg_rst_port_core;
  logic snap_ack_sync;
  logic read_level_sync;
  logic release_toggle_sync;
  logic fresh_ack_sync;
  logic frame_ack_sync;

  sync_2ff #(.WIDTH(6)) u_sync_core (
    .clk (clk),
    .d   ({cfg_rst_port, snap_ack, read_level, release_toggle, core_fresh_ack, frame_ack}),
    .q   ({cfg_rst_port_core, snap_ack_sync, read_level_sync, release_toggle_sync, fresh_ack_sync, frame_ack_sync})
  );

  // The configuration side counts as in reset from its pin, synchronized
  // here, until its port reset has ended, as seen through the synchronizer.
  // The pin's own path holds from power-up, before cfg_clk has reset that
  // side's flops. Meanwhile the release, read, status and framing levels
  // from that side are read as idle, which is what they become once its
  // reset has reached them. The settings snapshot and the solver's release
  // follow the port reset alone, as before, so that a reset near a picture
  // start keeps its timing.
  logic cfg_reset_seen;
  logic cfg_down;
  logic snap_ack_core;
  logic read_level_core;
  logic release_toggle_core;
  logic fresh_ack_core;
  logic frame_ack_core;

  assign cfg_reset_seen = cfg_rst_port_core;
  assign cfg_down = cfg_pin_reset || cfg_rst_port_core;
  assign snap_ack_core = snap_ack_sync;
  assign read_level_core = read_level_sync && !cfg_down;
  assign release_toggle_core = release_toggle_sync && !cfg_down;
  assign fresh_ack_core = fresh_ack_sync && !cfg_down;
  assign frame_ack_core = frame_ack_sync && !cfg_down;
  assign cfg_in_reset = cfg_reset_seen;

  // CORE RESET, RELEASE AND FRAME ERROR
  // Framing errors that come while a request is in flight are held as one
  // pending event and sent once the handshake has returned to idle, so none
  // is lost however closely they follow each other.
  logic release_seen;
  logic frame_pending;
  logic frame_send;

  assign frame_send = (frame_error || frame_pending) && !frame_req && !frame_ack_core;

  always_ff @(posedge clk) begin
    core_reset_held <= core_rst_port;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_fresh <= 1'b1;
    end else if (fresh_ack_core) begin
      core_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen <= release_toggle_core;
      release_pulse <= 1'b0;
      frame_pending <= 1'b0;
      frame_req <= 1'b0;
    end else begin
      release_seen <= release_toggle_core;
      release_pulse <= release_toggle_core != release_seen;
      frame_pending <= (frame_error || frame_pending) && !frame_send;
      if (frame_send) begin
        frame_req <= 1'b1;
      end else if (frame_ack_core) begin
        frame_req <= 1'b0;
      end
    end
  end

  // SETTINGS SNAPSHOT, CORE SIDE
  // While the configuration domain is in reset the defaults are returned at
  // once, and the request is dropped so that the domain finds none pending.
  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_DROP
  } snap_t;

  snap_t snap_state;
  logic  snap_queued;
  logic  use_default;
  logic  snap_start;

  assign snap_start = snap_req || snap_queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_state <= SNAP_IDLE;
      snap_level <= 1'b0;
      snap_queued <= 1'b0;
      snap_valid <= 1'b0;
      use_default <= 1'b1;
    end else begin
      snap_valid <= 1'b0;
      if (snap_req && snap_state != SNAP_IDLE) begin
        snap_queued <= 1'b1;
      end
      case (snap_state)
        SNAP_IDLE: begin
          if (snap_start) begin
            snap_queued <= 1'b0;
            if (cfg_reset_seen) begin
              snap_valid <= 1'b1;
              use_default <= 1'b1;
            end else begin
              snap_level <= 1'b1;
              snap_state <= SNAP_WAIT;
            end
          end
        end
        SNAP_WAIT: begin
          if (snap_ack_core || cfg_reset_seen) begin
            snap_valid <= 1'b1;
            use_default <= !snap_ack_core;
            snap_level <= 1'b0;
            snap_state <= SNAP_DROP;
          end
        end
        default: begin
          if (!snap_ack_core) begin
            snap_state <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  assign snap_ctrl = use_default ? CTRL_DEFAULT : held_ctrl;
  assign snap_lambda = use_default ? LAMBDA_DEFAULT : held_lambda;
  assign snap_clip = use_default ? CLIP_DEFAULT : held_clip;

  // RESULT READS, CORE SIDE
  // A request still up when the core leaves reset is not taken as new, and
  // an answer is given only while the request stands.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_ACK
  } read_t;

  read_t read_state;
  logic  read_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      read_busy <= 1'b0;
      read_prev <= 1'b1;
      read_ack <= 1'b0;
      res_req <= 1'b0;
    end else begin
      read_prev <= read_level_core;
      res_req <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (read_level_core && !read_prev) begin
            res_req <= 1'b1;
            read_busy <= 1'b1;
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (res_valid) begin
            read_ack <= read_level_core;
            if (read_level_core) begin
              read_state <= READ_ACK;
            end else begin
              read_busy <= 1'b0;
              read_state <= READ_IDLE;
            end
          end
        end
        default: begin
          if (!read_level_core) begin
            read_ack <= 1'b0;
            read_busy <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign res_addr = read_index;

endmodule
