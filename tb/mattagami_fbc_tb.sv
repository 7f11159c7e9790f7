`timescale 1ns/1ps
// Mattagami-FBC top-level testbench
module mattagami_fbc_tb;

  // Table sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CODES = 8192;
  localparam int MAX_MEM = 8192;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_INST = 1024;
  localparam int MAX_SEG = 1024;
  localparam int MAX_AHB = 256;

  // Register word addresses
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_RATE = 6'h01;
  localparam logic [5:0] REG_STRIPE = 6'h02;
  localparam logic [5:0] REG_HEIGHT = 6'h03;
  localparam logic [5:0] REG_FRAME_BASE = 6'h04;
  localparam logic [5:0] REG_WEIGHTS = 6'h05;
  localparam logic [5:0] REG_STATUS = 6'h06;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h07;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h08;
  localparam logic [5:0] REG_FRAME_COUNT = 6'h09;
  localparam logic [5:0] REG_ID = 6'h0A;

  // Part code 4642, base-layer revision 2, metal revision 0
  localparam logic [31:0] ID_VALUE = 32'h4642_0200;

  // AHB transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Instance states
  localparam int OPEN = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;

  // Crossing allowance for events and counts, in ns
  localparam real EVENT_LATENCY = 60.0;

  // Clocks and resets
  real core_period = 0.9;
  real hclk_period = 2.5;
  real core_drive = 0.225;
  real hclk_drive = 0.625;
  real hclk_phase = 0.0;
  real hclk_delay = 0.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  int core_cycle = 0;
  int hclk_cycle = 0;

  // Pixel streams
  logic [127:0] pix_tdata [0:3];
  logic [3:0] pix_tvalid = 4'b0;
  logic [3:0] pix_tlast = 4'b0;
  logic [3:0] pix_tuser = 4'b0;
  wire [3:0] pix_tready;

  // AXI4 write channels
  wire [31:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [255:0] m_axi_wdata;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bresp = 2'b00;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [5:0] ahb_haddr = 6'd0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  logic other_ready = 1'b1;
  logic data_selected = 1'b0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  // Scan, wide enough for 20 or 30 chains
  wire [29:0] scan_out;

  mattagami_fbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix0_tdata    (pix_tdata[0]),
    .pix0_tvalid   (pix_tvalid[0]),
    .pix0_tready   (pix_tready[0]),
    .pix0_tlast    (pix_tlast[0]),
    .pix0_tuser    (pix_tuser[0]),
    .pix1_tdata    (pix_tdata[1]),
    .pix1_tvalid   (pix_tvalid[1]),
    .pix1_tready   (pix_tready[1]),
    .pix1_tlast    (pix_tlast[1]),
    .pix1_tuser    (pix_tuser[1]),
    .pix2_tdata    (pix_tdata[2]),
    .pix2_tvalid   (pix_tvalid[2]),
    .pix2_tready   (pix_tready[2]),
    .pix2_tlast    (pix_tlast[2]),
    .pix2_tuser    (pix_tuser[2]),
    .pix3_tdata    (pix_tdata[3]),
    .pix3_tvalid   (pix_tvalid[3]),
    .pix3_tready   (pix_tready[3]),
    .pix3_tlast    (pix_tlast[3]),
    .pix3_tuser    (pix_tuser[3]),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int errors = 0;
  int error_limit = 20;
  real watchdog_ns = 200000.0;

  // Case tables
  logic [31:0] meta [0:15];
  logic [31:0] cfg_words [0:6*MAX_FRAMES-1];
  logic [31:0] irq_words [0:MAX_FRAMES-1];
  logic [129:0] pix0_words [0:MAX_BEATS-1];
  logic [129:0] pix1_words [0:MAX_BEATS-1];
  logic [129:0] pix2_words [0:MAX_BEATS-1];
  logic [129:0] pix3_words [0:MAX_BEATS-1];
  logic [139:0] code0_words [0:MAX_CODES-1];
  logic [139:0] code1_words [0:MAX_CODES-1];
  logic [139:0] code2_words [0:MAX_CODES-1];
  logic [139:0] code3_words [0:MAX_CODES-1];
  logic [287:0] mem_words [0:MAX_MEM-1];
  int frames = 0;
  int stream_beats [0:3];
  int mem_count = 0;

  // Frame layout per stream: junk ahead, first beat, end
  int frame_begin [0:3][0:MAX_FRAMES-1];
  int frame_first [0:3][0:MAX_FRAMES-1];
  int frame_end [0:3][0:MAX_FRAMES-1];
  int trailing_begin [0:3];

  // Expected beats
  logic [31:0] exp_addr [0:MAX_EXPECT-1];
  logic [255:0] exp_data [0:MAX_EXPECT-1];
  int exp_stripe [0:MAX_EXPECT-1];
  int exp_line [0:MAX_EXPECT-1];
  int exp_tile [0:MAX_EXPECT-1];
  int exp_beat [0:MAX_EXPECT-1];
  int exp_tile_beats [0:MAX_EXPECT-1];
  int exp_first [0:MAX_FRAMES-1];
  int exp_count [0:MAX_FRAMES-1];
  int exp_total = 0;
  int frame_bursts [0:MAX_FRAMES-1];
  int exp_lookup [longint];
  int final_frame [logic [31:0]];

  // Frame instances as sent
  int inst_count = 0;
  int inst_frame [0:MAX_INST-1];
  int inst_state [0:MAX_INST-1];
  int inst_beats_left [0:MAX_INST-1];
  int inst_bursts_left [0:MAX_INST-1];
  int inst_taken [0:MAX_INST-1][0:3];
  int inst_first_cycle [0:MAX_INST-1][0:3];
  int inst_last_cycle [0:MAX_INST-1][0:3];
  int inst_done_cycle [0:MAX_INST-1];
  real inst_start_time [0:MAX_INST-1];
  real inst_done_time [0:MAX_INST-1];
  logic [31:0] inst_offset [0:MAX_INST-1];
  logic [31:0] base_offset = 32'd0;
  bit inst_written [longint];

  // Memory of the AXI slave
  logic [255:0] memory [logic [31:0]];
  int last_writer [logic [31:0]];
  int stray_writes = 0;
  bit allow_stray = 1'b0;

  // Event history for the interrupt checks
  real done_events [$];
  real error_events [$];
  real count_events [$];
  real last_irq_clear = -1.0e9;
  real last_irq_write = -1.0e9;
  real last_config_write = -1.0e9;
  bit auto_service = 1'b1;
  real last_core_reset = -1.0e9;
  real last_hclk_reset = -1.0e9;
  bit irq_status_unknown = 1'b0;
  logic [31:0] irq_enable_value = 32'd0;
  logic [31:0] ctrl_value = 32'd0;
  int framing_run = 0;

  // Random number streams
  logic [31:0] rng_src [0:3];
  logic [31:0] rng_axi = 32'h1;
  logic [31:0] rng_ctl = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int ctl_random(input int range);
    rng_ctl = xorshift(rng_ctl);
    if (range <= 0)
      return 0;
    return int'(rng_ctl % range);
  endfunction

  // Messages
  task automatic note(input string text);
    $display("[%0t] %s", $time, text);
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    $display("[%0t] ERROR %s", $time, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Both resets fall just after time 0, so that the asynchronous clears see an edge
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Clocks
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A delay set from outside stretches the next half cycle once
  initial begin
    real stretch;
    #(hclk_phase);
    forever begin
      stretch = hclk_delay;
      hclk_delay = 0.0;
      #(hclk_period / 2.0 + stretch);
      hclk = ~hclk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Reset state seen at the clock edges
  int core_low_edges = 0;
  int hclk_low_edges = 0;
  bit core_started = 1'b0;
  bit hclk_started = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 1)
        core_started <= 1'b1;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_low_edges <= hclk_low_edges + 1;
      if (hclk_low_edges >= 1)
        hclk_started <= 1'b1;
    end else begin
      hclk_low_edges <= 0;
    end
  end

  // Case access
  function automatic logic [129:0] beat_word(input int s, input int i);
    case (s)
      0: return pix0_words[i];
      1: return pix1_words[i];
      2: return pix2_words[i];
      default: return pix3_words[i];
    endcase
  endfunction

  function automatic logic [139:0] code_word(input int s, input int i);
    case (s)
      0: return code0_words[i];
      1: return code1_words[i];
      2: return code2_words[i];
      default: return code3_words[i];
    endcase
  endfunction

  function automatic logic [31:0] cfg_field(input int f, input int field);
    return cfg_words[6 * f + field];
  endfunction

  function automatic int frame_tiles(input int f);
    return int'(cfg_field(f, 1) & 32'hF) + 1;
  endfunction

  function automatic int frame_lines(input int f);
    return int'(cfg_field(f, 2) & 32'hFFF) + 1;
  endfunction

  function automatic int frame_tile_bytes(input int f);
    return cfg_field(f, 0)[0] ? 96 : 128;
  endfunction

  function automatic int frame_groups(input int f);
    return 16 * frame_tiles(f) * frame_lines(f);
  endfunction

  function automatic longint lookup_key(input int f, input logic [31:0] addr);
    return (longint'(f) << 32) | longint'(addr);
  endfunction

  // Load and expand one case
  task automatic load_case(input string name);
    string folder;
    int code_index;
    int position;
    logic [1023:0] tile;
    logic [139:0] word;
    logic [127:0] code;
    int bits;
    int tile_bits;
    logic [31:0] address;
    logic [31:0] beat_address;
    int k;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      meta[i] = 32'd0;
    $readmemh({folder, "meta.hex"}, meta);
    frames = int'(meta[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("case %s: meta.hex unreadable or gives %0d frames", name, frames));
      $display("BENCH FAIL case files missing");
      $finish;
    end
    for (int s = 0; s < 4; s++)
      stream_beats[s] = int'(meta[1 + s]);
    mem_count = int'(meta[5]);
    $readmemh({folder, "cfg.hex"}, cfg_words);
    $readmemh({folder, "irq.hex"}, irq_words);
    $readmemh({folder, "pix0.hex"}, pix0_words);
    $readmemh({folder, "pix1.hex"}, pix1_words);
    $readmemh({folder, "pix2.hex"}, pix2_words);
    $readmemh({folder, "pix3.hex"}, pix3_words);
    $readmemh({folder, "codes0.hex"}, code0_words);
    $readmemh({folder, "codes1.hex"}, code1_words);
    $readmemh({folder, "codes2.hex"}, code2_words);
    $readmemh({folder, "codes3.hex"}, code3_words);
    $readmemh({folder, "mem.hex"}, mem_words);

    // Split each stream into frames as the spine takes it
    for (int s = 0; s < 4; s++) begin
      position = 0;
      for (int f = 0; f < frames; f++) begin
        frame_begin[s][f] = position;
        while (position < stream_beats[s] && !beat_word(s, position)[129])
          position++;
        frame_first[s][f] = position;
        frame_end[s][f] = position + frame_groups(f);
        if (frame_end[s][f] > stream_beats[s])
          fail($sformatf("case %s: stream %0d ends inside frame %0d", name, s, f));
        position = frame_end[s][f];
      end
      trailing_begin[s] = position;
    end

    // Join the group codes into tiles and beats
    exp_total = 0;
    exp_lookup.delete();
    for (int f = 0; f < frames; f++) begin
      exp_first[f] = exp_total;
      frame_bursts[f] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      code_index = 0;
      for (int f = 0; f < frames; f++) begin
        for (int y = 0; y < frame_lines(f); y++) begin
          for (int t = 0; t < frame_tiles(f); t++) begin
            tile = '0;
            tile_bits = 0;
            for (int g = 0; g < 16; g++) begin
              word = code_word(s, code_index);
              code = word[127:0];
              bits = int'(word[135:128]);
              if (bits < 9 || bits > 128)
                fail($sformatf("case %s: code %0d of slice %0d has length %0d", name, code_index, s, bits));
              if (word[136] != (g == 15))
                fail($sformatf("case %s: code %0d of slice %0d has a wrong tile end", name, code_index, s));
              if (word[137] != (y == 0 && t == 0 && g == 0))
                fail($sformatf("case %s: code %0d of slice %0d has a wrong frame start", name, code_index, s));
              tile = tile | ({896'd0, code} << tile_bits);
              tile_bits = tile_bits + bits;
              code_index++;
            end
            if (tile_bits > 8 * frame_tile_bytes(f))
              fail($sformatf("case %s: tile over budget (%0d bits)", name, tile_bits));
            address = cfg_field(f, 3) + ((y * 4 + s) * frame_tiles(f) + t) * frame_tile_bytes(f);
            if (((address & 32'hFFF) + frame_tile_bytes(f)) > 4096)
              frame_bursts[f] = frame_bursts[f] + 2;
            else
              frame_bursts[f] = frame_bursts[f] + 1;
            for (int b = 0; b < frame_tile_bytes(f) / 32; b++) begin
              beat_address = address + 32 * b;
              k = exp_total;
              exp_addr[k] = beat_address;
              exp_data[k] = tile[256 * b +: 256];
              exp_stripe[k] = s;
              exp_line[k] = y;
              exp_tile[k] = t;
              exp_beat[k] = b;
              exp_tile_beats[k] = frame_tile_bytes(f) / 32;
              if (exp_lookup.exists(lookup_key(f, beat_address)))
                fail($sformatf("case %s: frame %0d writes %h twice", name, f, beat_address));
              exp_lookup[lookup_key(f, beat_address)] = k;
              exp_total++;
            end
          end
        end
      end
      if (code_index != int'(meta[6 + s]))
        fail($sformatf("case %s: slice %0d has %0d codes, meta gives %0d", name, s, code_index, meta[6 + s]));
    end

    // Regroup by frame: the lookup keeps frame and address, counts per frame
    for (int f = 0; f < frames; f++)
      exp_count[f] = 0;
    foreach (exp_lookup[key])
      exp_count[int'(key >> 32)]++;

    // The model's memory image must agree with the joined codes
    final_frame.delete();
    foreach (exp_lookup[key])
      if (!final_frame.exists(key[31:0]) || final_frame[key[31:0]] < int'(key >> 32))
        final_frame[key[31:0]] = int'(key >> 32);
    if (final_frame.size() != mem_count)
      fail($sformatf("case %s: mem.hex holds %0d beats, the codes give %0d", name, mem_count, final_frame.size()));
    for (int i = 0; i < mem_count; i++) begin
      address = mem_words[i][287:256];
      if (!final_frame.exists(address))
        fail($sformatf("case %s: mem.hex beat %h is not written by any frame", name, address));
      else if (exp_data[exp_lookup[lookup_key(final_frame[address], address)]] !== mem_words[i][255:0])
        fail($sformatf("case %s: mem.hex beat %h differs from the joined codes", name, address));
    end

    note($sformatf("case %s: %0d frames, beats %0d %0d %0d %0d, %0d memory beats, %0d expected writes",
                   name, frames, stream_beats[0], stream_beats[1], stream_beats[2], stream_beats[3],
                   mem_count, exp_total));
  endtask

  // ---------------------------------------------------------------------------
  // Stream sources
  // ---------------------------------------------------------------------------

  int seg_begin [0:3][0:MAX_SEG-1];
  int seg_end [0:3][0:MAX_SEG-1];
  int seg_inst [0:3][0:MAX_SEG-1];
  int seg_head [0:3];
  int seg_tail [0:3];
  int src_ptr [0:3];
  int src_end [0:3];
  int src_inst [0:3];
  bit src_busy [0:3];
  bit src_offer [0:3];
  int src_idle_until [0:3];
  bit src_hold [0:3];
  int src_stop_inst [0:3];
  int src_stop_ptr [0:3];
  int src_pause_inst [0:3];
  int src_pause_cycles [0:3];
  int bubble_percent = 0;
  int bubble_max = 1;
  int total_taken [0:3];

  // Open one frame: its beats, junk ahead included, go to every stream
  function automatic int open_frame(input int f);
    int k;
    k = inst_count;
    inst_count++;
    inst_frame[k] = f;
    inst_state[k] = OPEN;
    inst_beats_left[k] = exp_count[f];
    inst_bursts_left[k] = frame_bursts[f];
    inst_done_cycle[k] = -1;
    inst_start_time[k] = -1.0;
    inst_done_time[k] = -1.0;
    inst_offset[k] = base_offset;
    for (int s = 0; s < 4; s++) begin
      inst_taken[k][s] = 0;
      inst_first_cycle[k][s] = -1;
      inst_last_cycle[k][s] = -1;
      seg_begin[s][seg_tail[s] % MAX_SEG] = frame_begin[s][f];
      seg_end[s][seg_tail[s] % MAX_SEG] = frame_end[s][f];
      seg_inst[s][seg_tail[s] % MAX_SEG] = k;
      seg_tail[s]++;
    end
    return k;
  endfunction

  // Drop every beat not yet taken (only while the core is in reset)
  task automatic flush_sources();
    for (int s = 0; s < 4; s++) begin
      seg_head[s] = seg_tail[s];
      src_busy[s] = 1'b0;
      src_offer[s] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    logic [3:0] ready_seen;
    logic [3:0] valid_seen;
    bit live;
    int k;
    int f;
    int i;

    ready_seen = pix_tready;
    valid_seen = pix_tvalid;
    live = core_rst_n && core_started;

    for (int s = 0; s < 4; s++) begin
      // Take a beat
      if (live && valid_seen[s] && ready_seen[s] && src_offer[s]) begin
        k = src_inst[s];
        f = inst_frame[k];
        i = src_ptr[s];
        total_taken[s]++;
        if (i >= frame_first[s][f]) begin
          if (inst_taken[k][s] == 0)
            inst_first_cycle[k][s] = core_cycle;
          inst_taken[k][s]++;
          inst_last_cycle[k][s] = core_cycle;
          if (inst_taken[k][s] == 3 && inst_start_time[k] < 0.0)
            inst_start_time[k] = $realtime;
          if (i == frame_first[s][f] && src_pause_inst[s] == k)
            src_idle_until[s] = core_cycle + src_pause_cycles[s];
        end
        src_ptr[s]++;
        if (src_ptr[s] >= src_end[s])
          src_busy[s] = 1'b0;
        src_offer[s] = 1'b0;
        if (bubble_percent > 0) begin
          rng_src[s] = xorshift(rng_src[s]);
          if ((rng_src[s] % 100) < bubble_percent) begin
            rng_src[s] = xorshift(rng_src[s]);
            if (src_idle_until[s] <= core_cycle)
              src_idle_until[s] = core_cycle + 1 + int'(rng_src[s] % bubble_max);
          end
        end
      end

      // Find the next beat
      if (!src_offer[s]) begin
        if (!src_busy[s] && seg_head[s] != seg_tail[s]) begin
          src_ptr[s] = seg_begin[s][seg_head[s] % MAX_SEG];
          src_end[s] = seg_end[s][seg_head[s] % MAX_SEG];
          src_inst[s] = seg_inst[s][seg_head[s] % MAX_SEG];
          src_busy[s] = (src_ptr[s] < src_end[s]);
          seg_head[s]++;
        end
        if (src_busy[s] && core_cycle + 1 >= src_idle_until[s] && !src_hold[s] &&
            !(src_inst[s] == src_stop_inst[s] && src_ptr[s] >= src_stop_ptr[s]))
          src_offer[s] = 1'b1;
      end
    end

    // Tvalid never falls without a handshake, outside a reset
    #(core_drive);
    for (int s = 0; s < 4; s++) begin
      pix_tvalid[s] = src_offer[s];
      if (src_offer[s]) begin
        pix_tdata[s] = beat_word(s, src_ptr[s])[127:0];
        pix_tlast[s] = beat_word(s, src_ptr[s])[128];
        pix_tuser[s] = beat_word(s, src_ptr[s])[129];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 write slave
  // ---------------------------------------------------------------------------

  logic [31:0] awq_addr [$];
  int awq_len [$];
  int awq_index [$];
  logic [255:0] wq_data [$];
  bit wq_last [$];
  int bq_cycle [$];
  logic [1:0] bq_resp [$];
  int bq_inst [$];
  int burst_beat = 0;
  int burst_inst = -1;
  logic [1:0] resp_plan [int];
  int aw_total = 0;
  int w_total = 0;
  int b_total = 0;
  int w_cycle [0:MAX_EXPECT-1];
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int long_stall_percent = 0;
  int long_stall_min = 0;
  int long_stall_max = 0;
  int w_stall_until = 0;
  int b_latency_min = 1;
  int b_latency_max = 1;
  bit w_force_low = 1'b0;
  bit aw_force_low = 1'b0;
  bit w_freeze_armed = 1'b0;
  bit w_freeze_hit = 1'b0;
  int w_in_burst = 0;
  int outstanding = 0;
  int outstanding_max = 0;
  int first_done_cycle = -1;
  int last_done_cycle = -1;
  int done_since_reset = 0;
  real last_axi_time = -1.0e9;

  // Previous samples for the stability checks
  logic prev_awvalid = 1'b0;
  logic prev_awready = 1'b0;
  logic [31:0] prev_awaddr = 32'd0;
  logic [7:0] prev_awlen = 8'd0;
  logic prev_wvalid = 1'b0;
  logic prev_wready = 1'b0;
  logic [255:0] prev_wdata = 256'd0;
  logic prev_wlast = 1'b0;
  bit prev_live = 1'b0;

  function automatic int find_instance(input logic [31:0] addr);
    int f;
    for (int k = 0; k < inst_count; k++) begin
      if (inst_state[k] == OPEN) begin
        f = inst_frame[k];
        if (exp_lookup.exists(lookup_key(f, addr - inst_offset[k])) && !inst_written.exists(lookup_key(k, addr)))
          return k;
      end
    end
    return -1;
  endfunction

  // Check one written beat against its frame
  task automatic check_write(input logic [31:0] burst_addr, input int len, input int beat,
                             input logic [255:0] data);
    logic [31:0] addr;
    int k;
    int e;
    int expected_len;

    addr = burst_addr + 32 * beat;
    k = find_instance(addr);
    // Frames written at a moved base are checked here and kept out of the final image
    if (k < 0 || inst_offset[k] == 0)
      memory[addr] = data;
    if (beat == 0)
      burst_inst = k;
    else if (k != burst_inst && !(k < 0 && burst_inst < 0))
      fail($sformatf("burst at %h: beat %0d belongs to another frame", burst_addr, beat));
    if (k < 0) begin
      stray_writes++;
      if (!allow_stray)
        fail($sformatf("write at %h outside every expected tile (data %h)", addr, data));
      return;
    end
    e = exp_lookup[lookup_key(inst_frame[k], addr - inst_offset[k])];

    // Burst shape: whole tiles, cut only at a 4 KB boundary
    if (beat == 0) begin
      if (exp_beat[e] == 0) begin
        expected_len = exp_tile_beats[e];
        if (((addr & 32'hFFF) + 32 * expected_len) > 4096)
          expected_len = (4096 - (addr & 32'hFFF)) / 32;
      end else begin
        expected_len = exp_tile_beats[e] - exp_beat[e];
        if ((addr & 32'hFFF) != 0)
          fail($sformatf("burst at %h starts inside a tile away from a 4 KB boundary", addr));
      end
      if (len + 1 != expected_len)
        fail($sformatf("burst at %h has %0d beats, the tile needs %0d here", addr, len + 1, expected_len));
    end

    if (data !== exp_data[e])
      fail($sformatf("frame %0d (instance %0d) stripe %0d line %0d tile %0d beat %0d at %h: wrote %h, expected %h",
                     inst_frame[k], k, exp_stripe[e], exp_line[e], exp_tile[e], exp_beat[e], addr, data, exp_data[e]));
    inst_written[lookup_key(k, addr)] = 1'b1;
    inst_beats_left[k]--;
    if (inst_offset[k] == 0)
      last_writer[addr] = inst_frame[k];
  endtask

  task automatic retire_burst(input int k, input logic [1:0] resp);
    b_total++;
    if (resp != 2'b00)
      error_events.push_back($realtime);
    if (k < 0 || inst_state[k] != OPEN)
      return;
    inst_bursts_left[k]--;
    if (inst_bursts_left[k] == 0) begin
      if (inst_beats_left[k] != 0)
        fail($sformatf("instance %0d has its last response with %0d beats unwritten", k, inst_beats_left[k]));
      inst_state[k] = DONE;
      inst_done_cycle[k] = core_cycle;
      inst_done_time[k] = $realtime;
      done_events.push_back($realtime);
      count_events.push_back($realtime);
      done_since_reset++;
      if (first_done_cycle < 0)
        first_done_cycle = core_cycle;
      last_done_cycle = core_cycle;
      note($sformatf("frame %0d done (instance %0d) at core cycle %0d", inst_frame[k], k, core_cycle));
    end else if (inst_bursts_left[k] < 0) begin
      fail($sformatf("instance %0d got more write responses than bursts", k));
    end
  endtask

  always @(posedge core_clk) begin
    logic awv;
    logic [31:0] awa;
    logic [7:0] awl;
    logic wv;
    logic [255:0] wd;
    logic wl;
    logic br;
    bit live;
    logic next_awready;
    logic next_wready;
    logic next_bvalid;
    logic [1:0] next_bresp;
    logic [1:0] resp;

    awv = m_axi_awvalid;
    awa = m_axi_awaddr;
    awl = m_axi_awlen;
    wv = m_axi_wvalid;
    wd = m_axi_wdata;
    wl = m_axi_wlast;
    br = m_axi_bready;
    live = core_rst_n && core_started;

    if (!core_rst_n) begin
      // The fabric's port resets with the core
      awq_addr.delete();
      awq_len.delete();
      awq_index.delete();
      wq_data.delete();
      wq_last.delete();
      bq_cycle.delete();
      bq_resp.delete();
      bq_inst.delete();
      burst_beat = 0;
      burst_inst = -1;
      outstanding = 0;
      w_in_burst = 0;
      w_freeze_armed = 1'b0;
      w_force_low = 1'b0;
      if (core_low_edges >= 1 && core_started) begin
        if (awv !== 1'b0 || wv !== 1'b0)
          fail("AXI valid raised while the core is in reset");
        if (pix_tready !== 4'b0)
          fail($sformatf("pix tready %b while the core is in reset", pix_tready));
      end
      next_awready = 1'b0;
      next_wready = 1'b0;
      next_bvalid = 1'b0;
      next_bresp = 2'b00;
    end else if (live) begin
      if ($isunknown(awv) || $isunknown(wv) || $isunknown(br) || $isunknown(pix_tready))
        fail("unknown level on an AXI valid, bready or tready after reset");

      // Valid holds until its handshake
      if (prev_live && prev_awvalid && !prev_awready) begin
        if (awv !== 1'b1)
          fail("AWVALID fell without a handshake");
        else if (awa !== prev_awaddr || awl !== prev_awlen)
          fail("AW changed while AWVALID waited");
      end
      if (prev_live && prev_wvalid && !prev_wready) begin
        if (wv !== 1'b1)
          fail("WVALID fell without a handshake");
        else if (wd !== prev_wdata || wl !== prev_wlast)
          fail("W changed while WVALID waited");
      end

      // Address handshake
      if (awv && m_axi_awready) begin
        if (awa[4:0] != 5'd0)
          fail($sformatf("AWADDR %h is not 32-byte aligned", awa));
        if (awl > 8'd3)
          fail($sformatf("AWLEN %0d at %h is over 3", awl, awa));
        if (((awa & 32'hFFF) + 32 * (awl + 1)) > 4096)
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", awa, awl + 1));
        awq_addr.push_back(awa);
        awq_len.push_back(int'(awl));
        awq_index.push_back(aw_total);
        aw_total++;
        outstanding++;
      end

      // Data handshake
      if (wv && m_axi_wready) begin
        wq_data.push_back(wd);
        wq_last.push_back(wl);
        if (w_total < MAX_EXPECT)
          w_cycle[w_total] = core_cycle;
        w_total++;
        w_in_burst = wl ? 0 : w_in_burst + 1;
      end

      // Time of the last handshake on any channel
      if ((awv && m_axi_awready) || (wv && m_axi_wready) || (m_axi_bvalid && br))
        last_axi_time = $realtime;

      // Response handshake
      if (m_axi_bvalid && br) begin
        retire_burst(bq_inst[0], bq_resp[0]);
        outstanding--;
        bq_cycle.pop_front();
        bq_resp.pop_front();
        bq_inst.pop_front();
      end

      // Match data to addresses in order
      while (awq_addr.size() > 0 && wq_data.size() > 0) begin
        check_write(awq_addr[0], awq_len[0], burst_beat, wq_data[0]);
        if (wq_last[0] != (burst_beat == awq_len[0]))
          fail($sformatf("WLAST %0d on beat %0d of the burst at %h with AWLEN %0d",
                         wq_last[0], burst_beat, awq_addr[0], awq_len[0]));
        wq_data.pop_front();
        wq_last.pop_front();
        if (burst_beat == awq_len[0]) begin
          resp = resp_plan.exists(awq_index[0]) ? resp_plan[awq_index[0]] : 2'b00;
          rng_axi = xorshift(rng_axi);
          bq_cycle.push_back(core_cycle + b_latency_min +
                             int'(rng_axi % (b_latency_max - b_latency_min + 1)));
          bq_resp.push_back(resp);
          bq_inst.push_back(burst_inst);
          awq_addr.pop_front();
          awq_len.pop_front();
          awq_index.pop_front();
          burst_beat = 0;
        end else begin
          burst_beat++;
        end
      end
      if (outstanding > outstanding_max)
        outstanding_max = outstanding;

      // Ready for the next cycle
      rng_axi = xorshift(rng_axi);
      next_awready = (int'(rng_axi % 100) < aw_ready_percent);
      rng_axi = xorshift(rng_axi);
      next_wready = (int'(rng_axi % 100) < w_ready_percent);
      if (long_stall_percent > 0 && w_stall_until <= core_cycle) begin
        rng_axi = xorshift(rng_axi);
        if (int'(rng_axi % 1000) < long_stall_percent) begin
          rng_axi = xorshift(rng_axi);
          w_stall_until = core_cycle + long_stall_min + int'(rng_axi % (long_stall_max - long_stall_min + 1));
        end
      end
      if (w_stall_until > core_cycle)
        next_wready = 1'b0;
      if (w_freeze_armed && w_in_burst == 2) begin
        w_freeze_armed = 1'b0;
        w_freeze_hit = 1'b1;
        w_force_low = 1'b1;
      end
      if (w_force_low)
        next_wready = 1'b0;
      if (aw_force_low)
        next_awready = 1'b0;
      next_bvalid = (bq_cycle.size() > 0 && bq_cycle[0] <= core_cycle);
      next_bresp = next_bvalid ? bq_resp[0] : 2'b00;
    end else begin
      next_awready = 1'b0;
      next_wready = 1'b0;
      next_bvalid = 1'b0;
      next_bresp = 2'b00;
    end

    prev_live = live;
    prev_awvalid = awv;
    prev_awready = m_axi_awready;
    prev_awaddr = awa;
    prev_awlen = awl;
    prev_wvalid = wv;
    prev_wready = m_axi_wready;
    prev_wdata = wd;
    prev_wlast = wl;

    #(core_drive);
    m_axi_awready = next_awready;
    m_axi_wready = next_wready;
    m_axi_bvalid = next_bvalid;
    m_axi_bresp = next_bresp;
  end

  // Bus HREADY: the slave that owns the data phase drives it
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_selected <= 1'b0;
    else if (ahb_hready)
      data_selected <= ahb_hsel;
  end

  assign ahb_hready = data_selected ? ahb_hreadyout : other_ready;

  // Edges since hresetn rose, and transfers that arrived in the first two
  int hclk_high_edges = 0;
  bit early_first = 1'b0;
  bit early_second = 1'b0;

  // AHB outputs and irq in and out of reset
  always @(posedge hclk) begin
    logic expected_ready;
    bit transfer;

    transfer = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1;
    if (!hresetn) begin
      if (hclk_low_edges >= 1 && hclk_started && irq !== 1'b0)
        fail("irq high while hresetn is low");
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("HREADYOUT %b at a rising hclk edge while hresetn is low", ahb_hreadyout));
      if (hclk_started && transfer)
        fail("AHB transfer driven while hresetn is low");
      hclk_high_edges <= 0;
      early_first <= 1'b0;
      early_second <= 1'b0;
    end else if (hclk_started) begin
      // A transfer in the first two cycles waits until the third edge, every other one none
      expected_ready = 1'b1;
      if (hclk_high_edges == 1 && early_first)
        expected_ready = 1'b0;
      if (hclk_high_edges == 2 && (early_first || early_second))
        expected_ready = 1'b0;
      if (ahb_hreadyout !== expected_ready)
        fail($sformatf("HREADYOUT %b at hclk edge %0d after hresetn rose, expected %b (transfers at edges 1 and 2: %0d %0d)",
                       ahb_hreadyout, hclk_high_edges + 1, expected_ready, early_first, early_second));
      if (transfer && hclk_high_edges == 0)
        early_first <= 1'b1;
      if (transfer && hclk_high_edges == 1)
        early_second <= 1'b1;
      if (hclk_high_edges < 1000)
        hclk_high_edges <= hclk_high_edges + 1;
      if ($isunknown(irq))
        fail("irq unknown after reset");
    end
    if (hclk_started && ahb_hresp !== 1'b0)
      fail($sformatf("HRESP %b, expected 0", ahb_hresp));
  end

  // Sample HREADYOUT a few ps after hresetn falls and at every falling hclk edge in reset. The
  // reset asserts asynchronously, and the rising-edge check above misses a reset that lands in
  // mid-cycle, where HREADYOUT must already be 1.
  always @(negedge hresetn) begin
    #0.002;
    if (!hresetn && ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT %b just after hresetn fell", ahb_hreadyout));
  end

  always @(negedge hclk)
    if (!hresetn && ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT %b at a falling hclk edge while hresetn is low", ahb_hreadyout));

  // Core ports as core_rst_n falls and in the first two core_clk cycles after it rises
  int core_high_edges = 0;
  int handshakes [0:3] = '{0, 0, 0, 0};

  always @(negedge core_rst_n) begin
    #0.002;
    if (!core_rst_n && (pix_tready !== 4'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 ||
                        m_axi_bready !== 1'b0))
      fail($sformatf("just after core_rst_n fell: tready %b, AWVALID %b, WVALID %b, BREADY %b", pix_tready,
                     m_axi_awvalid, m_axi_wvalid, m_axi_bready));
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (pix_tready !== 4'b0 || m_axi_bready !== 1'b0)
        fail($sformatf("tready %b, BREADY %b at a core_clk edge while core_rst_n is low", pix_tready,
                       m_axi_bready));
      core_high_edges <= 0;
    end else begin
      if (core_high_edges < 2 && pix_tready !== 4'b0)
        fail($sformatf("tready %b at core_clk edge %0d after core_rst_n rose, expected 0", pix_tready,
                       core_high_edges + 1));
      for (int s = 0; s < 4; s++)
        if (pix_tvalid[s] && pix_tready[s] === 1'b1)
          handshakes[s] <= handshakes[s] + 1;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  int ahb_count = 0;
  logic [5:0] ahb_op_addr [0:MAX_AHB-1];
  logic ahb_op_write [0:MAX_AHB-1];
  logic [31:0] ahb_op_wdata [0:MAX_AHB-1];
  logic [1:0] ahb_op_trans [0:MAX_AHB-1];
  logic ahb_op_sel [0:MAX_AHB-1];
  logic [31:0] ahb_op_rdata [0:MAX_AHB-1];
  real ahb_op_time [0:MAX_AHB-1];
  int ahb_op_waits [0:MAX_AHB-1];
  bit ahb_start_now = 1'b0;
  int ahb_first_edge = 0;
  logic irq_before = 1'b0;

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add(input logic write, input logic [5:0] addr, input logic [31:0] data,
                                  input logic [1:0] trans, input logic sel);
    if (ahb_count >= MAX_AHB) begin
      errors++;
      $display("[%0t] ERROR more than %0d AHB transfers in one sequence", $time, MAX_AHB);
      return;
    end
    ahb_op_addr[ahb_count] = addr;
    ahb_op_write[ahb_count] = write;
    ahb_op_wdata[ahb_count] = data;
    ahb_op_trans[ahb_count] = trans;
    ahb_op_sel[ahb_count] = sel;
    ahb_op_rdata[ahb_count] = 32'd0;
    ahb_op_waits[ahb_count] = 0;
    ahb_count++;
  endfunction

  task automatic ahb_drive_address(input int op);
    if (op < ahb_count) begin
      ahb_hsel = ahb_op_sel[op];
      ahb_haddr = ahb_op_addr[op];
      ahb_htrans = ahb_op_trans[op];
      ahb_hwrite = ahb_op_write[op];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Run the listed transfers back to back. An edge with HREADY low extends the data phase, and
  // the next address phase and HWDATA hold until an edge with HREADY high ends it.
  task automatic ahb_run();
    int address_op;
    int data_op;
    logic ready;
    if (!ahb_start_now) begin
      @(posedge hclk);
      irq_before = irq;
      #(hclk_drive);
    end else begin
      irq_before = irq;
    end
    ahb_start_now = 1'b0;
    ahb_first_edge = hresetn ? hclk_high_edges + 1 : 0;
    address_op = 0;
    data_op = -1;
    ahb_drive_address(address_op);
    while (address_op < ahb_count || data_op >= 0) begin
      @(posedge hclk);
      ready = ahb_hready;
      if (ready === 1'b1) begin
        if (data_op >= 0) begin
          ahb_op_rdata[data_op] = ahb_hrdata;
          ahb_op_time[data_op] = $realtime;
        end
        data_op = (address_op < ahb_count) ? address_op : -1;
        if (address_op < ahb_count)
          address_op++;
      end else if (ready !== 1'b0) begin
        fail($sformatf("HREADY %b", ready));
      end else if (data_op >= 0) begin
        ahb_op_waits[data_op]++;
        if (ahb_op_waits[data_op] > 16) begin
          fail($sformatf("AHB data phase of word %0d held for %0d cycles", ahb_op_addr[data_op],
                         ahb_op_waits[data_op]));
          data_op = -1;
          address_op = ahb_count;
        end
      end
      #(hclk_drive);
      if (ready === 1'b1) begin
        ahb_drive_address(address_op);
        if (data_op >= 0 && ahb_op_write[data_op])
          ahb_hwdata = ahb_op_wdata[data_op];
      end
    end
    ahb_drive_address(ahb_count);
  endtask

  // The first transfer of the last sequence: it waits until the third edge after hresetn rose
  task automatic expect_early_waits(input string what);
    int expected;
    expected = (ahb_first_edge >= 1 && ahb_first_edge <= 2) ? 3 - ahb_first_edge : 0;
    if (ahb_op_waits[0] != expected)
      fail($sformatf("%s: transfer at hclk edge %0d after hresetn rose took %0d wait states, expected %0d",
                     what, ahb_first_edge, ahb_op_waits[0], expected));
  endtask

  task automatic expect_first_cycle(input string what);
    if (ahb_first_edge != 1)
      fail($sformatf("%s: first transfer at hclk edge %0d after hresetn rose, not the first", what,
                     ahb_first_edge));
    expect_early_waits(what);
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    ahb_clear();
    ahb_add(1'b1, addr, data, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    if (addr == REG_IRQ_ENABLE || addr == REG_IRQ_STATUS)
      last_irq_write = $realtime;
    if (addr >= REG_RATE && addr <= REG_WEIGHTS)
      last_config_write = $realtime;
    if (addr == REG_IRQ_ENABLE)
      irq_enable_value = data & 32'h3F;
    if (addr == REG_CTRL)
      ctrl_value = data & 32'h1;
    if (addr == REG_IRQ_STATUS)
      last_irq_clear = $realtime;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data, output real when);
    ahb_clear();
    ahb_add(1'b0, addr, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    data = ahb_op_rdata[0];
    when = ahb_op_time[0];
    if ($isunknown(data))
      fail($sformatf("read of word %0d gives unknown bits %h", addr, data));
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    real when;
    reg_read(addr, data, when);
    if (data !== value)
      fail($sformatf("%s: word 0x%02h reads %h, expected %h", what, {addr, 2'b00}, data, value));
  endtask

  task automatic expect_frame_count(input int count, input string what);
    hclk_wait(30);
    expect_reg(REG_FRAME_COUNT, count & 255, what);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Status and interrupt checks
  // ---------------------------------------------------------------------------

  function automatic int count_between(ref real list [$], input real low, input real high);
    int n;
    n = 0;
    foreach (list[i])
      if (list[i] > low && list[i] <= high)
        n++;
    return n;
  endfunction

  function automatic bit frame_in_flight();
    for (int k = 0; k < inst_count; k++)
      if (inst_state[k] == OPEN)
        for (int s = 0; s < 4; s++)
          if (inst_taken[k][s] > 2)
            return 1'b1;
    return 1'b0;
  endfunction

  // A read of STATUS never reports idle early
  task automatic check_status(input logic [31:0] value, input string where);
    if (value[31:3] != 0)
      fail($sformatf("%s: STATUS %h has bits outside [2:0]", where, value));
    if (value[0]) begin
      if (value[1] || !value[2])
        fail($sformatf("%s: STATUS %h is idle with ENABLED set or CFG_VALID clear", where, value));
      // With ENABLE at 1 the register file sends 0 only while a transfer is dirty or in flight
      if (ctrl_value[0] && $realtime - last_config_write > 300.0)
        fail($sformatf("%s: STATUS idle while ENABLE is 1 and no configuration was written", where));
      if (outstanding != 0 || awq_addr.size() != 0 || wq_data.size() != 0)
        fail($sformatf("%s: STATUS idle with %0d bursts unanswered", where, outstanding));
      if (frame_in_flight())
        fail($sformatf("%s: STATUS idle while a frame is in flight", where));
    end
  endtask

  task automatic read_status(output logic [31:0] value, input string where);
    real when;
    reg_read(REG_STATUS, value, when);
    check_status(value, where);
  endtask

  task automatic wait_idle(input string where, input int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd0;
    while (!value[0]) begin
      read_status(value, where);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS.IDLE not reached after %0d reads (STATUS %h)", where, polls, value));
        return;
      end
    end
  endtask

  task automatic wait_enabled(input string where, input int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd0;
    while (!value[1]) begin
      read_status(value, where);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS.ENABLED not seen after %0d reads (STATUS %h)", where, polls, value));
        return;
      end
    end
  endtask

  // FRAME_COUNT lies between the frames done a crossing ago and now
  task automatic check_frame_count(input logic [31:0] value, input real when, input string where);
    int high;
    int low;
    if (value[31:8] != 0)
      fail($sformatf("%s: FRAME_COUNT %h has bits above 7", where, value));
    if (when < last_core_reset + 4.0 * EVENT_LATENCY || when < last_hclk_reset + 4.0 * EVENT_LATENCY)
      return;
    high = count_between(count_events, -1.0e12, when);
    low = count_between(count_events, -1.0e12, when - EVENT_LATENCY);
    if (((int'(value[7:0]) - low) & 255) > high - low)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d to %0d (mod 256)", where, value[7:0], low, high));
  endtask

  // Check FRAME_DONE and AXI_ERROR against the responses since the last clear
  task automatic check_irq_status(input logic [31:0] value, input real when, input string where);
    int may;
    int must;
    if (value[31:6] != 0)
      fail($sformatf("%s: IRQ_STATUS %h has bits above 5", where, value));
    // irq is registered, so it may lag a write of IRQ_STATUS or IRQ_ENABLE by a cycle
    if (irq_before && (value & irq_enable_value) == 0 && !irq_status_unknown &&
        $realtime - last_irq_write > 4.0 * hclk_period)
      fail($sformatf("%s: irq was high with IRQ_STATUS %h and IRQ_ENABLE %h", where, value, irq_enable_value));
    if (irq_status_unknown)
      return;
    may = count_between(done_events, last_irq_clear - EVENT_LATENCY, when);
    must = count_between(done_events, last_irq_clear, when - EVENT_LATENCY);
    if (value[0] && may == 0)
      fail($sformatf("%s: FRAME_DONE set with no frame done since the last clear", where));
    if (!value[0] && must > 0)
      fail($sformatf("%s: FRAME_DONE clear after %0d frames done", where, must));
    may = count_between(error_events, last_irq_clear - EVENT_LATENCY, when);
    must = count_between(error_events, last_irq_clear, when - EVENT_LATENCY);
    if (value[1] && may == 0)
      fail($sformatf("%s: AXI_ERROR set with no error response since the last clear", where));
    if (!value[1] && must > 0)
      fail($sformatf("%s: AXI_ERROR clear after %0d error responses", where, must));
    if (!framing_run && value[5:2] != 0)
      fail($sformatf("%s: FRAME_ERROR %b in a case without framing errors", where, value[5:2]));
  endtask

  task automatic service_irq(input string where);
    logic [31:0] value;
    logic [31:0] count;
    real when;
    reg_read(REG_IRQ_STATUS, value, when);
    check_irq_status(value, when, where);
    if (value != 0) begin
      reg_write(REG_IRQ_STATUS, value);
      irq_status_unknown = 1'b0;
    end
    reg_read(REG_FRAME_COUNT, count, when);
    check_frame_count(count, when, where);
  endtask

  // Wait for a frame instance, answering interrupts meanwhile
  task automatic wait_instance(input int k, input int limit_ns);
    real start;
    start = $realtime;
    while (inst_state[k] == OPEN) begin
      @(posedge hclk);
      if (irq === 1'b1 && auto_service)
        service_irq($sformatf("waiting for instance %0d", k));
      if ($realtime - start > limit_ns) begin
        fail($sformatf("instance %0d (frame %0d) not done after %0d ns: taken %0d %0d %0d %0d beats, %0d writes left",
                       k, inst_frame[k], limit_ns, inst_taken[k][0], inst_taken[k][1], inst_taken[k][2],
                       inst_taken[k][3], inst_beats_left[k]));
        return;
      end
    end
  endtask

  task automatic wait_all(input int limit_ns);
    for (int k = 0; k < inst_count; k++)
      if (inst_state[k] == OPEN)
        wait_instance(k, limit_ns);
  endtask

  task automatic wait_taken(input int k, input int s, input int beats, input int limit_ns);
    real start;
    start = $realtime;
    while (inst_taken[k][s] < beats && inst_state[k] == OPEN) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("stream %0d took only %0d beats of instance %0d", s, inst_taken[k][s], k));
        return;
      end
    end
  endtask

  // Quiet end: nothing pending, no interrupt left
  task automatic final_irq_check(input string where);
    logic [31:0] value;
    real when;
    hclk_wait(40);
    service_irq(where);
    hclk_wait(40);
    reg_read(REG_IRQ_STATUS, value, when);
    if (value != 0)
      fail($sformatf("%s: IRQ_STATUS %h after clearing with no events", where, value));
    hclk_wait(3);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b with IRQ_STATUS clear", where, irq));
    reg_read(REG_FRAME_COUNT, value, when);
    if (value != (done_since_reset & 255))
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", where, value, done_since_reset & 255));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and resets
  // ---------------------------------------------------------------------------

  task automatic program_config(input int f);
    reg_write(REG_RATE, cfg_field(f, 0));
    reg_write(REG_STRIPE, cfg_field(f, 1));
    reg_write(REG_HEIGHT, cfg_field(f, 2));
    reg_write(REG_FRAME_BASE, cfg_field(f, 3) + base_offset);
    reg_write(REG_WEIGHTS, cfg_field(f, 4));
  endtask

  // Set ENABLE and read STATUS at once: the echo still shows the core disabled
  task automatic enable_core();
    logic [31:0] value;
    reg_write(REG_CTRL, 32'd1);
    read_status(value, "just after ENABLE set");
    read_status(value, "just after ENABLE set");
  endtask

  // The customer's sequence: disable, wait for idle, program, enable
  task automatic change_config(input int f);
    reg_write(REG_CTRL, 32'd0);
    wait_idle($sformatf("disable before frame %0d", f), 4000);
    program_config(f);
    enable_core();
  endtask

  // A frame has started once a stream took more beats than its register slice holds
  task automatic wait_started(input int k, input int limit_ns);
    for (int s = 0; s < 4; s++)
      wait_taken(k, s, (frame_groups(inst_frame[k]) < 3) ? frame_groups(inst_frame[k]) : 3, limit_ns);
  endtask

  task automatic release_core_at_edge(input int edges);
    repeat (edges) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    last_core_reset = $realtime;
  endtask

  task automatic release_hclk_at_edge(input int edges);
    repeat (edges) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    last_hclk_reset = $realtime;
  endtask

  // Abort what the core holds: a core reset loses the frames in flight
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    last_core_reset = $realtime;
    for (int k = 0; k < inst_count; k++)
      if (inst_state[k] == OPEN)
        inst_state[k] = ABORTED;
    count_events.delete();
    done_since_reset = 0;
    irq_status_unknown = 1'b1;
  endtask

  // Reopen frames while the core is still in reset, so a beat waits at the first edge after it
  task automatic core_reset_pulse(input int edges, input int first, input int last);
    int k;
    @(posedge core_clk);
    #(core_period * (0.3 + 0.4 * ctl_random(100) / 100.0));
    core_reset_begin();
    note($sformatf("core reset for %0d cycles", edges));
    @(posedge core_clk);
    #(core_drive / 2.0);
    flush_sources();
    for (int f = first; f <= last; f++)
      k = open_frame(f);
    release_core_at_edge(edges - 1);
  endtask

  task automatic hclk_reset_pulse(input int edges);
    @(posedge hclk);
    #(hclk_period * (0.3 + 0.4 * ctl_random(100) / 100.0));
    hresetn = 1'b0;
    last_hclk_reset = $realtime;
    note($sformatf("hclk reset for %0d cycles", edges));
    ctrl_value = 32'd0;
    irq_enable_value = 32'd0;
    release_hclk_at_edge(edges);
  endtask

  // ---------------------------------------------------------------------------
  // Final checks
  // ---------------------------------------------------------------------------

  task automatic check_memory(input bit against_case);
    int missing;
    logic [31:0] addr;
    for (int k = 0; k < inst_count; k++)
      if (inst_state[k] == OPEN)
        fail($sformatf("instance %0d (frame %0d) never finished", k, inst_frame[k]));
      else if (inst_state[k] == DONE && inst_beats_left[k] != 0)
        fail($sformatf("instance %0d finished with %0d beats missing", k, inst_beats_left[k]));
    if (awq_addr.size() != 0 || wq_data.size() != 0 || bq_cycle.size() != 0)
      fail($sformatf("AXI left with %0d addresses, %0d data beats, %0d responses pending",
                     awq_addr.size(), wq_data.size(), bq_cycle.size()));
    if (!against_case)
      return;
    missing = 0;
    for (int i = 0; i < mem_count; i++) begin
      addr = mem_words[i][287:256];
      if (!memory.exists(addr)) begin
        missing++;
        if (missing < 4)
          fail($sformatf("memory beat %h never written", addr));
      end else if (!last_writer.exists(addr) || last_writer[addr] != final_frame[addr]) begin
        fail($sformatf("memory beat %h last written by frame %0d, the case ends with frame %0d",
                       addr, last_writer.exists(addr) ? last_writer[addr] : -1, final_frame[addr]));
      end else if (memory[addr] !== mem_words[i][255:0]) begin
        fail($sformatf("memory beat %h holds %h, mem.hex gives %h", addr, memory[addr], mem_words[i][255:0]));
      end
    end
    if (memory.size() != mem_count && !allow_stray)
      fail($sformatf("memory holds %0d beats, mem.hex %0d", memory.size(), mem_count));
    note($sformatf("memory compared: %0d beats, %0d bursts, %0d responses, up to %0d outstanding",
                   mem_count, aw_total, b_total, outstanding_max));
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Held transfers cut by a reset, and the order of release
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] reset_value_of(input int word);
    case (word)
      2: return 32'd15;
      5: return 32'haa;
      default: return 32'd0;
    endcase
  endfunction

  // Drop hresetn at once; the master resets with it and drives IDLE
  task automatic hclk_reset_now();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    last_hclk_reset = $realtime;
    ctrl_value = 32'd0;
    irq_enable_value = 32'd0;
  endtask

  // One held write: hresetn falls offset cycles after its address phase, inside the cycle at the
  // given fraction, and stays low for the given cycles. An offset of -1 cuts the address phase.
  task automatic held_write_reset(input int address_edge, input int offset, input int cycles,
                                  input real fraction, input bit first_cycle, input logic [5:0] target,
                                  input logic [31:0] value, input string where);
    logic [5:0] other;
    logic [31:0] other_value;
    logic [31:0] data;
    real when;

    // Reset, then the write in the first or second cycle after the release
    @(posedge hclk);
    #(hclk_period * 0.5);
    hclk_reset_now();
    release_hclk_at_edge(5);
    if (address_edge == 2) begin
      @(posedge hclk);
      #(hclk_drive);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = target;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;

    // Drop hresetn while the write is held, or later
    if (offset < 0) begin
      #(hclk_period * fraction - hclk_drive);
      hclk_reset_now();
    end else begin
      @(posedge hclk);
      if (ahb_hready !== 1'b1)
        fail($sformatf("%s: HREADY %b at the held write's address phase", where, ahb_hready));
      #(hclk_drive);
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hwdata = value;
      repeat (offset) @(posedge hclk);
      #(hclk_period * fraction - ((offset == 0) ? hclk_drive : 0.0));
      hclk_reset_now();
    end
    #(hclk_period * cycles);
    hresetn = 1'b1;
    last_hclk_reset = $realtime;

    // A write in the first cycle after the release, then the held word at its reset value. A
    // transfer in the first cycle would overwrite a stale held address, so the other cases leave
    // the bus idle with the held data on HWDATA, where a replay would write it.
    other = (target == REG_IRQ_ENABLE) ? REG_HEIGHT : REG_IRQ_ENABLE;
    other_value = (target == REG_IRQ_ENABLE) ? 32'h7 : 32'h1;
    if (!first_cycle) begin
      ahb_hwdata = value;
      repeat (2) @(posedge hclk);
      #(hclk_drive);
    end
    ahb_start_now = 1'b1;
    ahb_clear();
    ahb_add(1'b1, other, other_value, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, target, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, other, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    if (first_cycle)
      expect_first_cycle(where);
    else
      expect_early_waits(where);
    if (other == REG_IRQ_ENABLE)
      irq_enable_value = other_value;
    if (ahb_op_rdata[1] !== reset_value_of(target))
      fail($sformatf("%s: held write of %h to word 0x%02h replayed, it reads %h", where, value,
                     {target, 2'b00}, ahb_op_rdata[1]));
    if (ahb_op_rdata[2] !== other_value)
      fail($sformatf("%s: word 0x%02h reads %h, written %h after the release", where, {other, 2'b00},
                     ahb_op_rdata[2], other_value));

    // No other word changed; FRAME_COUNT counts from the last core reset
    for (int w = 0; w < 10; w++) begin
      if (w == REG_STATUS || w == other)
        continue;
      reg_read(w[5:0], data, when);
      if (w == REG_FRAME_COUNT && data !== (done_since_reset & 255))
        fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", where, data, done_since_reset & 255));
      else if (w != REG_FRAME_COUNT && data !== reset_value_of(w))
        fail($sformatf("%s: word 0x%02h reads %h, expected its reset value %h", where, w * 4, data,
                       reset_value_of(w)));
    end
  endtask

  // Writes from the first two cycles after an hclk reset, each cut by another hclk reset
  task automatic held_write_sweep();
    int cycles;
    int held;
    real fraction;
    logic [5:0] target [0:5];
    logic [31:0] value [0:5];
    string after;
    string where;

    target[0] = REG_HEIGHT; value[0] = 32'h5a5;
    target[1] = REG_WEIGHTS; value[1] = 32'h1b;
    target[2] = REG_IRQ_ENABLE; value[2] = 32'h3e;
    target[3] = REG_FRAME_BASE; value[3] = 32'h12345660;
    target[4] = REG_STRIPE; value[4] = 32'h3;
    target[5] = REG_RATE; value[5] = 32'h1;
    irq_status_unknown = 1'b1;
    held = 0;
    for (int address_edge = 1; address_edge <= 2; address_edge++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        for (int length = 0; length < 2; length++) begin
          for (int variant = 0; variant < 4; variant++) begin
            cycles = (length == 0) ? 4 : 5 + ctl_random(5);
            if (variant[0])
              fraction = 0.6 + 0.35 * ctl_random(100) / 100.0;
            else
              fraction = 0.3 + 0.15 * ctl_random(100) / 100.0;
            after = variant[1] ? "bus idle after" : "transfer at once";
            where = $sformatf("write at edge %0d, hresetn low from %0.2f into cycle %0d after it for %0d cycles, %s",
                              address_edge, fraction, offset, cycles, after);
            note(where);
            held_write_reset(address_edge, offset, cycles, fraction, !variant[1], target[held % 6],
                             value[held % 6], where);
            held++;
          end
        end
      end
    end
    note($sformatf("%0d held writes cut by an hclk reset", held));
  endtask

  real hclk_rise_time = 0.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // Release core_rst_n at the drive point of the given core_clk edge from now, with a beat offered
  // on every stream from the same moment
  task automatic release_core_with_beats(input int edges);
    repeat (edges - 1) @(posedge core_clk);
    for (int s = 0; s < 4; s++)
      src_hold[s] = 1'b0;
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    last_core_reset = $realtime;
    note($sformatf("core_rst_n released at %0.3f ns", $realtime));

    // Check that the first edge saw a beat on every stream
    @(posedge core_clk);
    if (pix_tvalid !== 4'b1111)
      fail($sformatf("tvalid %b at the first core_clk edge after core_rst_n rose, a beat was due on every stream",
                     pix_tvalid));
  endtask

  // The first hclk cycle: write HEIGHT and read it back with two reset values
  task automatic first_hclk_access(input int f, input string where);
    ahb_start_now = 1'b1;
    ahb_clear();
    ahb_add(1'b1, REG_HEIGHT, cfg_field(f, 2), HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_STRIPE, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_HEIGHT, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_WEIGHTS, 32'd0, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    expect_first_cycle(where);
    if (ahb_op_rdata[1] !== 32'd15 || ahb_op_rdata[2] !== cfg_field(f, 2) || ahb_op_rdata[3] !== 32'haa)
      fail($sformatf("%s: STRIPE, HEIGHT, WEIGHTS read %h %h %h, expected f %h aa", where, ahb_op_rdata[1],
                     ahb_op_rdata[2], ahb_op_rdata[3], cfg_field(f, 2)));
  endtask

  // Both resets low (from power-on, or dropped here), then released in the given order, with a
  // beat of frame f on every stream in the first core_clk cycle and an AHB access in the first
  // hclk cycle. The frame must come out whole, each beat taken once.
  task automatic reset_order_phase(input string order, input int f, input bit power_up);
    int k;
    int wait_edges;
    int taken_before [0:3];
    real fall_time;
    real release_time;
    real position;
    string where;

    // Both resets low, the frame waiting behind held sources
    if (power_up) begin
      wait (core_rst_n === 1'b0 && hresetn === 1'b0);
    end else begin
      @(posedge core_clk);
      #(core_period * (0.3 + 0.4 * ctl_random(100) / 100.0));
      core_reset_begin();
      hclk_reset_now();
    end
    fall_time = $realtime;
    note($sformatf("resets low at %0.3f ns, released %s", fall_time, order));
    for (int s = 0; s < 4; s++) begin
      src_hold[s] = 1'b1;
      taken_before[s] = handshakes[s];
    end
    k = open_frame(f);
    irq_status_unknown = 1'b1;

    // Release, at least 17 core_clk and 5 hclk edges after the fall
    case (order)
      "core_first": begin
        fork
          release_core_with_beats(17 + ctl_random(4));
          begin
            wait (core_rst_n === 1'b1);
            release_hclk_at_edge(1 + ctl_random(4));
            note($sformatf("hresetn released at %0.3f ns", $realtime));
            first_hclk_access(f, "first hclk cycle, core_rst_n released first");
          end
        join
      end
      "hclk_first": begin
        fork
          begin
            release_hclk_at_edge(5 + ctl_random(2));
            note($sformatf("hresetn released at %0.3f ns", $realtime));
            first_hclk_access(f, "first hclk cycle, hresetn released first");
          end
          begin
            wait (hresetn === 1'b1);
            wait_edges = 1 + ctl_random(6);
            while ($realtime + (wait_edges - 1) * core_period < fall_time + 16.0 * core_period)
              wait_edges++;
            release_core_with_beats(wait_edges);
          end
        join
      end
      "together": begin
        // Pick a core_clk edge whose drive point lies well inside an hclk cycle
        repeat (16 + ctl_random(4)) @(posedge core_clk);
        forever begin
          release_time = $realtime + core_period + core_drive;
          position = (release_time - hclk_rise_time) / hclk_period;
          position = position - $floor(position);
          if (release_time - fall_time > 5.0 * hclk_period && position > 0.2 && position < 0.8)
            break;
          @(posedge core_clk);
        end
        fork
          release_core_with_beats(1);
          begin
            @(posedge core_clk);
            #(core_drive);
            hresetn = 1'b1;
            last_hclk_reset = $realtime;
            note($sformatf("hresetn released at %0.3f ns, %0.2f into the hclk cycle", $realtime, position));
            first_hclk_access(f, "first hclk cycle, both resets released together");
          end
        join
      end
      default: begin
        fail($sformatf("unknown release order %s", order));
        return;
      end
    endcase

    // Every stream takes its first beat once the register slices are out of reset
    where = $sformatf("resets released %s", order);
    core_wait(10);
    for (int s = 0; s < 4; s++)
      if (handshakes[s] == taken_before[s])
        fail($sformatf("%s: stream %0d took no beat in the first 10 core_clk cycles", where, s));

    // Program and enable: the frame offered from the first cycle comes out whole
    reg_write(REG_IRQ_ENABLE, 32'h01);
    wait_idle(where, 500);
    program_config(f);
    enable_core();
    wait_instance(k, 20000);
    for (int s = 0; s < 4; s++)
      if (handshakes[s] - taken_before[s] != frame_end[s][f] - frame_begin[s][f] ||
          inst_taken[k][s] != frame_groups(f))
        fail($sformatf("%s: stream %0d had %0d handshakes for a frame of %0d beats", where, s,
                       handshakes[s] - taken_before[s], frame_end[s][f] - frame_begin[s][f]));
    reg_write(REG_CTRL, 32'd0);
    wait_idle(where, 500);
    note($sformatf("%s: frame %0d taken once on every stream and written", where, f));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Power-on: both resets from time 0
  task automatic power_on(input int core_edges, input int hclk_edges);
    fork
      release_core_at_edge(core_edges);
      release_hclk_at_edge(hclk_edges);
    join
    note($sformatf("resets released after %0d core and %0d hclk cycles", core_edges, hclk_edges));
  endtask

  task automatic start_case_frames(input int irq_bits);
    reg_write(REG_IRQ_ENABLE, irq_bits);
    wait_idle("after reset", 500);
    program_config(0);
    enable_core();
  endtask

  // Send every frame of the case, reprogramming where the configuration changes
  task automatic run_frames(input int held_back_frame);
    int k;
    int previous;
    previous = -1;
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && cfg_field(f, 5)[0]) begin
        if (f == held_back_frame) begin
          // Write the new configuration while the previous frame streams
          wait_taken(previous, 0, frame_groups(f - 1) / 8, 20000);
          program_config(f);
          note($sformatf("frame %0d configuration written with ENABLE at 1", f));
        end else begin
          // Disable while the previous frame drains, so STATUS is read during the drain
          wait_started(previous, 200000);
          change_config(f);
        end
      end
      k = open_frame(f);
      previous = k;
    end
    wait_all(400000);
  endtask

  task automatic test_workload();
    int k1;
    int k3;
    real pixels_per_cycle;
    real write_bits_per_cycle;
    int w_first;
    int w_last;
    start_case_frames(32'h01);
    run_frames(-1);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of workload", 500);
    final_irq_check("end of workload");
    check_memory(1'b1);

    // Throughput over frames 1 to 3 at the stream ports and on W
    if (frames >= 4) begin
      k1 = 1;
      k3 = 3;
      pixels_per_cycle = 0.0;
      for (int s = 0; s < 4; s++)
        pixels_per_cycle = pixels_per_cycle +
          4.0 * (3 * frame_groups(1)) / (inst_last_cycle[k3][s] - inst_first_cycle[k1][s] + 1);
      w_first = exp_count[0];
      w_last = exp_count[0] + exp_count[1] + exp_count[2] + exp_count[3] - 1;
      write_bits_per_cycle = 256.0 * (w_last - w_first + 1) / (w_cycle[w_last] - w_cycle[w_first] + 1);
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
      $display("FIGURE write_bits_per_cycle %0.3f", write_bits_per_cycle);
      if (pixels_per_cycle < 16.0)
        fail($sformatf("sustained input %0.3f pixels a cycle, below 16", pixels_per_cycle));
      if (write_bits_per_cycle < 256.0)
        fail($sformatf("sustained output %0.3f bits a cycle, below 256", write_bits_per_cycle));
    end
    $display("FIGURE cycles %0d", last_done_cycle);
  endtask

  // Random stalls and error responses; the case splits tiles at 4 KB
  task automatic test_rate83();
    aw_ready_percent = 70;
    w_ready_percent = 75;
    b_latency_min = 0;
    b_latency_max = 20;
    bubble_percent = 10;
    bubble_max = 4;
    resp_plan[frame_bursts[0] + 5] = 2'b10;
    resp_plan[frame_bursts[0] + 9] = 2'b11;
    start_case_frames(32'h03);
    run_frames(-1);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of rate83", 500);
    if (error_events.size() != 2)
      fail($sformatf("%0d error responses sent, 2 planned", error_events.size()));
    final_irq_check("end of rate83");
    check_memory(1'b1);
  endtask

  task automatic test_widths();
    aw_ready_percent = 85;
    w_ready_percent = 80;
    b_latency_max = 8;
    bubble_percent = 30;
    bubble_max = 6;
    start_case_frames(32'h01);
    run_frames(-1);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of widths", 500);
    final_irq_check("end of widths");
    check_memory(1'b1);
  endtask

  task automatic test_content();
    aw_ready_percent = 90;
    w_ready_percent = 90;
    b_latency_max = 4;
    bubble_percent = 10;
    bubble_max = 3;
    start_case_frames(32'h01);
    run_frames(2);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of content", 500);
    final_irq_check("end of content");
    check_memory(1'b1);
  endtask

  // Wait until no stream has taken a beat of instance k for 400 core_clk cycles
  task automatic wait_intake_stopped(input int k);
    int still;
    int last_taken [0:3];
    bit moved;
    for (int s = 0; s < 4; s++)
      last_taken[s] = -1;
    still = 0;
    while (still < 400) begin
      @(posedge core_clk);
      moved = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (inst_taken[k][s] != last_taken[s])
          moved = 1'b1;
        last_taken[s] = inst_taken[k][s];
      end
      still = moved ? 0 : still + 1;
    end
  endtask

  // W held from a frame start on all four streams, then one stream alone with W held, then long
  // W stalls
  task automatic test_stalls();
    int k;
    int held;
    int total;
    int plain;
    int extended;
    start_case_frames(32'h01);
    aw_ready_percent = 80;
    w_ready_percent = 80;

    // Hold WREADY low from the first frame's start, with every stream offering beats
    w_force_low = 1'b1;
    k = open_frame(0);
    wait_intake_stopped(k);
    total = 0;
    plain = 0;
    extended = 0;
    for (int s = 0; s < 4; s++) begin
      total = total + inst_taken[k][s];
      if (inst_taken[k][s] == 258)
        plain++;
      else if (inst_taken[k][s] == 274)
        extended++;
    end
    note($sformatf("streams took %0d %0d %0d %0d beats of frame 0 with W held from its start, %0d in all",
                   inst_taken[k][0], inst_taken[k][1], inst_taken[k][2], inst_taken[k][3], total));
    if (plain != 3 || extended != 1)
      fail($sformatf("streams took %0d %0d %0d %0d beats with W held from the frame start, expected 258 on three and 274 on one",
                     inst_taken[k][0], inst_taken[k][1], inst_taken[k][2], inst_taken[k][3]));
    if (total != 1048)
      fail($sformatf("streams took %0d beats together with W held from the frame start, expected 1048", total));
    if (inst_beats_left[k] != exp_count[0])
      fail("W beats of frame 0 written while WREADY was low");

    // Release W and let the frame drain
    w_force_low = 1'b0;
    wait_instance(k, 100000);

    // Stream 0 alone with W and AW held
    w_force_low = 1'b1;
    aw_force_low = 1'b1;
    for (int s = 1; s < 4; s++) begin
      src_pause_inst[s] = inst_count;
      src_pause_cycles[s] = 6000;
    end
    k = open_frame(1);
    wait_intake_stopped(k);
    held = inst_taken[k][0];
    note($sformatf("stream 0 took %0d beats of frame 1 with W held (16 tiles are %0d beats)", held,
                   16 * 16));
    if (held < 256)
      fail($sformatf("stream 0 stopped after %0d beats with W held, 16 tile slots need 256", held));
    if (inst_beats_left[k] != exp_count[1])
      fail("W beats of frame 1 written while WREADY was low");

    // Long random W stalls while stream 0 refills the slots
    w_force_low = 1'b0;
    aw_force_low = 1'b0;
    long_stall_percent = 4;
    long_stall_min = 500;
    long_stall_max = 2500;
    bubble_percent = 15;
    bubble_max = 8;
    k = open_frame(2);
    k = open_frame(3);
    wait_all(400000);
    long_stall_percent = 0;
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of stalls", 500);
    final_irq_check("end of stalls");
    check_memory(1'b1);
  endtask

  // Framing errors, one frame at a time so that each frame's bits are known
  task automatic test_framing();
    int k;
    logic [31:0] value;
    real when;
    framing_run = 1;
    auto_service = 1'b0;
    bubble_percent = 10;
    bubble_max = 3;
    w_ready_percent = 90;
    start_case_frames(32'h3C);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && cfg_field(f, 5)[0])
        change_config(f);
      k = open_frame(f);
      wait_instance(k, 100000);
      hclk_wait(40);
      if (irq !== (irq_words[f][5:2] != 0))
        fail($sformatf("frame %0d: irq %b with FRAME_ERROR bits %b expected and IRQ_ENABLE %h",
                       f, irq, irq_words[f][5:2], irq_enable_value));
      reg_read(REG_IRQ_STATUS, value, when);
      if (value[5:2] != irq_words[f][5:2])
        fail($sformatf("frame %0d: FRAME_ERROR %b, expected %b", f, value[5:2], irq_words[f][5:2]));
      if (!value[0])
        fail($sformatf("frame %0d: FRAME_DONE not set", f));
      if (value[1])
        fail($sformatf("frame %0d: AXI_ERROR set", f));
      reg_write(REG_IRQ_STATUS, value);
      hclk_wait(3);
      if (irq !== 1'b0)
        fail($sformatf("frame %0d: irq stays high after the clear", f));
      expect_reg(REG_FRAME_COUNT, f + 1, "framing");
    end
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of framing", 500);
    final_irq_check("end of framing");
    check_memory(1'b1);
  endtask

  // Register map, AHB protocol, interrupts and the frame count
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first_status;
    real when;
    int k;
    int reset_value [0:9];
    int rw_mask [0:9];
    logic [31:0] pattern [0:3];

    // First access as soon as both resets are released: no configuration has reached the core yet
    ahb_start_now = 1'b1;
    reg_read(REG_STATUS, first_status, when);
    expect_early_waits("STATUS read after power-on");
    if (first_status != 32'd0)
      fail($sformatf("STATUS %h at the first read after reset, expected 0", first_status));

    // Reset values of all 64 words
    reset_value[0] = 0; rw_mask[0] = 32'h1;
    reset_value[1] = 0; rw_mask[1] = 32'h1;
    reset_value[2] = 15; rw_mask[2] = 32'hF;
    reset_value[3] = 0; rw_mask[3] = 32'hFFF;
    reset_value[4] = 0; rw_mask[4] = 32'hFFFFFFE0;
    reset_value[5] = 32'hAA; rw_mask[5] = 32'hFF;
    reset_value[6] = 0; rw_mask[6] = 0;
    reset_value[7] = 0; rw_mask[7] = 0;
    reset_value[8] = 0; rw_mask[8] = 32'h3F;
    reset_value[9] = 0; rw_mask[9] = 0;
    for (int w = 0; w < 64; w++) begin
      if (w == REG_STATUS)
        continue;
      expect_reg(w[5:0], (w < 10) ? reset_value[w] : (w == REG_ID) ? ID_VALUE : 0, "reset value");
    end
    wait_idle("after reset", 500);
    expect_reg(REG_STATUS, 32'h5, "idle after reset");

    // Read and write every field bit both ways
    pattern[0] = 32'hFFFFFFFF;
    pattern[1] = 32'h00000000;
    pattern[2] = 32'hA5A5A5A5;
    pattern[3] = 32'h5A5A5A5A;
    for (int p = 0; p < 4; p++) begin
      for (int w = 1; w < 10; w++)
        if (rw_mask[w] != 0)
          reg_write(w[5:0], pattern[p]);
      for (int w = 1; w < 10; w++)
        if (rw_mask[w] != 0)
          expect_reg(w[5:0], pattern[p] & rw_mask[w], "read back");
    end
    reg_write(REG_IRQ_ENABLE, 32'd0);
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    expect_reg(REG_CTRL, 32'd0, "CTRL bit 0 only");

    // Read-only words and unmapped words ignore writes, and nothing aliases
    for (int w = 1; w < 6; w++)
      reg_write(w[5:0], 32'h0);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_write(REG_FRAME_COUNT, 32'hFFFFFFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write of zero");
    reg_write(REG_ID, 32'hFFFFFFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write of ones");
    for (int w = 10; w < 64; w++)
      reg_write(w[5:0], 32'hFFFFFFFF);
    for (int w = 11; w < 64; w++)
      expect_reg(w[5:0], 32'd0, "unmapped word");
    expect_reg(REG_ID, ID_VALUE, "after unmapped writes");
    for (int w = 0; w < 6; w++)
      expect_reg(w[5:0], 32'd0, "after unmapped writes");
    expect_reg(REG_IRQ_ENABLE, 32'd0, "after unmapped writes");
    expect_reg(REG_IRQ_STATUS, 32'd0, "after unmapped writes");
    expect_reg(REG_FRAME_COUNT, 32'd0, "after unmapped writes");

    // Transfers that must be ignored: not selected, IDLE, BUSY
    ahb_clear();
    ahb_add(1'b1, REG_IRQ_ENABLE, 32'h3F, HTRANS_NONSEQ, 1'b0);
    ahb_add(1'b1, REG_IRQ_ENABLE, 32'h3F, HTRANS_IDLE, 1'b1);
    ahb_add(1'b1, REG_IRQ_ENABLE, 32'h3F, HTRANS_BUSY, 1'b1);
    ahb_run();
    expect_reg(REG_IRQ_ENABLE, 32'd0, "write without a transfer");

    // Back to back: write then read of one word, a SEQ write, reads in a row
    ahb_clear();
    ahb_add(1'b1, REG_HEIGHT, 32'h123, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_HEIGHT, 32'h0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b1, REG_HEIGHT, 32'h456, HTRANS_SEQ, 1'b1);
    ahb_add(1'b0, REG_HEIGHT, 32'h0, HTRANS_SEQ, 1'b1);
    ahb_add(1'b0, REG_WEIGHTS, 32'h0, HTRANS_SEQ, 1'b1);
    ahb_add(1'b1, REG_WEIGHTS, 32'h1B, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_WEIGHTS, 32'h0, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    if (ahb_op_rdata[1] != 32'h123 || ahb_op_rdata[3] != 32'h456 || ahb_op_rdata[4] != 32'h0 ||
        ahb_op_rdata[6] != 32'h1B)
      fail($sformatf("back-to-back reads gave %h %h %h %h, expected 123 456 0 1b",
                     ahb_op_rdata[1], ahb_op_rdata[3], ahb_op_rdata[4], ahb_op_rdata[6]));

    // Frames with the interrupt masked: FRAME_DONE set, irq low
    wait_idle("before frames", 500);
    program_config(0);
    enable_core();
    k = open_frame(0);
    wait_instance(k, 50000);
    hclk_wait(40);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    expect_reg(REG_IRQ_STATUS, 32'h1, "frame done, masked");
    expect_reg(REG_FRAME_COUNT, 32'h1, "one frame");

    // AHB wait state of another slave: the held address phase is taken once
    @(posedge hclk);
    #(hclk_drive);
    other_ready = 1'b0;
    ahb_hwdata = 32'hFFFFFFFF;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_IRQ_STATUS;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #(hclk_drive);
    other_ready = 1'b1;
    @(posedge hclk);
    #(hclk_drive);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
    @(posedge hclk);
    expect_reg(REG_IRQ_STATUS, 32'h1, "write held by HREADY low");
    ahb_clear();
    ahb_add(1'b1, REG_IRQ_STATUS, 32'hFFFFFFFF, HTRANS_NONSEQ, 1'b0);
    ahb_run();
    expect_reg(REG_IRQ_STATUS, 32'h1, "W1C without select");

    // Enable, clear by write-one, and the level of irq
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h1, "W1C of zero");
    reg_write(REG_IRQ_ENABLE, 32'h3E);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("irq high with FRAME_DONE masked");
    reg_write(REG_IRQ_ENABLE, 32'h01);
    hclk_wait(3);
    if (irq !== 1'b1)
      fail("irq low with FRAME_DONE set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("irq high after FRAME_DONE cleared");
    expect_reg(REG_IRQ_STATUS, 32'h0, "after clear");
    last_irq_clear = $realtime;

    // Frames back to back until FRAME_COUNT wraps
    for (int i = 0; i < 263; i++)
      k = open_frame((i + 1) % frames);
    wait_all(2000000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("after 264 frames", 500);
    final_irq_check("after 264 frames");
    check_memory(1'b1);
  endtask

  // ENABLE falls in mid-frame, an hclk reset in mid-frame, and hclk resets that cut held writes
  task automatic test_hreset();
    int k;
    logic [31:0] value;
    real when;
    aw_ready_percent = 90;
    w_ready_percent = 85;
    b_latency_max = 6;
    start_case_frames(32'h01);
    k = open_frame(0);
    k = open_frame(1);
    k = open_frame(2);

    // Disable while frame 1 streams: frame 1 completes, frame 2 waits
    wait_taken(1, 0, frame_groups(1) / 3, 50000);
    reg_write(REG_CTRL, 32'd0);
    note("ENABLE cleared in mid-frame");
    wait_idle("after ENABLE fell", 4000);
    if (inst_state[1] != DONE)
      fail("STATUS idle before frame 1 finished");
    wait_instance(1, 100000);
    core_wait(1500);
    for (int s = 0; s < 4; s++)
      if (inst_taken[2][s] > 2)
        fail($sformatf("frame 2 started on stream %0d while ENABLE was 0 (%0d beats)", s, inst_taken[2][s]));
    if (inst_beats_left[2] != exp_count[2])
      fail("frame 2 written while ENABLE was 0");
    expect_reg(REG_FRAME_COUNT, 32'd2, "after ENABLE fell");
    enable_core();
    k = open_frame(3);

    // hclk reset while frame 2 streams: it acts as ENABLE falling
    wait_taken(2, 0, frame_groups(2) / 2, 50000);
    hclk_reset_pulse(4 + ctl_random(4));

    // Transfers from the first cycle on are held until the register file is out of reset
    ahb_start_now = 1'b1;
    ahb_clear();
    ahb_add(1'b1, REG_HEIGHT, 32'h5, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b1, REG_WEIGHTS, 32'h1B, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b1, REG_IRQ_ENABLE, 32'h21, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_STATUS, 32'h0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_STRIPE, 32'h0, HTRANS_NONSEQ, 1'b1);
    ahb_add(1'b0, REG_HEIGHT, 32'h0, HTRANS_NONSEQ, 1'b1);
    ahb_run();
    expect_first_cycle("HEIGHT write after the hclk reset");
    for (int i = 1; i < 6; i++)
      if (ahb_op_waits[i] != 0)
        fail($sformatf("transfer %0d after the hclk reset took %0d wait states", i, ahb_op_waits[i]));
    if (ahb_op_rdata[3][0])
      fail($sformatf("STATUS %h idle just after the hclk reset, frame 2 in flight", ahb_op_rdata[3]));
    if (ahb_op_rdata[4] != 32'd15)
      fail($sformatf("STRIPE %h just after the hclk reset, expected its reset value f", ahb_op_rdata[4]));
    if (ahb_op_rdata[5] != 32'h5)
      fail($sformatf("HEIGHT %h read back, written 5 in the first cycle after the hclk reset", ahb_op_rdata[5]));
    expect_reg(REG_WEIGHTS, 32'h1B, "WEIGHTS written just after the hclk reset");
    reg_read(REG_IRQ_ENABLE, value, when);
    if (value != 32'h21)
      fail($sformatf("IRQ_ENABLE %h read back, written 21 just after the hclk reset", value));
    irq_enable_value = value & 32'h3F;
    reg_write(REG_IRQ_ENABLE, 32'h01);
    irq_status_unknown = 1'b1;

    // Frame 2 finishes, frame 3 waits for the new enable
    wait_idle("after hclk reset", 4000);
    if (inst_state[2] != DONE)
      fail("STATUS idle before frame 2 finished");
    core_wait(1000);
    for (int s = 0; s < 4; s++)
      if (inst_taken[3][s] > 2)
        fail($sformatf("frame 3 started on stream %0d after the hclk reset", s));
    reg_read(REG_FRAME_COUNT, value, when);
    if (value != 3)
      fail($sformatf("FRAME_COUNT %0d after the hclk reset, 3 frames done since the core reset", value));
    program_config(3);
    enable_core();
    wait_all(200000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of hreset", 500);

    // hclk resets that cut writes held after an hclk reset
    held_write_sweep();

    // hclk reset while idle, with a read in its first cycle
    hclk_reset_pulse(4);
    ahb_start_now = 1'b1;
    reg_read(REG_STRIPE, value, when);
    expect_first_cycle("STRIPE read after the second hclk reset");
    if (value != 32'd15)
      fail($sformatf("STRIPE %h in the first cycle after the second hclk reset, expected f", value));
    reg_write(REG_IRQ_ENABLE, 32'h01);
    irq_status_unknown = 1'b1;
    wait_idle("after the second hclk reset", 4000);
    final_irq_check("end of hreset");
    check_memory(1'b1);
  endtask

  // Core reset alone in mid-traffic and in mid-burst
  task automatic test_core_reset();
    int k;
    logic [31:0] value;
    real when;
    aw_ready_percent = 90;
    w_ready_percent = 80;
    b_latency_max = 6;
    bubble_percent = 5;
    bubble_max = 3;
    start_case_frames(32'h01);
    for (int f = 0; f < frames; f++)
      k = open_frame(f);

    // In mid-frame: frames 1 on are sent again, the configuration comes back by itself
    wait_taken(1, 0, 100 + ctl_random(frame_groups(1) - 200), 100000);
    core_reset_pulse(16 + ctl_random(8), 1, frames - 1);
    read_status(value, "first read after core reset");
    wait_instance(inst_count - 1, 400000);
    expect_frame_count(frames - 1, "frames since the core reset");

    // In mid-burst: two beats of four taken, then the reset
    reg_write(REG_IRQ_STATUS, 32'h3F);
    irq_status_unknown = 1'b0;
    last_irq_clear = $realtime;
    for (int f = 0; f < frames; f++)
      k = open_frame(f);
    wait_taken(inst_count - 2, 0, 64, 100000);
    w_freeze_armed = 1'b1;
    while (!w_freeze_hit)
      @(posedge core_clk);
    core_wait(5);
    core_reset_pulse(16, frames - 2, frames - 1);
    w_freeze_hit = 1'b0;
    wait_all(400000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of core_reset", 500);
    final_irq_check("end of core_reset");
    check_memory(1'b1);
  endtask

  // Power-on from a random start with core_rst_n released first, both resets again released
  // hresetn first and together, then resets at their minimum lengths, alone and together
  task automatic test_resets();
    int k;
    int first;
    logic [31:0] value;
    real when;
    reset_order_phase("core_first", 0, 1'b1);
    reset_order_phase("hclk_first", 1 % frames, 1'b0);
    reset_order_phase("together", 2 % frames, 1'b0);

    start_case_frames(32'h01);
    first = inst_count;
    for (int i = 0; i < 3; i++)
      for (int f = 0; f < frames; f++)
        k = open_frame(f);
    wait_taken(first + 1, 0, 5 + ctl_random(20), 50000);

    // Core alone
    core_reset_pulse(16, 0, frames - 1);
    wait_all(200000);
    expect_frame_count(frames, "frames since the core reset");

    // hclk alone: the frame finishes, the next waits for the register file
    for (int f = 0; f < frames; f++)
      k = open_frame(f);
    wait_taken(inst_count - 2, 0, 4 + ctl_random(20), 50000);
    hclk_reset_pulse(4);
    ahb_start_now = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h01);
    expect_first_cycle("IRQ_ENABLE write after the hclk reset");
    irq_status_unknown = 1'b1;
    read_status(value, "first read after hclk reset");
    expect_reg(REG_IRQ_ENABLE, 32'h01, "IRQ_ENABLE written in the first cycle after the hclk reset");
    wait_idle("after hclk reset", 4000);
    program_config(0);
    enable_core();
    wait_all(200000);

    // Both together
    for (int f = 0; f < frames; f++)
      k = open_frame(f);
    wait_taken(inst_count - 2, 0, 4 + ctl_random(20), 50000);
    fork
      core_reset_pulse(16, 0, frames - 1);
      begin
        hclk_reset_pulse(4);
        ahb_start_now = 1'b1;
        reg_read(REG_STRIPE, value, when);
      end
    join
    expect_first_cycle("STRIPE read after both resets");
    if (value != 32'd15)
      fail($sformatf("STRIPE %h in the first cycle after both resets, expected f", value));
    read_status(value, "first read after both resets");
    reg_write(REG_IRQ_ENABLE, 32'h01);
    wait_idle("after both resets", 4000);
    expect_reg(REG_FRAME_COUNT, 32'd0, "after both resets");
    program_config(0);
    enable_core();
    wait_all(200000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of resets", 500);
    final_irq_check("end of resets");
    check_memory(1'b1);
  endtask

  // Resets that land in every core cycle of a configuration transfer
  task automatic test_sweep();
    int k;
    int span;
    int kind;
    real start;
    logic [31:0] value;
    real when;
    start_case_frames(32'h01);
    k = open_frame(0);
    wait_instance(k, 50000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("before the sweep", 500);

    // Length of one transfer, as STATUS shows it
    start = $realtime;
    reg_write(REG_WEIGHTS, cfg_field(0, 4));
    wait_idle("transfer length", 500);
    span = int'(($realtime - start) / core_period) + 4;
    note($sformatf("a configuration transfer takes at most %0d core cycles", span));

    for (int offset = 0; offset <= span; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        // Start a transfer, then reset in its offset-th core cycle
        if (offset & 1)
          reg_write(REG_FRAME_BASE, cfg_field(0, 3) ^ 32'h00100000);
        else
          reg_write(REG_WEIGHTS, cfg_field(0, 4));
        #(offset * core_period);
        if (kind == 0) begin
          core_reset_begin();
          release_core_at_edge(16);
        end else if (kind == 1) begin
          hresetn = 1'b0;
          last_hclk_reset = $realtime;
          ctrl_value = 0;
          irq_enable_value = 0;
          release_hclk_at_edge(4);
        end else begin
          core_reset_begin();
          hresetn = 1'b0;
          last_hclk_reset = $realtime;
          ctrl_value = 0;
          irq_enable_value = 0;
          fork
            release_core_at_edge(16);
            release_hclk_at_edge(4);
          join
        end

        // Recover, then one frame must come out whole
        if (kind != 0) begin
          reg_write(REG_IRQ_ENABLE, 32'h01);
          expect_early_waits($sformatf("sweep offset %0d kind %0d", offset, kind));
          expect_reg(REG_IRQ_ENABLE, 32'h01, $sformatf("sweep offset %0d kind %0d", offset, kind));
        end
        irq_status_unknown = 1'b1;
        if (kind != 0 || (offset & 1))
          program_config(0);
        wait_idle($sformatf("sweep offset %0d kind %0d", offset, kind), 2000);
        reg_read(REG_FRAME_COUNT, value, when);
        if (kind != 1 && value != 0)
          fail($sformatf("sweep offset %0d kind %0d: FRAME_COUNT %0d after a core reset", offset, kind, value));
        enable_core();
        k = open_frame(ctl_random(frames));
        wait_instance(k, 50000);
        reg_write(REG_CTRL, 32'd0);
        wait_idle($sformatf("sweep offset %0d kind %0d done", offset, kind), 2000);
      end
    end
    note("sweep finished");

    // End with the case in order
    reg_write(REG_IRQ_STATUS, 32'h3F);
    irq_status_unknown = 1'b0;
    enable_core();
    for (int f = 0; f < frames; f++)
      k = open_frame(f);
    wait_all(100000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of sweep", 500);
    final_irq_check("end of sweep");
    check_memory(1'b1);
  endtask

  // Streams past what their register slices hold, that is, streams that have started a frame
  function automatic int streams_started(input int k);
    int count;
    count = 0;
    for (int s = 0; s < 4; s++)
      if (inst_taken[k][s] > 2)
        count++;
    return count;
  endfunction

  // Stream 0 done with frame k and offering the first beat of frame next, streams 1 to 3 stopped
  // at the last beat of frame k
  task automatic wait_out_of_step(input int k, input int next, input int limit_ns);
    real start;
    int f;
    f = inst_frame[k];
    start = $realtime;
    forever begin
      @(posedge core_clk);
      if (inst_taken[k][0] == frame_groups(f) && src_inst[0] == next &&
          src_ptr[0] >= frame_first[0][inst_frame[next]] &&
          inst_taken[k][1] == frame_groups(f) - 1 && inst_taken[k][2] == frame_groups(f) - 1 &&
          inst_taken[k][3] == frame_groups(f) - 1 && !src_offer[1] && !src_offer[2] && !src_offer[3])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("streams not out of step: frame %0d taken %0d %0d %0d %0d of %0d beats", k,
                       inst_taken[k][0], inst_taken[k][1], inst_taken[k][2], inst_taken[k][3], frame_groups(f)));
        return;
      end
    end
  endtask

  // A frame that started must have started on every stream
  task automatic check_in_step(input int k, input string where);
    int started;
    started = streams_started(k);
    if (started != 0 && started != 4)
      fail($sformatf("%s: instance %0d started on %0d of 4 streams (taken %0d %0d %0d %0d)", where, k, started,
                     inst_taken[k][0], inst_taken[k][1], inst_taken[k][2], inst_taken[k][3]));
    if (started != 0 && inst_state[k] != DONE)
      fail($sformatf("%s: instance %0d started but not done at idle", where, k));
  endtask

  // Streams out of step at a frame start, and ENABLE cleared while a frame's first beats arrive
  task automatic test_frame_start();
    int k;
    int next;
    int f;
    int outcome [0:2][0:1];
    int release_delay [0:8];
    int step;
    real first_idle;
    logic [31:0] value;
    real when;
    string where;

    for (int i = 0; i < 3; i++) begin
      outcome[i][0] = 0;
      outcome[i][1] = 0;
    end
    release_delay[0] = 0;
    release_delay[1] = 4;
    release_delay[2] = 8;
    release_delay[3] = 11;
    release_delay[4] = 14;
    release_delay[5] = 17;
    release_delay[6] = 20;
    release_delay[7] = 25;
    release_delay[8] = 40;
    aw_ready_percent = 90;
    w_ready_percent = 90;
    b_latency_max = 4;
    start_case_frames(32'h01);
    step = 0;

    // Stream 0 offers frame N + 1 while streams 1 to 3 are inside frame N, then ENABLE falls
    // (kind 0) or hclk is reset alone (kind 1), and streams 1 to 3 go on some cycles apart
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < 9; d++) begin
        where = $sformatf("out of step, kind %0d, streams released at %0d", kind, release_delay[d]);
        f = d % frames;
        for (int s = 1; s < 4; s++) begin
          src_stop_inst[s] = inst_count;
          src_stop_ptr[s] = frame_end[s][f] - 1;
        end
        k = open_frame(f);
        next = open_frame((f + 1) % frames);
        wait_out_of_step(k, next, 20000);
        core_wait(20);
        fork
          begin
            core_wait(10);
            if (kind == 0) begin
              reg_write(REG_CTRL, 32'd0);
            end else begin
              hclk_reset_pulse(4);
              ahb_start_now = 1'b1;
              if (d % 2 == 0) begin
                reg_read(REG_FRAME_BASE, value, when);
                if (value != 32'd0)
                  fail($sformatf("%s: FRAME_BASE %h in the first cycle after the hclk reset, expected 0",
                                 where, value));
              end else begin
                reg_write(REG_IRQ_ENABLE, 32'h01);
              end
              expect_first_cycle(where);
            end
          end
          begin
            core_wait(release_delay[d]);
            for (int s = 1; s < 4; s++)
              src_stop_inst[s] = -1;
          end
        join
        if (kind == 1) begin
          irq_status_unknown = 1'b1;
          if (d % 2 == 0)
            reg_write(REG_IRQ_ENABLE, 32'h01);
          else
            expect_reg(REG_IRQ_ENABLE, 32'h01, where);
        end

        // Drained and idle, every started frame done on all four streams
        wait_idle(where, 4000);
        core_wait(300);
        if (inst_state[k] != DONE)
          fail($sformatf("%s: frame N not done at idle", where));
        check_in_step(next, where);
        read_status(value, where);
        if (!value[0])
          fail($sformatf("%s: STATUS %h no longer idle", where, value));
        expect_frame_count(done_since_reset, where);
        outcome[kind][streams_started(next) == 4]++;
        note($sformatf("%s: frame N + 1 %s", where, (streams_started(next) == 4) ? "taken" : "held back"));

        // A new base takes effect in the next frame
        step++;
        base_offset = 32'h00100000 * step;
        if (streams_started(next) == 0)
          inst_offset[next] = base_offset;
        if (kind == 0)
          reg_write(REG_FRAME_BASE, cfg_field(inst_frame[next], 3) + base_offset);
        else
          program_config(inst_frame[next]);
        enable_core();
        if (streams_started(next) != 0)
          next = open_frame(inst_frame[next]);
        wait_instance(next, 20000);
      end
    end
    note($sformatf("frame N + 1 taken with ENABLE cleared in %0d of 9 cases, with hclk reset in %0d of 9",
                   outcome[0][1], outcome[1][1]));

    // ENABLE cleared around the first beats of a frame, with STATUS read in every cycle after
    for (int d = 0; d < 20; d++) begin
      where = $sformatf("ENABLE cleared, beats offered at core cycle %0d", d);
      f = d % frames;
      wait_enabled(where, 100);
      core_wait(30);
      for (int s = 0; s < 4; s++)
        src_hold[s] = 1'b1;
      k = open_frame(f);
      ahb_clear();
      ahb_add(1'b1, REG_CTRL, 32'd0, HTRANS_NONSEQ, 1'b1);
      for (int r = 0; r < 24; r++)
        ahb_add(1'b0, REG_STATUS, 32'd0, HTRANS_NONSEQ, 1'b1);
      fork
        ahb_run();
        begin
          core_wait(d);
          for (int s = 0; s < 4; s++)
            src_hold[s] = 1'b0;
        end
      join
      ctrl_value = 32'd0;

      // IDLE is 1 only once a started frame is done, and no frame starts after it
      first_idle = -1.0;
      for (int r = 1; r < ahb_count; r++) begin
        value = ahb_op_rdata[r];
        if (value[31:3] != 0 || (value[0] && (value[1] || !value[2])))
          fail($sformatf("%s: STATUS %h", where, value));
        if (value[0] && first_idle < 0.0)
          first_idle = ahb_op_time[r];
      end
      if (first_idle < 0.0) begin
        wait_idle(where, 4000);
        first_idle = $realtime;
      end
      core_wait(300);
      check_in_step(k, where);
      if (streams_started(k) != 0 && !(inst_done_time[k] >= 0.0 && inst_done_time[k] <= first_idle))
        fail($sformatf("%s: STATUS.IDLE read 1 at %0.1f ns, the frame started at %0.1f ns and was done at %0.1f ns",
                       where, first_idle, inst_start_time[k], inst_done_time[k]));
      outcome[2][streams_started(k) == 4]++;
      note($sformatf("%s: frame %s, STATUS.IDLE first read at %0.1f ns", where,
                     (streams_started(k) == 4) ? "taken" : "held back", first_idle));

      // The next frame takes the new base
      step++;
      base_offset = 32'h00100000 * step;
      if (streams_started(k) == 0)
        inst_offset[k] = base_offset;
      reg_write(REG_FRAME_BASE, cfg_field(f, 3) + base_offset);
      enable_core();
      if (streams_started(k) != 0)
        k = open_frame(f);
      wait_instance(k, 20000);
    end
    note($sformatf("frame taken in %0d of 20 cases with ENABLE cleared as its beats arrived", outcome[2][1]));
    for (int i = 0; i < 3; i++)
      if (outcome[i][0] == 0 || outcome[i][1] == 0)
        fail($sformatf("case group %0d never saw the frame both taken and not taken (%0d, %0d)", i,
                       outcome[i][1], outcome[i][0]));

    // End with the case in order at its own base
    base_offset = 32'd0;
    reg_write(REG_CTRL, 32'd0);
    wait_idle("before the last frames", 500);
    program_config(0);
    enable_core();
    for (int i = 0; i < frames; i++)
      k = open_frame(i);
    wait_all(100000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of frame_start", 500);
    final_irq_check("end of frame_start");
    check_memory(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS.IDLE around short ENABLE pulses, configuration transfers and core resets
  // ---------------------------------------------------------------------------

  int line_frame = -1;
  int waiting_inst = -1;

  // The first line of frame 0 as a frame of its own (HEIGHT 0). The slices never see HEIGHT, so
  // the line's codes are those of the case.
  task automatic add_line_frame();
    int f;
    int k;
    int tile_bits;
    logic [1023:0] tile;
    logic [139:0] word;
    logic [31:0] address;

    f = frames;
    line_frame = f;
    if (frame_tiles(0) != 1 || frame_tile_bytes(0) != 128)
      fail("line frame: frame 0 of the case must have one 128-byte tile a line");
    for (int field = 0; field < 6; field++)
      cfg_words[6 * f + field] = cfg_words[field];
    cfg_words[6 * f + 2] = 32'd0;
    exp_first[f] = exp_total;
    exp_count[f] = 0;
    frame_bursts[f] = 4;
    for (int s = 0; s < 4; s++) begin
      frame_begin[s][f] = frame_first[s][0];
      frame_first[s][f] = frame_first[s][0];
      frame_end[s][f] = frame_first[s][0] + 16;
      if (!beat_word(s, frame_first[s][f] + 15)[128])
        fail($sformatf("line frame: beat 15 of stream %0d has no tlast", s));

      // Join the tile from the line's 16 group codes
      tile = '0;
      tile_bits = 0;
      for (int g = 0; g < 16; g++) begin
        word = code_word(s, g);
        tile = tile | ({896'd0, word[127:0]} << tile_bits);
        tile_bits = tile_bits + int'(word[135:128]);
      end
      address = cfg_field(f, 3) + 128 * s;
      for (int b = 0; b < 4; b++) begin
        k = exp_total;
        exp_addr[k] = address + 32 * b;
        exp_data[k] = tile[256 * b +: 256];
        exp_stripe[k] = s;
        exp_line[k] = 0;
        exp_tile[k] = 0;
        exp_beat[k] = b;
        exp_tile_beats[k] = 4;
        exp_lookup[lookup_key(f, exp_addr[k])] = k;
        exp_total++;
        exp_count[f]++;
      end
    end
    note($sformatf("line frame: 16 beats a stream, %0d writes", exp_count[f]));
  endtask

  // Value of a configuration word as the line frame programs it
  function automatic logic [31:0] line_config(input logic [5:0] addr);
    return cfg_field(line_frame, int'(addr) - 1) + ((addr == REG_FRAME_BASE) ? base_offset : 32'd0);
  endfunction

  // Shift hclk against core_clk by a random part of a core_clk period, stretching one half cycle
  task automatic shift_phase();
    @(posedge hclk);
    hclk_delay = core_period * ctl_random(1000) / 1000.0;
    hclk_wait(3);
  endtask

  task automatic set_core_period(input real period);
    @(posedge core_clk);
    core_period = period;
    core_drive = period / 4.0;
    note($sformatf("core_clk period %0.3f ns, hclk %0.3f ns", core_period, hclk_period));
  endtask

  function automatic void add_status_reads(input int count);
    for (int r = 0; r < count; r++)
      ahb_add(1'b0, REG_STATUS, 32'd0, HTRANS_NONSEQ, 1'b1);
  endfunction

  // Check the STATUS reads of the last sequence. Reads after transfer enable_on and before transfer
  // enable_off see ENABLE at 1. No read may show IDLE while instance k has started and is not
  // done, and once IDLE is read after ENABLE fell it must stay 1.
  task automatic check_status_reads(input int k, input int enable_on, input int enable_off,
                                    input string where, output real first_idle);
    logic [31:0] value;
    real when;
    bit started;
    first_idle = -1.0;
    for (int r = 0; r < ahb_count; r++) begin
      if (ahb_op_write[r] || ahb_op_addr[r] != REG_STATUS)
        continue;
      value = ahb_op_rdata[r];
      when = ahb_op_time[r];
      if (value[31:3] != 0 || (value[0] && (value[1] || !value[2])))
        fail($sformatf("%s: STATUS %h at %0.3f ns", where, value, when));
      if (!value[0]) begin
        if (first_idle >= 0.0)
          fail($sformatf("%s: STATUS.IDLE read 1 at %0.3f ns and 0 again at %0.3f ns", where, first_idle,
                         when));
        continue;
      end
      if (r > enable_on && r < enable_off)
        fail($sformatf("%s: STATUS %h at %0.3f ns, idle while ENABLE is 1 (read %0d after the write of 1)",
                       where, value, when, r - enable_on));
      started = k >= 0 && inst_state[k] != ABORTED && inst_start_time[k] >= 0.0 && inst_start_time[k] < when;
      if (started && !(inst_done_time[k] >= 0.0 && inst_done_time[k] < when))
        fail($sformatf("%s: STATUS.IDLE read 1 at %0.3f ns, the frame started at %0.3f ns and was done at %0.3f ns",
                       where, when, inst_start_time[k], inst_done_time[k]));
      if (r > enable_off && first_idle < 0.0)
        first_idle = when;
    end
  endtask

  // After the first idle read, nothing may move on AXI and no frame may start
  task automatic check_quiet_after(input int k, input int enable_off, input real first_idle, input string where);
    core_wait(300);
    if (first_idle < 0.0) begin
      fail($sformatf("%s: STATUS.IDLE not read as 1 in %0d cycles after ENABLE fell", where,
                     ahb_count - enable_off - 1));
      return;
    end
    if (last_axi_time >= first_idle)
      fail($sformatf("%s: AXI handshake at %0.3f ns after STATUS.IDLE was read as 1 at %0.3f ns", where,
                     last_axi_time, first_idle));
    if (inst_start_time[k] >= first_idle)
      fail($sformatf("%s: frame started at %0.3f ns after STATUS.IDLE was read as 1 at %0.3f ns", where,
                     inst_start_time[k], first_idle));
    check_in_step(k, where);
  endtask

  // A line frame waiting in the register slices: the one held back last time, or a new one
  task automatic offer_line_frame(output int k, input string where);
    if (waiting_inst >= 0 && inst_state[waiting_inst] == OPEN && streams_started(waiting_inst) == 0)
      k = waiting_inst;
    else
      k = open_frame(line_frame);
    waiting_inst = k;
    core_wait(40);
    for (int s = 0; s < 4; s++)
      if (inst_taken[k][s] != 2)
        fail($sformatf("%s: stream %0d took %0d beats of the waiting frame, its register slice holds 2", where, s,
                       inst_taken[k][s]));
  endtask

  // An ENABLE pulse: CTRL = 1 and, gap cycles later, CTRL = 0, optionally behind a configuration
  // write, with STATUS read in every cycle after
  task automatic enable_pulse(input bit behind_write, input int gap, input int reads, input string where,
                              output bit taken);
    int k;
    int enable_on;
    int enable_off;
    real first_idle;

    // Idle with the line frame's configuration and a frame waiting
    program_config(line_frame);
    wait_idle(where, 500);
    expect_reg(REG_STATUS, 32'h5, where);
    offer_line_frame(k, where);
    shift_phase();

    // Pulse and reads as one run of back-to-back transfers
    ahb_clear();
    if (behind_write)
      ahb_add(1'b1, REG_WEIGHTS, line_config(REG_WEIGHTS), HTRANS_NONSEQ, 1'b1);
    enable_on = ahb_count;
    ahb_add(1'b1, REG_CTRL, 32'd1, HTRANS_NONSEQ, 1'b1);
    add_status_reads(gap);
    enable_off = ahb_count;
    ahb_add(1'b1, REG_CTRL, 32'd0, HTRANS_NONSEQ, 1'b1);
    add_status_reads(reads);
    ahb_run();
    if (behind_write)
      last_config_write = ahb_op_time[0];
    ctrl_value = 32'd0;

    check_status_reads(k, enable_on, enable_off, where, first_idle);
    check_quiet_after(k, enable_off, first_idle, where);
    taken = streams_started(k) == 4;
    if (taken)
      waiting_inst = -1;
    if (first_idle >= 0.0)
      note($sformatf("%s: frame %s, STATUS.IDLE first read %0.1f ns after the write of 0", where,
                     taken ? "taken" : "held back", first_idle - ahb_op_time[enable_off]));
  endtask

  // A configuration write with ENABLE at 0, then CTRL = 1 gap cycles later while it is in flight
  task automatic enable_behind_transfer(input logic [5:0] addr, input int gap, input string where);
    int enable_on;
    real first_idle;
    shift_phase();
    ahb_clear();
    ahb_add(1'b1, addr, line_config(addr), HTRANS_NONSEQ, 1'b1);
    add_status_reads(gap);
    enable_on = ahb_count;
    ahb_add(1'b1, REG_CTRL, 32'd1, HTRANS_NONSEQ, 1'b1);
    add_status_reads(48);
    ahb_run();
    last_config_write = ahb_op_time[0];
    ctrl_value = 32'd1;
    check_status_reads(-1, enable_on, ahb_count, where, first_idle);
    wait_enabled(where, 100);
    reg_write(REG_CTRL, 32'd0);
    wait_idle(where, 500);
  endtask

  // A reload with ENABLE at 1 and echoed: one write, or two written gap cycles apart
  task automatic reload_enabled(input logic [5:0] first, input logic [5:0] second, input int gap,
                                input string where);
    real first_idle;
    wait_enabled(where, 100);
    shift_phase();
    ahb_clear();
    ahb_add(1'b1, first, line_config(first), HTRANS_NONSEQ, 1'b1);
    if (gap >= 0) begin
      add_status_reads(gap);
      ahb_add(1'b1, second, line_config(second), HTRANS_NONSEQ, 1'b1);
    end
    add_status_reads(48);
    ahb_run();
    last_config_write = ahb_op_time[0];
    check_status_reads(-1, -1, ahb_count, where, first_idle);
  endtask

  // ENABLE written 1 just before a core reset and 0 during it: the core leaves reset disabled,
  // so the frame offered from the first cycle after the reset must wait
  task automatic enable_into_core_reset(input int delay, input string where);
    int k;
    real write_time;
    real release_time;
    logic [31:0] value;

    program_config(line_frame);
    wait_idle(where, 500);
    offer_line_frame(k, where);
    shift_phase();
    reg_write(REG_CTRL, 32'd1);
    core_wait(delay);
    fork
      core_reset_pulse(32, line_frame, line_frame);
      begin
        wait (core_rst_n === 1'b0);
        hclk_wait(1 + ctl_random(3));
        reg_write(REG_CTRL, 32'd0);
        write_time = $realtime;
      end
    join
    release_time = last_core_reset;
    if (write_time >= release_time)
      fail($sformatf("%s: CTRL = 0 written at %0.3f ns, after core_rst_n rose at %0.3f ns", where, write_time,
                     release_time));

    // The configuration is sent again, then the block is idle with the frame still waiting
    k = inst_count - 1;
    waiting_inst = k;
    wait_idle(where, 2000);
    core_wait(300);
    read_status(value, where);
    if (!value[0])
      fail($sformatf("%s: STATUS %h no longer idle", where, value));
    if (streams_started(k) != 0)
      fail($sformatf("%s: frame started at %0.3f ns, after a core reset released at %0.3f ns with ENABLE written 0",
                     where, inst_start_time[k], release_time));
    note($sformatf("%s: frame %s after the core reset", where, (streams_started(k) == 0) ? "held back" : "taken"));
  endtask

  task automatic test_idle();
    int k;
    int group;
    int gap;
    int taken_count [0:2];
    int held_count [0:2];
    bit taken;
    logic [5:0] config_word;
    string where;

    aw_ready_percent = 90;
    w_ready_percent = 90;
    b_latency_max = 4;
    for (int i = 0; i < 3; i++) begin
      taken_count[i] = 0;
      held_count[i] = 0;
    end
    add_line_frame();
    base_offset = 32'h1A000000 - cfg_field(line_frame, 3);
    wait_idle("start of idle", 500);

    // Pulses at rated clocks, then behind a configuration write with ENABLE falling near the end
    // of its transfer, then with core_clk slower than hclk, where the echo and the quiet level can
    // cross in separate samples. A single call site keeps the code that Verilator inlines small.
    for (int t = 0; t < 151; t++) begin
      group = (t < 48) ? 0 : (t < 103) ? 1 : 2;
      gap = (group == 1) ? (t - 48) % 11 : 0;
      if (t == 103)
        set_core_period(3.0);
      case (group)
        0: where = $sformatf("pulse %0d", t);
        1: where = $sformatf("pulse behind a write, gap %0d, round %0d", gap, (t - 48) / 11);
        default: where = $sformatf("pulse %0d at core_clk 3.0 ns", t - 103);
      endcase
      enable_pulse(group == 1, gap, (group == 2) ? 200 : 96, where, taken);
      if (taken)
        taken_count[group]++;
      else
        held_count[group]++;
    end
    set_core_period(0.9);
    note($sformatf("frames taken on %0d of 48 pulses, %0d of 55 behind a write, %0d of 48 at core_clk 3.0 ns",
                   taken_count[0], taken_count[1], taken_count[2]));
    if (taken_count[0] == 0 || taken_count[2] == 0)
      fail("no frame taken on a short pulse");
    if (taken_count[1] == 0 || held_count[1] == 0)
      fail($sformatf("pulses behind a write never saw the frame both taken and held back (%0d, %0d)",
                     taken_count[1], held_count[1]));

    // A frame left waiting goes out now
    if (waiting_inst >= 0) begin
      enable_core();
      wait_instance(waiting_inst, 20000);
      waiting_inst = -1;
      reg_write(REG_CTRL, 32'd0);
      wait_idle("after the pulses", 500);
    end

    // ENABLE set while a transfer is in flight
    for (int round = 0; round < 6; round++) begin
      for (int gap = 0; gap < 8; gap++) begin
        config_word = REG_RATE + 6'((round + gap) % 5);
        where = $sformatf("ENABLE %0d cycles behind a write of word 0x%02h, round %0d", gap,
                          {config_word, 2'b00}, round);
        enable_behind_transfer(config_word, gap, where);
      end
      note($sformatf("ENABLE behind a transfer, round %0d of 6 done", round + 1));
    end

    // Reloads with ENABLE at 1
    enable_core();
    for (int round = 0; round < 6; round++) begin
      for (int gap = -1; gap < 8; gap++) begin
        config_word = REG_RATE + 6'((round + gap + 5) % 5);
        if (gap < 0)
          where = $sformatf("reload of word 0x%02h with ENABLE at 1, round %0d", {config_word, 2'b00}, round);
        else
          where = $sformatf("reload of word 0x%02h with ENABLE at 1, WEIGHTS %0d cycles later, round %0d",
                            {config_word, 2'b00}, gap, round);
        reload_enabled(config_word, REG_WEIGHTS, gap, where);
      end
      note($sformatf("reloads with ENABLE at 1, round %0d of 6 done", round + 1));
    end
    reg_write(REG_CTRL, 32'd0);
    wait_idle("after the reloads", 500);

    // ENABLE set just before a core reset and cleared during it
    for (int t = 0; t < 16; t++)
      enable_into_core_reset(t % 8, $sformatf("ENABLE into a core reset %0d core cycles later, try %0d", t % 8,
                                              t));

    // The waiting frame, then the case in order at its own base
    enable_core();
    wait_instance(waiting_inst, 20000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("before the case frames", 500);
    base_offset = 32'd0;
    program_config(0);
    enable_core();
    for (int f = 0; f < frames; f++)
      k = open_frame(f);
    wait_all(100000);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("end of idle", 500);
    final_irq_check("end of idle");
    check_memory(1'b1);
  endtask

  // The idle test straight after another one, with no reset between them. The memory image is
  // emptied first, so that the final compare sees only the idle test's own writes.
  task automatic continue_with_idle(input string previous);
    note($sformatf("end of %s, test idle follows in the same run", previous));
    memory.delete();
    last_writer.delete();
    stray_writes = 0;
    test_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    real period;

    for (int s = 0; s < 4; s++) begin
      pix_tdata[s] = 128'd0;
      seg_head[s] = 0;
      seg_tail[s] = 0;
      src_ptr[s] = 0;
      src_end[s] = 0;
      src_inst[s] = 0;
      src_busy[s] = 1'b0;
      src_offer[s] = 1'b0;
      src_idle_until[s] = 0;
      src_hold[s] = 1'b0;
      src_stop_inst[s] = -1;
      src_stop_ptr[s] = 0;
      src_pause_inst[s] = -1;
      src_pause_cycles[s] = 0;
      total_taken[s] = 0;
    end

    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_drive = core_period / 4.0;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    rng_ctl = xorshift(32'h9E3779B9 ^ seed);
    rng_axi = xorshift(32'h85EBCA6B ^ (seed << 3));
    for (int s = 0; s < 4; s++)
      rng_src[s] = xorshift(32'hC2B2AE35 ^ (seed << 5) ^ (s << 20) ^ s);
    hclk_phase = hclk_period * ctl_random(1000) / 1000.0;

    // Case and time limit of each run, about four times its length
    case (test_name)
      "workload": begin case_name = "workload"; watchdog_ns = 20000.0; end
      "rate83": begin case_name = "rate83"; watchdog_ns = 10000.0; end
      "widths": begin case_name = "widths"; watchdog_ns = 10000.0; end
      "content": begin case_name = "content"; watchdog_ns = 10000.0; end
      "stalls": begin case_name = "workload"; watchdog_ns = 120000.0; end
      "framing": begin case_name = "framing"; watchdog_ns = 10000.0; end
      "registers": begin case_name = "small"; watchdog_ns = 40000.0; end
      "hreset": begin case_name = "workload"; watchdog_ns = 30000.0; end
      "core_reset": begin case_name = "workload"; watchdog_ns = 40000.0; end
      "resets": begin case_name = "small"; watchdog_ns = 10000.0; end
      "sweep": begin case_name = "small"; watchdog_ns = 80000.0; end
      "frame_start": begin case_name = "small"; watchdog_ns = 780000.0; end
      "idle": begin case_name = "small"; watchdog_ns = 700000.0; end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    note($sformatf("test %s, case %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns phase %0.3f ns",
                   test_name, case_name, seed, core_period, hclk_period, hclk_phase));
    load_case(case_name);

    // Both resets together from time 0; the reset run releases them itself
    if (test_name != "resets")
      power_on(20, 6);

    case (test_name)
      "workload": test_workload();
      "rate83": test_rate83();
      "widths": test_widths();
      "content": test_content();
      "stalls": test_stalls();
      "framing": test_framing();
      "registers": test_registers();
      "hreset": test_hreset();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "sweep": test_sweep();
      "frame_start": begin
        test_frame_start();
        continue_with_idle("frame_start");
      end
      "idle": test_idle();
      default: ;
    endcase
    note($sformatf("%0d stream beats taken, %0d W beats, %0d bursts", total_taken[0] + total_taken[1] +
                   total_taken[2] + total_taken[3], w_total, aw_total));
    if (test_name != "workload")
      $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

  // Watchdog, armed once the run has chosen its limit
  initial begin
    real limit;
    #1;
    if ($value$plusargs("watchdog_ns=%f", limit))
      watchdog_ns = limit;
    #(watchdog_ns);
    $display("[%0t] ERROR watchdog: the run did not finish in %0.0f ns", $time, watchdog_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
