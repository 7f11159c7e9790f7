// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  // TOP selects the level: 0 for the slice, 1 for the top
  parameter TOP = 0;
  localparam CHAINS = TOP ? 30 : 4;
  localparam MAX_CYCLES = 16384;
  localparam PERIOD = 10.0;

  reg              clock;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg [31:0] chain_table [0:2*CHAINS-1];
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  reg [31:0] lfsr;
  string lengths_file;
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer errors;
  integer chain_errors;
  integer first_error;
  integer found;
  integer agreeing;

  // Device under test, in shift with the clock gates open
  generate
    if (TOP) begin : g_top
      mattagami_fbc u_dut (
        .core_clk      (clock),
        .core_rst_n    (1'b1),
        .hclk          (clock),
        .hresetn       (1'b1),
        .pix0_tdata    (128'd0),
        .pix0_tvalid   (1'b0),
        .pix0_tready   (),
        .pix0_tlast    (1'b0),
        .pix0_tuser    (1'b0),
        .pix1_tdata    (128'd0),
        .pix1_tvalid   (1'b0),
        .pix1_tready   (),
        .pix1_tlast    (1'b0),
        .pix1_tuser    (1'b0),
        .pix2_tdata    (128'd0),
        .pix2_tvalid   (1'b0),
        .pix2_tready   (),
        .pix2_tlast    (1'b0),
        .pix2_tuser    (1'b0),
        .pix3_tdata    (128'd0),
        .pix3_tvalid   (1'b0),
        .pix3_tready   (),
        .pix3_tlast    (1'b0),
        .pix3_tuser    (1'b0),
        .m_axi_awaddr  (),
        .m_axi_awlen   (),
        .m_axi_awvalid (),
        .m_axi_awready (1'b0),
        .m_axi_wdata   (),
        .m_axi_wlast   (),
        .m_axi_wvalid  (),
        .m_axi_wready  (1'b0),
        .m_axi_bresp   (2'd0),
        .m_axi_bvalid  (1'b0),
        .m_axi_bready  (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (6'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .irq           (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : g_slice
      fbc_slice u_dut (
        .core_clk     (clock),
        .rst_n        (1'b1),
        .pix_data     (128'd0),
        .pix_valid    (1'b0),
        .pix_last     (1'b0),
        .pix_sof      (1'b0),
        .cfg_rate     (1'b0),
        .cfg_tiles    (4'd0),
        .cfg_weights  (8'd0),
        .pk_code      (),
        .pk_bits      (),
        .pk_valid     (),
        .pk_tile_end  (),
        .pk_sof       (),
        .st_frame_err (),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
      );
    end
  endgenerate

  // Shift clock at 100 MHz
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  initial begin
    // Read each chain's length and inversion from the netlist's trace
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: FAIL, no +lengths=FILE given");
      $fatal(1);
    end
    for (int i = 0; i < 2 * CHAINS; i++)
      chain_table[i] = 32'hxxxxxxxx;
    $readmemh(lengths_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[2 * c]) || $isunknown(chain_table[2 * c + 1]) || chain_table[2 * c] == 0) begin
        $display("scan shift: FAIL, %s has no length for chain %0d", lengths_file, c);
        $fatal(1);
      end
      length[c] = chain_table[2 * c];
      parity[c] = chain_table[2 * c + 1] & 1;
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = longest + 200;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
    $display("scan shift: %0d chains, the longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive a new bit a quarter period after each rising edge, after sampling the outputs,
    // so that neither edge of the chains races the bench
    lfsr = 32'h1d872b41;
    scan_in = {CHAINS{1'b0}};
    #(PERIOD / 4);
    for (int k = 0; k < cycles; k++) begin
      observed[k] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][c] = lfsr[0];
      end
      scan_in = pattern[k];
      if (k % 1000 == 999)
        $display("scan shift: %0d cycles shifted", k + 1);
      #(PERIOD);
    end

    // A bit driven in cycle k leaves a chain of length L in cycle k + L
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_errors = 0;
      first_error = -1;
      for (int k = length[c]; k < cycles; k++) begin
        if (observed[k][c] !== (pattern[k - length[c]][c] ^ parity[c])) begin
          chain_errors++;
          if (first_error < 0)
            first_error = k;
        end
      end
      if (chain_errors == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits delivered",
                 c, length[c], parity[c] ? "inverting" : "not inverting", cycles - length[c]);
      end else begin
        // Look for the delay at which the output does follow the input, to help the diagnosis
        found = -1;
        for (int d = 1; d < cycles - 100 && found < 0; d++) begin
          for (int p = 0; p < 2; p++) begin
            agreeing = 0;
            for (int k = cycles - 100; k < cycles; k++)
              if (observed[k][c] === (pattern[k - d][c] ^ p[0]))
                agreeing++;
            if (agreeing == 100)
              found = d;
          end
        end
        $display("FAIL chain %0d: %0d of %0d bits wrong from cycle %0d (out %b), expected %0d flops, output follows after %0d",
                 c, chain_errors, cycles - length[c], first_error, observed[first_error][c], length[c], found);
        errors++;
      end
    end
    if (errors) begin
      $display("scan shift: FAIL, %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
