// Control outputs in and after reset
`timescale 1ns / 1ps

module reset_x_tb;

  // TOP selects the level: 1 for the top, 0 for the slice
  parameter TOP = 1;
  localparam CORE_PERIOD = 0.9;
  localparam FABRIC_PERIOD = 2.5;
  localparam CORE_RESET_CYCLES = 16;
  localparam FABRIC_RESET_CYCLES = 4;
  localparam IDLE_CYCLES = 300;
  localparam FRAME_LIMIT = 4000;

  // Allow a core reset this many core_clk rising edges to clear the slice outputs. At the top it
  // passes the spine's port stages, then the slice's input and output registers, and one edge is
  // added as margin at both levels.
  localparam SLICE_RESET_EDGES = TOP ? 4 : 3;

  reg core_clk;
  reg hclk;
  reg core_rst_n;
  reg hresetn;

  // Case tables of the small case, frame 0
  reg [31:0]  cfg_words [0:95];
  reg [129:0] beats [0:3][0:1023];
  reg [129:0] stream_words [0:1023];
  string case_folder;
  integer tiles;
  integer lines;
  integer groups;
  integer bursts;

  // Pixel streams
  reg [127:0] tdata [0:3];
  reg [3:0]   tvalid;
  reg [3:0]   tlast;
  reg [3:0]   tuser;
  wire [3:0]  tready;
  integer     sent [0:3];

  // AXI4 write master, always ready, one response for each burst
  wire [31:0]  awaddr;
  wire [7:0]   awlen;
  wire         awvalid;
  wire [255:0] wdata;
  wire         wlast;
  wire         wvalid;
  wire         bready;
  reg          bvalid;
  integer      addresses;
  integer      last_beats;
  integer      responses;

  // AHB-Lite slave
  reg        hsel;
  reg [7:2]  haddr;
  reg [1:0]  htrans;
  reg        hwrite;
  reg [31:0] hwdata;
  wire [31:0] hrdata;
  wire       hreadyout;
  wire       hresp;
  wire       irq;
  wire [29:0] scan_out;

  // Slice ports
  reg [127:0] pix_data;
  reg         pix_valid;
  reg         pix_last;
  reg         pix_sof;
  reg         slice_rst_n;
  wire [127:0] pk_code;
  wire [7:0]  pk_bits;
  wire        pk_valid;
  wire        pk_tile_end;
  wire        pk_sof;
  wire        st_frame_err;
  wire [3:0]  slice_scan_out;
  integer     codes;

  // Control outputs of every slice, at the top seen inside the design
  wire [3:0]  slice_valid;
  wire [3:0]  slice_tile_end;
  wire [3:0]  slice_sof;
  wire [3:0]  slice_error;
  integer     reset_edges = 0;
  integer     reset_checks = 0;
  integer     reset_faults = 0;

  // Checking
  reg     checking;
  integer unknown_count;
  integer checks;
  string  phase;
  integer unknown_by_name [string];
  real    last_unknown [string];

  generate
    if (TOP) begin : g_top
      mattagami_fbc u_dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pix0_tdata    (tdata[0]),
        .pix0_tvalid   (tvalid[0]),
        .pix0_tready   (tready[0]),
        .pix0_tlast    (tlast[0]),
        .pix0_tuser    (tuser[0]),
        .pix1_tdata    (tdata[1]),
        .pix1_tvalid   (tvalid[1]),
        .pix1_tready   (tready[1]),
        .pix1_tlast    (tlast[1]),
        .pix1_tuser    (tuser[1]),
        .pix2_tdata    (tdata[2]),
        .pix2_tvalid   (tvalid[2]),
        .pix2_tready   (tready[2]),
        .pix2_tlast    (tlast[2]),
        .pix2_tuser    (tuser[2]),
        .pix3_tdata    (tdata[3]),
        .pix3_tvalid   (tvalid[3]),
        .pix3_tready   (tready[3]),
        .pix3_tlast    (tlast[3]),
        .pix3_tuser    (tuser[3]),
        .m_axi_awaddr  (awaddr),
        .m_axi_awlen   (awlen),
        .m_axi_awvalid (awvalid),
        .m_axi_awready (1'b1),
        .m_axi_wdata   (wdata),
        .m_axi_wlast   (wlast),
        .m_axi_wvalid  (wvalid),
        .m_axi_wready  (1'b1),
        .m_axi_bresp   (2'd0),
        .m_axi_bvalid  (bvalid),
        .m_axi_bready  (bready),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (hrdata),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (30'd0),
        .scan_out      (scan_out)
      );

      assign slice_valid = {u_dut.u_slice3.pk_valid, u_dut.u_slice2.pk_valid,
                            u_dut.u_slice1.pk_valid, u_dut.u_slice0.pk_valid};
      assign slice_tile_end = {u_dut.u_slice3.pk_tile_end, u_dut.u_slice2.pk_tile_end,
                               u_dut.u_slice1.pk_tile_end, u_dut.u_slice0.pk_tile_end};
      assign slice_sof = {u_dut.u_slice3.pk_sof, u_dut.u_slice2.pk_sof,
                          u_dut.u_slice1.pk_sof, u_dut.u_slice0.pk_sof};
      assign slice_error = {u_dut.u_slice3.st_frame_err, u_dut.u_slice2.st_frame_err,
                            u_dut.u_slice1.st_frame_err, u_dut.u_slice0.st_frame_err};
    end else begin : g_slice
      fbc_slice u_dut (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n),
        .pix_data     (pix_data),
        .pix_valid    (pix_valid),
        .pix_last     (pix_last),
        .pix_sof      (pix_sof),
        .cfg_rate     (cfg_words[0][0]),
        .cfg_tiles    (cfg_words[1][3:0]),
        .cfg_weights  (cfg_words[4][7:0]),
        .pk_code      (pk_code),
        .pk_bits      (pk_bits),
        .pk_valid     (pk_valid),
        .pk_tile_end  (pk_tile_end),
        .pk_sof       (pk_sof),
        .st_frame_err (st_frame_err),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out)
      );

      assign slice_valid = {3'd0, pk_valid};
      assign slice_tile_end = {3'd0, pk_tile_end};
      assign slice_sof = {3'd0, pk_sof};
      assign slice_error = {3'd0, st_frame_err};
    end
  endgenerate

  // Clocks, both running from the start
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  // Report one output that is not 0 or 1
  task automatic expect_known(input string name, input logic [255:0] value, input integer width);
    logic [255:0] mask;
    mask = (width >= 256) ? {256{1'b1}} : ((256'd1 << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (!unknown_by_name.exists(name))
        unknown_by_name[name] = 0;
      unknown_by_name[name]++;
      last_unknown[name] = $realtime;
      if (unknown_count <= 10)
        $display("FAIL %s is %b at %0.3f ns, %0s", name, value[31:0], $realtime, phase);
    end
  endtask

  // Check the control outputs on every falling edge of either clock
  always @(negedge core_clk or negedge hclk) begin
    if (checking) begin
      if (TOP) begin
        expect_known("pix_tready", {252'd0, tready}, 4);
        expect_known("m_axi_awvalid", {255'd0, awvalid}, 1);
        expect_known("m_axi_wvalid", {255'd0, wvalid}, 1);
        expect_known("m_axi_wlast", {255'd0, wlast}, 1);
        expect_known("m_axi_bready", {255'd0, bready}, 1);
        if (awvalid === 1'b1) begin
          expect_known("m_axi_awaddr", {224'd0, awaddr}, 32);
          expect_known("m_axi_awlen", {248'd0, awlen}, 8);
        end
        expect_known("ahb_hreadyout", {255'd0, hreadyout}, 1);
        expect_known("ahb_hresp", {255'd0, hresp}, 1);
        expect_known("irq", {255'd0, irq}, 1);
        expect_known("scan_out", {226'd0, scan_out}, 30);
        expect_known("slice pk_valid", {252'd0, slice_valid}, 4);
        expect_known("slice pk_tile_end", {252'd0, slice_tile_end}, 4);
        expect_known("slice pk_sof", {252'd0, slice_sof}, 4);
        expect_known("slice st_frame_err", {252'd0, slice_error}, 4);
      end else begin
        expect_known("pk_valid", {255'd0, pk_valid}, 1);
        expect_known("pk_tile_end", {255'd0, pk_tile_end}, 1);
        expect_known("pk_sof", {255'd0, pk_sof}, 1);
        expect_known("st_frame_err", {255'd0, st_frame_err}, 1);
        // Check the code length only with a code, since it is data that pk_valid qualifies
        if (pk_valid === 1'b1)
          expect_known("pk_bits", {248'd0, pk_bits}, 8);
      end
    end
  end

  // Count the rising edges of each core reset
  always @(posedge core_clk)
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;

  // Expect no code and no framing error from any slice once a core reset has reached it
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_edges >= SLICE_RESET_EDGES) begin
      for (int s = 0; s < (TOP ? 4 : 1); s++) begin
        reset_checks++;
        if (slice_valid[s] !== 1'b0 || slice_error[s] !== 1'b0 || $isunknown({slice_tile_end[s], slice_sof[s]})) begin
          reset_faults++;
          if (reset_faults <= 10)
            $display("FAIL slice %0d gives pk_valid %b st_frame_err %b pk_tile_end %b pk_sof %b at %0.3f ns, %0d edges into a core reset (%0s)",
                     s, slice_valid[s], slice_error[s], slice_tile_end[s], slice_sof[s], $realtime, reset_edges, phase);
        end
      end
    end
  end

  // Count the traffic, cleared with the core reset like the fabric's port
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++)
        sent[s] <= 0;
      addresses <= 0;
      last_beats <= 0;
      responses <= 0;
      codes <= 0;
    end else if (checking) begin
      if (TOP) begin
        for (int s = 0; s < 4; s++)
          if (tvalid[s] === 1'b1 && tready[s] === 1'b1)
            sent[s] <= sent[s] + 1;
        if (awvalid === 1'b1)
          addresses <= addresses + 1;
        if (wvalid === 1'b1 && wlast === 1'b1)
          last_beats <= last_beats + 1;
        if (bvalid === 1'b1 && bready === 1'b1)
          responses <= responses + 1;
      end else if (pk_valid === 1'b1) begin
        codes <= codes + 1;
      end
    end
  end

  // Answer each completed burst, one response a cycle
  always @(negedge core_clk) begin
    if (TOP)
      bvalid <= core_rst_n && last_beats > responses;
  end

  task automatic core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  // Write one register, address phase then data phase
  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = offset[7:2];
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(negedge hclk);
  endtask

  // Offer the first count beats of frame 0 on every stream
  task automatic send_frame(input integer count);
    for (int s = 0; s < 4; s++)
      sent[s] = 0;
    addresses = 0;
    last_beats = 0;
    responses = 0;
    codes = 0;
    if (TOP) begin
      for (int k = 0; k < FRAME_LIMIT && (sent[0] < count || sent[1] < count || sent[2] < count || sent[3] < count); k++) begin
        for (int s = 0; s < 4; s++) begin
          tvalid[s] = sent[s] < count;
          if (sent[s] < count) begin
            tdata[s] = beats[s][sent[s]][127:0];
            tlast[s] = beats[s][sent[s]][128];
            tuser[s] = beats[s][sent[s]][129];
          end
        end
        @(negedge core_clk);
      end
      tvalid = 4'd0;
    end else begin
      for (int i = 0; i < count; i++) begin
        pix_valid = 1'b1;
        pix_data = beats[0][i][127:0];
        pix_last = beats[0][i][128];
        pix_sof = beats[0][i][129];
        @(negedge core_clk);
      end
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_last = 1'b0;
    end
  endtask

  // Expect the whole frame at the outputs
  task automatic check_frame();
    if (TOP) begin
      for (int k = 0; k < FRAME_LIMIT && responses < bursts; k++)
        @(negedge core_clk);
      $display("reset x: %0d %0d %0d %0d beats sent, %0d burst ends, %0d responses",
               sent[0], sent[1], sent[2], sent[3], last_beats, responses);
      if (responses < bursts) begin
        $display("reset x: FAIL, the %0s wrote %0d of %0d bursts", phase, responses, bursts);
        unknown_count++;
      end
    end else begin
      core_cycles(100);
      $display("reset x: %0d codes out for %0d beats", codes, groups);
      if (codes != groups) begin
        $display("reset x: FAIL, the %0s gave %0d of %0d codes", phase, codes, groups);
        unknown_count++;
      end
    end
  endtask

  // Hold the core reset for its minimum length, with the streams stopped
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    slice_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    slice_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/small/";
    for (int i = 0; i < 96; i++)
      cfg_words[i] = 32'hxxxxxxxx;
    $readmemh({case_folder, "cfg.hex"}, cfg_words);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 1024; i++)
        stream_words[i] = {130{1'bx}};
      $readmemh({case_folder, $sformatf("pix%0d.hex", s)}, stream_words);
      for (int i = 0; i < 1024; i++)
        beats[s][i] = stream_words[i];
    end
    if ($isunknown({cfg_words[0], cfg_words[1], cfg_words[2], cfg_words[3], cfg_words[4]})) begin
      $display("reset x: FAIL, no configuration read from %scfg.hex", case_folder);
      $fatal(1);
    end
    tiles = (cfg_words[1] & 32'hF) + 1;
    lines = (cfg_words[2] & 32'hFFF) + 1;
    groups = 16 * tiles * lines;
    bursts = 4 * tiles * lines;
    for (int s = 0; s < 4; s++)
      if ($isunknown(beats[s][groups - 1]) || beats[s][0][129] !== 1'b1) begin
        $display("reset x: FAIL, stream %0d of %s does not hold a first frame of %0d beats", s, case_folder, groups);
        $fatal(1);
      end

    // Quiet inputs, both resets asserted from the start
    checking = 1'b0;
    unknown_count = 0;
    checks = 0;
    phase = "reset";
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    slice_rst_n = 1'b0;
    tvalid = 4'd0;
    tlast = 4'd0;
    tuser = 4'd0;
    for (int s = 0; s < 4; s++) begin
      tdata[s] = 128'd0;
      sent[s] = 0;
    end
    bvalid = 1'b0;
    addresses = 0;
    last_beats = 0;
    responses = 0;
    hsel = 1'b0;
    haddr = 6'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'd0;
    pix_data = 128'd0;
    pix_valid = 1'b0;
    pix_last = 1'b0;
    pix_sof = 1'b0;
    codes = 0;

    // Release each reset after its minimum length
    $display("reset x: %0s, resets held for %0d core_clk and %0d hclk cycles",
             TOP ? "top" : "slice", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        slice_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    checking = 1'b1;

    // Idle
    phase = "idle";
    $display("reset x: resets released at %0.3f ns, %0d idle cycles", $realtime, IDLE_CYCLES);
    core_cycles(IDLE_CYCLES);

    // Program the top
    if (TOP) begin
      reg_write(8'h04, cfg_words[0]);
      reg_write(8'h08, cfg_words[1]);
      reg_write(8'h0C, cfg_words[2]);
      reg_write(8'h10, cfg_words[3]);
      reg_write(8'h14, cfg_words[4]);
      reg_write(8'h20, 32'h3F);
      reg_write(8'h00, 32'h1);
    end

    // One small frame
    phase = "first frame";
    $display("reset x: sending one frame of %0d tiles by %0d lines", tiles, lines);
    send_frame(groups);
    check_frame();
    core_cycles(IDLE_CYCLES);

    // The same frame cut by a core reset halfway
    phase = "frame cut";
    $display("reset x: sending %0d beats of the frame, then a core reset", groups / 2);
    send_frame(groups / 2);
    phase = "mid-frame";
    core_reset();
    phase = "idle after the core reset";
    $display("reset x: core reset released at %0.3f ns, %0d idle cycles", $realtime, IDLE_CYCLES);
    core_cycles(IDLE_CYCLES);

    // The whole frame again
    phase = "frame after the reset";
    $display("reset x: sending the frame again");
    send_frame(groups);
    check_frame();

    // Idle after the frame
    phase = "idle after the frame";
    core_cycles(IDLE_CYCLES);
    checking = 1'b0;

    foreach (unknown_by_name[name])
      $display("FAIL %s unknown in %0d checks, the last at %0.3f ns", name, unknown_by_name[name], last_unknown[name]);
    $display("reset x: %0d checks of the slice outputs in core resets, %0d not cleared", reset_checks, reset_faults);
    if (unknown_count || checks == 0 || reset_faults || reset_checks == 0) begin
      $display("reset x: FAIL, %0d unknown outputs in %0d checks, %0d slice outputs not cleared in reset",
               unknown_count, checks, reset_faults);
      $fatal(1);
    end
    $display("reset x: PASS, %0d checks of the control outputs, none unknown, slice outputs cleared in reset", checks);
    $finish;
  end

endmodule
