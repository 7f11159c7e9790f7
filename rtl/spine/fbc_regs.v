// AHB-Lite register file and configuration crossing
module fbc_regs (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hrst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,

  input  wire        ahb_hsel,
  input  wire [7:2]  ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg         irq,

  output wire        core_enable,
  output reg         core_cfg_valid,
  output reg         core_cfg_load,
  output reg         cfg_rate,
  output reg  [3:0]  cfg_tiles,
  output reg  [11:0] cfg_height,
  output reg  [26:0] cfg_base,
  output reg  [7:0]  cfg_weights,
  input  wire        core_drained,
  input  wire        frame_done,
  input  wire [3:0]  frame_error,
  input  wire        axi_error
);

  localparam ADDR_CTRL        = 6'h00;
  localparam ADDR_RATE        = 6'h01;
  localparam ADDR_STRIPE      = 6'h02;
  localparam ADDR_HEIGHT      = 6'h03;
  localparam ADDR_FRAME_BASE  = 6'h04;
  localparam ADDR_WEIGHTS     = 6'h05;
  localparam ADDR_STATUS      = 6'h06;
  localparam ADDR_IRQ_STATUS  = 6'h07;
  localparam ADDR_IRQ_ENABLE  = 6'h08;
  localparam ADDR_FRAME_COUNT = 6'h09;
  localparam ADDR_ID          = 6'h0A;

  // Signals of the core side
  reg         core_ack;
  reg         core_quiet;
  reg         core_alive;
  wire [7:0]  frame_gray;
  wire [2:0]  axi_gray;
  wire [11:0] error_gray;

  // Address phase
  reg       data_write;
  reg       data_read;
  reg [5:0] data_addr;

  // NONSEQ and SEQ are both transfers, so only HTRANS[1] is decoded
  wire address_phase = hrst_n & ahb_hsel & ahb_hready & ahb_htrans[1];
  wire unused_htrans = ahb_htrans[0];

  // Hold a transfer that arrives while the register file is still in reset
  // The synchronized reset ends two hclk edges after hresetn rises. An address phase in those
  // cycles is kept in these flops, which have no reset, and its data phase waits with HREADYOUT
  // low until the register file can take it. A master drives IDLE during reset, so they read 0
  // by the time hresetn rises.
  reg       early_phase;
  reg       early_wait;
  reg       early_write;
  reg [5:0] early_addr;
  wire      early_address_phase = ~hrst_n & ahb_hsel & ahb_hready & ahb_htrans[1];
  wire      early_held = early_phase | early_wait;
  wire      replay = hrst_n & early_held;

  always @(posedge hclk) begin
    early_phase <= early_address_phase;
    early_wait  <= early_phase & ~hrst_n;
    if (early_address_phase) begin
      early_write <= ahb_hwrite;
      early_addr  <= ahb_haddr;
    end
  end

  // Data phase
  always @(posedge hclk) begin
    if (!hrst_n) begin
      data_write <= 1'b0;
      data_read  <= 1'b0;
      data_addr  <= 6'd0;
    end else begin
      data_write <= (address_phase & ahb_hwrite) | (replay & early_write);
      data_read  <= (address_phase & ~ahb_hwrite) | (replay & ~early_write);
      if (replay)
        data_addr <= early_addr;
      else if (address_phase)
        data_addr <= ahb_haddr;
    end
  end

  wire write_ctrl       = data_write & (data_addr == ADDR_CTRL);
  wire write_rate       = data_write & (data_addr == ADDR_RATE);
  wire write_stripe     = data_write & (data_addr == ADDR_STRIPE);
  wire write_height     = data_write & (data_addr == ADDR_HEIGHT);
  wire write_base       = data_write & (data_addr == ADDR_FRAME_BASE);
  wire write_weights    = data_write & (data_addr == ADDR_WEIGHTS);
  wire write_irq_status = data_write & (data_addr == ADDR_IRQ_STATUS);
  wire write_irq_enable = data_write & (data_addr == ADDR_IRQ_ENABLE);
  wire write_config     = write_rate | write_stripe | write_height | write_base | write_weights;

  // Configuration registers
  reg        ctrl_enable;
  reg        reg_rate;
  reg [3:0]  reg_stripe;
  reg [11:0] reg_height;
  reg [26:0] reg_base;
  reg [7:0]  reg_weights;
  wire       config_clk;

  fbc_clock_gate u_config_gate (
    .clk       (hclk),
    .enable    (write_config | ~hrst_n),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always @(posedge config_clk) begin
    if (!hrst_n) begin
      reg_rate    <= 1'b0;
      reg_stripe  <= 4'd15;
      reg_height  <= 12'd0;
      reg_base    <= 27'd0;
      reg_weights <= 8'haa;
    end else begin
      if (write_rate)
        reg_rate <= ahb_hwdata[0];
      if (write_stripe)
        reg_stripe <= ahb_hwdata[3:0];
      if (write_height)
        reg_height <= ahb_hwdata[11:0];
      if (write_base)
        reg_base <= ahb_hwdata[31:5];
      if (write_weights)
        reg_weights <= ahb_hwdata[7:0];
    end
  end

  // Status from the core, reset to busy
  wire ack_sync;
  wire cfg_valid_sync;
  wire quiet_sync;
  wire echo_sync;
  wire alive_sync;

  fbc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  fbc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in ({core_cfg_valid, core_quiet, core_enable, core_alive}),
    .sync_out ({cfg_valid_sync, quiet_sync, echo_sync, alive_sync})
  );

  // Configuration handshake: four phases, the shadow held until the acknowledge falls
  reg        dirty;
  reg        request;
  reg        enable_level;
  reg [51:0] shadow;
  wire       shadow_clk;

  wire in_flight  = request | ack_sync;
  wire send       = dirty & ~in_flight;
  wire resend     = ~cfg_valid_sync & ~in_flight;
  wire dirty_next = write_config | resend | (dirty & ~send);
  wire request_next = send | (request & ~ack_sync);
  wire ctrl_enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  wire enable_target = ctrl_enable_next & ~dirty_next & ~request_next & ~ack_sync;
  wire enable_echoed = (echo_sync == enable_level) | ~alive_sync;

  fbc_clock_gate u_shadow_gate (
    .clk       (hclk),
    .enable    (send),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always @(posedge shadow_clk)
    shadow <= {reg_rate, reg_stripe, reg_height, reg_base, reg_weights};

  // The core is sent ENABLE only while no configuration is dirty or in flight
  // Hold a sent level until the core echoes it, so that the core sees every level however
  // short, and STATUS.IDLE can wait for the echo of the last one. A core in reset echoes
  // nothing and takes the level afresh when it leaves reset, so the hold is released then.
  always @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_enable  <= 1'b0;
      dirty        <= 1'b1;
      request      <= 1'b0;
      enable_level <= 1'b0;
    end else begin
      ctrl_enable  <= ctrl_enable_next;
      dirty        <= dirty_next;
      request      <= request_next;
      if (enable_echoed)
        enable_level <= enable_target;
    end
  end

  // Events from the core as Gray counts
  reg  alive_late1;
  reg  alive_late2;
  wire live = alive_sync & alive_late2;

  always @(posedge hclk) begin
    if (!hrst_n) begin
      alive_late1 <= 1'b0;
      alive_late2 <= 1'b0;
    end else begin
      alive_late1 <= alive_sync;
      alive_late2 <= alive_late1;
    end
  end

  wire [7:0] frame_gray_sync;
  wire       frame_changed;
  wire       axi_changed;
  wire [3:0] error_changed;
  wire [14:0] unused_gray_values;

  fbc_gray_watch #(
    .WIDTH (8)
  ) u_frame_watch (
    .clk     (hclk),
    .rst_n   (hrst_n),
    .gray_in (frame_gray),
    .live    (live),
    .value   (frame_gray_sync),
    .changed (frame_changed)
  );

  fbc_gray_watch #(
    .WIDTH (3)
  ) u_axi_watch (
    .clk     (hclk),
    .rst_n   (hrst_n),
    .gray_in (axi_gray),
    .live    (live),
    .value   (unused_gray_values[14:12]),
    .changed (axi_changed)
  );

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : error_watch
      fbc_gray_watch #(
        .WIDTH (3)
      ) u_watch (
        .clk     (hclk),
        .rst_n   (hrst_n),
        .gray_in (error_gray[3*s+2:3*s]),
        .live    (live),
        .value   (unused_gray_values[3*s+2:3*s]),
        .changed (error_changed[s])
      );
    end
  endgenerate

  reg  [7:0] frame_count;
  wire [7:0] frame_binary;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gray_to_binary
      assign frame_binary[i] = ^frame_gray_sync[7:i];
    end
  endgenerate

  always @(posedge hclk) begin
    if (!hrst_n)
      frame_count <= 8'd0;
    else
      frame_count <= alive_sync ? frame_binary : 8'd0;
  end

  // Interrupts; a new event wins over a clear in the same cycle
  reg  [5:0] irq_status;
  reg  [5:0] irq_enable;
  wire [5:0] irq_events = {error_changed, axi_changed, frame_changed};
  wire [5:0] irq_clear  = write_irq_status ? ahb_hwdata[5:0] : 6'd0;

  always @(posedge hclk) begin
    if (!hrst_n) begin
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable)
        irq_enable <= ahb_hwdata[5:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read data
  // Idle needs ENABLE low as well, because the echo and quiet bits cross in separate samples
  wire status_idle = ~ctrl_enable & ~enable_level & ~echo_sync & ~dirty & ~in_flight & quiet_sync;
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (data_read) begin
      case (data_addr)
        ADDR_CTRL:        read_data = {31'd0, ctrl_enable};
        ADDR_RATE:        read_data = {31'd0, reg_rate};
        ADDR_STRIPE:      read_data = {28'd0, reg_stripe};
        ADDR_HEIGHT:      read_data = {20'd0, reg_height};
        ADDR_FRAME_BASE:  read_data = {reg_base, 5'd0};
        ADDR_WEIGHTS:     read_data = {24'd0, reg_weights};
        ADDR_STATUS:      read_data = {29'd0, cfg_valid_sync, echo_sync, status_idle};
        ADDR_IRQ_STATUS:  read_data = {26'd0, irq_status};
        ADDR_IRQ_ENABLE:  read_data = {26'd0, irq_enable};
        ADDR_FRAME_COUNT: read_data = {24'd0, frame_count};
        ADDR_ID:          read_data = 32'h4642_0200;
        default:          read_data = 32'd0;
      endcase
    end
  end

  assign ahb_hrdata    = read_data;
  // HREADYOUT is 1 as soon as hresetn falls, also while a transfer is held. The hold flops
  // have no reset and clear only on the idle cycles that follow, which the reset outlasts.
  assign ahb_hreadyout = ~early_held | ~hresetn;
  assign ahb_hresp     = 1'b0;

  // Core side of the handshake
  wire request_sync;

  fbc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({request, enable_level}),
    .sync_out ({request_sync, core_enable})
  );

  // Load the shadow only while disabled and drained, or while invalid
  wire core_clk_config;

  wire core_can_load = ~core_cfg_valid | (~core_enable & core_drained);
  wire core_load     = request_sync & ~core_ack & core_can_load;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack       <= 1'b0;
      core_cfg_valid <= 1'b0;
      core_cfg_load  <= 1'b0;
      core_quiet     <= 1'b0;
      core_alive     <= 1'b0;
    end else begin
      if (core_load)
        core_ack <= 1'b1;
      else if (~request_sync)
        core_ack <= 1'b0;
      if (core_load)
        core_cfg_valid <= 1'b1;
      core_cfg_load <= core_load;
      core_quiet    <= ~core_enable & core_drained & core_cfg_valid;
      core_alive    <= 1'b1;
    end
  end

  fbc_clock_gate u_core_config_gate (
    .clk       (core_clk),
    .enable    (core_load | ~core_rst_n),
    .test_mode (test_mode),
    .gated_clk (core_clk_config)
  );

  always @(posedge core_clk_config) begin
    if (!core_rst_n) begin
      cfg_rate    <= 1'b0;
      cfg_tiles   <= 4'd0;
      cfg_height  <= 12'd0;
      cfg_base    <= 27'd0;
      cfg_weights <= 8'd0;
    end else begin
      {cfg_rate, cfg_tiles, cfg_height, cfg_base, cfg_weights} <= shadow;
    end
  end

  // Event counts
  fbc_event_gray #(
    .WIDTH (8)
  ) u_frame_count (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .pulse (frame_done),
    .gray  (frame_gray)
  );

  fbc_event_gray #(
    .WIDTH (3)
  ) u_axi_count (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .pulse (axi_error),
    .gray  (axi_gray)
  );

  generate
    for (s = 0; s < 4; s = s + 1) begin : error_count
      fbc_event_gray #(
        .WIDTH (3)
      ) u_count (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .pulse (frame_error[s]),
        .gray  (error_gray[3*s+2:3*s])
      );
    end
  endgenerate

endmodule
