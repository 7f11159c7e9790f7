`timescale 1ns/1ps
// Slice partition testbench
module fbc_slice_tb #(
  parameter int LANES = 4
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_CODES = 8192;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_LATENCY = 12;

  // Clock and reset
  real period = 0.9;
  real drive = 0.225;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  // Ports
  logic [127:0] pix_data = 128'd0;
  logic pix_valid = 1'b0;
  logic pix_last = 1'b0;
  logic pix_sof = 1'b0;
  logic cfg_rate = 1'b0;
  logic [3:0] cfg_tiles = 4'd0;
  logic [7:0] cfg_weights = 8'hAA;
  wire [127:0] pk_code;
  wire [7:0] pk_bits;
  wire pk_valid;
  wire pk_tile_end;
  wire pk_sof;
  wire st_frame_err;
  wire [3:0] scan_out;

  fbc_slice #(
    .PIXEL_LANES (LANES)
  ) dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_last     (pix_last),
    .pix_sof      (pix_sof),
    .cfg_rate     (cfg_rate),
    .cfg_tiles    (cfg_tiles),
    .cfg_weights  (cfg_weights),
    .pk_code      (pk_code),
    .pk_bits      (pk_bits),
    .pk_valid     (pk_valid),
    .pk_tile_end  (pk_tile_end),
    .pk_sof       (pk_sof),
    .st_frame_err (st_frame_err),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // Case tables
  logic [31:0] meta [0:15];
  logic [31:0] cfg_words [0:6*MAX_FRAMES-1];
  logic [129:0] beats [0:MAX_BEATS-1];
  logic [139:0] codes [0:MAX_CODES-1];
  int frames;
  int beat_count;
  int code_count;

  // Beats sent and codes seen
  int sent = 0;
  int received = 0;
  int sent_cycle [0:MAX_CODES-1];
  int latency = -1;
  int frame_errors_seen = 0;
  int errors = 0;
  int bubble_percent = 20;
  int lanes = 4;
  logic [31:0] rng = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("[%0t] ERROR %s", $time, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  initial begin
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Compare every group code, and its distance from its beat
  always @(posedge core_clk) begin
    logic [139:0] word;
    int distance;
    if (!rst_n) begin
      // nothing to compare while in reset
    end else begin
      if ($isunknown(pk_valid) || $isunknown(st_frame_err))
        fail("pk_valid or st_frame_err unknown after reset");
      if (st_frame_err === 1'b1)
        frame_errors_seen++;
      if (pk_valid === 1'b1) begin
        if (received >= sent) begin
          fail($sformatf("pk_valid with no beat outstanding (%0d codes, %0d beats)", received, sent));
        end else begin
          word = codes[received];
          distance = cycle - sent_cycle[received];
          if (latency < 0) begin
            latency = distance;
            $display("[%0t] code latency %0d cycles", $time, latency);
            if (latency > MAX_LATENCY)
              fail($sformatf("latency %0d cycles, over %0d", latency, MAX_LATENCY));
          end else if (distance != latency) begin
            fail($sformatf("code %0d came %0d cycles after its beat, the first came after %0d",
                           received, distance, latency));
          end
          if (pk_code !== word[127:0] || pk_bits !== word[135:128] || pk_tile_end !== word[136] ||
              pk_sof !== word[137])
            fail($sformatf("code %0d: got sof %b end %b bits %0d code %h, expected sof %b end %b bits %0d code %h",
                           received, pk_sof, pk_tile_end, pk_bits, pk_code,
                           word[137], word[136], word[135:128], word[127:0]));
          received++;
        end
      end
    end
  end

  // Fail on a line-store read of a word whose write is held in the write buffer. A line has at
  // least 16 groups, and at most six lie between a group's read at edge 2 and its write at edge 8,
  // so the buffer's read bypass can only fire when the read or write addressing is wrong.
  int bypass_reads = 0;

  always @(posedge core_clk) begin
    if (dut.u_line_store.read_held === 1'b1) begin
      bypass_reads++;
      fail($sformatf("line store read word %0d while its write was held, the bypass fired",
                     dut.u_line_store.read_word));
    end
  end

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (received < sent && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    repeat (MAX_LATENCY + 4) @(posedge core_clk);
    if (received != sent)
      fail($sformatf("%0d codes for %0d beats", received, sent));
  endtask

  // Send one stripe of one case, frame by frame as the spine passes it
  task automatic run_stripe(input string name, input int s);
    string folder;
    int position;
    int first;
    int groups;
    int expected_errors;
    int gap;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      meta[i] = 32'd0;
    $readmemh({folder, "meta.hex"}, meta);
    frames = int'(meta[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("case %s: meta.hex unreadable", name));
      return;
    end
    beat_count = int'(meta[1 + s]);
    code_count = int'(meta[6 + s]);
    $readmemh({folder, "cfg.hex"}, cfg_words);
    $readmemh({folder, $sformatf("pix%0d.hex", s)}, beats);
    $readmemh({folder, $sformatf("codes%0d.hex", s)}, codes);

    // Reset between runs
    @(posedge core_clk);
    #(drive);
    rst_n = 1'b0;
    pix_valid = 1'b0;
    repeat (4) @(posedge core_clk);
    #(drive);
    rst_n = 1'b1;
    sent = 0;
    received = 0;
    frame_errors_seen = 0;
    expected_errors = 0;

    position = 0;
    for (int f = 0; f < frames; f++) begin
      // Junk ahead of a frame never reaches a slice
      while (position < beat_count && !beats[position][129])
        position++;
      first = position;
      groups = 16 * (int'(cfg_words[6 * f + 1] & 32'hF) + 1);

      // Configuration changes only while no frame is inside
      wait_drained();
      @(posedge core_clk);
      #(drive);
      cfg_rate = cfg_words[6 * f][0];
      cfg_tiles = cfg_words[6 * f + 1][3:0];
      cfg_weights = cfg_words[6 * f + 4][7:0];

      for (int i = 0; i < groups * (int'(cfg_words[6 * f + 2] & 32'hFFF) + 1); i++) begin
        @(posedge core_clk);
        #(drive);
        pix_valid = 1'b0;
        rng = xorshift(rng);
        gap = ((rng % 100) < bubble_percent) ? int'((rng >> 8) % 4) + 1 : 0;
        if (lanes == 2)
          gap = gap + 1;
        repeat (gap) @(posedge core_clk);
        if (gap > 0)
          #(drive);
        pix_valid = 1'b1;
        pix_data = beats[position][127:0];
        pix_last = beats[position][128];
        pix_sof = (position == first);
        if (pix_last != ((i % groups) == groups - 1))
          expected_errors++;
        // The count read at the sampling edge equals the count after this edge
        sent_cycle[sent] = cycle;
        sent++;
        position++;
      end
      @(posedge core_clk);
      #(drive);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
    end
    wait_drained();
    if (sent != code_count)
      fail($sformatf("case %s slice %0d: %0d beats sent, codes%0d.hex has %0d", name, s, sent, s, code_count));
    if (frame_errors_seen != expected_errors)
      fail($sformatf("case %s slice %0d: %0d framing errors flagged, %0d beats have a wrong tlast",
                     name, s, frame_errors_seen, expected_errors));
    $display("[%0t] case %s slice %0d: %0d codes compared, %0d framing errors", $time, name, s, received,
             frame_errors_seen);
  endtask

  initial begin
    real value;
    string only_case;
    int only_stripe;
    int seed;
    int expected_lanes;
    string names [0:5];

    if ($value$plusargs("period_ns=%f", value))
      period = value;
    drive = period / 4.0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng = xorshift(32'h2545F491 ^ seed);
    if ($value$plusargs("bubbles=%d", bubble_percent))
      ;
    lanes = dut.PIXEL_LANES;
    // A run that names its lanes fails when built with other ones
    if ($value$plusargs("lanes=%d", expected_lanes) && expected_lanes != lanes)
      fail($sformatf("run asks for %0d pixel lanes, the slice has %0d", expected_lanes, lanes));
    only_case = "";
    if ($value$plusargs("case=%s", only_case))
      ;
    only_stripe = -1;
    if ($value$plusargs("stripe=%d", only_stripe))
      ;
    names[0] = "small";
    names[1] = "workload";
    names[2] = "rate83";
    names[3] = "widths";
    names[4] = "content";
    names[5] = "framing";
    $display("slice with %0d pixel lanes, seed %0d, %0d%% bubbles", lanes, seed, bubble_percent);

    for (int c = 0; c < 6; c++) begin
      if (only_case != "" && only_case != names[c])
        continue;
      for (int s = 0; s < 4; s++)
        if (only_stripe < 0 || only_stripe == s)
          run_stripe(names[c], s);
    end
    if (latency < 0)
      fail("no code seen");
    $display("line store reads of a held write: %0d", bypass_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
