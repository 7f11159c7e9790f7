// Mattagami-FBC top
module mattagami_fbc (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire [127:0] pix0_tdata,
  input  wire         pix0_tvalid,
  output wire         pix0_tready,
  input  wire         pix0_tlast,
  input  wire         pix0_tuser,

  input  wire [127:0] pix1_tdata,
  input  wire         pix1_tvalid,
  output wire         pix1_tready,
  input  wire         pix1_tlast,
  input  wire         pix1_tuser,

  input  wire [127:0] pix2_tdata,
  input  wire         pix2_tvalid,
  output wire         pix2_tready,
  input  wire         pix2_tlast,
  input  wire         pix2_tuser,

  input  wire [127:0] pix3_tdata,
  input  wire         pix3_tvalid,
  output wire         pix3_tready,
  input  wire         pix3_tlast,
  input  wire         pix3_tuser,

  output wire [31:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [255:0] m_axi_wdata,
  output wire         m_axi_wlast,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,

  input  wire         ahb_hsel,
  input  wire [7:2]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         irq,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [29:0]  scan_in,
  output wire [29:0]  scan_out
);

  // Pixels a slice takes a cycle; must match the default inside fbc_slice
  localparam PIXEL_LANES = 4;

  generate
    if (PIXEL_LANES != 4 && PIXEL_LANES != 2) begin : unsupported_pixel_lanes
      fbc_pixel_lanes_must_be_4_or_2 u_stop ();
    end
  endgenerate

  // Reset synchronizers
  wire core_reset_n;
  wire ahb_reset_n;

  fbc_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  // A second synchronizer gates the core ports, so that its net stays short
  wire core_port_reset_n;

  fbc_reset_sync u_core_port_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_port_reset_n)
  );

  fbc_reset_sync u_ahb_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (ahb_reset_n)
  );

  // One synchronizer for each block keeps the reset nets short, and each is cleared as the pin falls
  wire reset_stream_n;
  wire reset_frame_n;
  wire reset_port_n;
  wire reset_buffer_n;
  wire reset_writer_n;
  wire reset_regs_n;

  fbc_reset_sync u_stream_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_stream_n)
  );

  fbc_reset_sync u_frame_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_frame_n)
  );

  fbc_reset_sync u_port_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_port_n)
  );

  fbc_reset_sync u_buffer_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_buffer_n)
  );

  fbc_reset_sync u_writer_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_writer_n)
  );

  fbc_reset_sync u_regs_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_regs_n)
  );

  // Stream register slices
  wire [519:0] stream_data;
  wire [3:0]   stream_valid;
  wire [3:0]   stream_ready;
  wire [3:0]   stream_accept;

  // Ports take no transfer from the moment the core reset asserts
  assign pix0_tready = stream_accept[0] & core_port_reset_n;
  assign pix1_tready = stream_accept[1] & core_port_reset_n;
  assign pix2_tready = stream_accept[2] & core_port_reset_n;
  assign pix3_tready = stream_accept[3] & core_port_reset_n;

  fbc_stream_slice #(
    .WIDTH (130)
  ) u_stream0 (
    .clk       (core_clk),
    .rst_n     (reset_stream_n),
    .test_mode (test_mode),
    .s_data    ({pix0_tuser, pix0_tlast, pix0_tdata}),
    .s_valid   (pix0_tvalid),
    .s_ready   (stream_accept[0]),
    .m_data    (stream_data[129:0]),
    .m_valid   (stream_valid[0]),
    .m_ready   (stream_ready[0])
  );

  fbc_stream_slice #(
    .WIDTH (130)
  ) u_stream1 (
    .clk       (core_clk),
    .rst_n     (reset_stream_n),
    .test_mode (test_mode),
    .s_data    ({pix1_tuser, pix1_tlast, pix1_tdata}),
    .s_valid   (pix1_tvalid),
    .s_ready   (stream_accept[1]),
    .m_data    (stream_data[259:130]),
    .m_valid   (stream_valid[1]),
    .m_ready   (stream_ready[1])
  );

  fbc_stream_slice #(
    .WIDTH (130)
  ) u_stream2 (
    .clk       (core_clk),
    .rst_n     (reset_stream_n),
    .test_mode (test_mode),
    .s_data    ({pix2_tuser, pix2_tlast, pix2_tdata}),
    .s_valid   (pix2_tvalid),
    .s_ready   (stream_accept[2]),
    .m_data    (stream_data[389:260]),
    .m_valid   (stream_valid[2]),
    .m_ready   (stream_ready[2])
  );

  fbc_stream_slice #(
    .WIDTH (130)
  ) u_stream3 (
    .clk       (core_clk),
    .rst_n     (reset_stream_n),
    .test_mode (test_mode),
    .s_data    ({pix3_tuser, pix3_tlast, pix3_tdata}),
    .s_valid   (pix3_tvalid),
    .s_ready   (stream_accept[3]),
    .m_data    (stream_data[519:390]),
    .m_valid   (stream_valid[3]),
    .m_ready   (stream_ready[3])
  );

  // Core configuration
  wire        core_enable;
  wire        cfg_valid;
  wire        cfg_load;
  wire        cfg_rate;
  wire [3:0]  cfg_tiles;
  wire [11:0] cfg_height;
  wire [26:0] cfg_base;
  wire [7:0]  cfg_weights;

  // Frame start and credits
  wire [511:0] beat_data;
  wire [3:0]   beat_valid;
  wire [3:0]   beat_last;
  wire [3:0]   beat_sof;
  wire [3:0]   slot_free;
  wire         frame_done;
  wire [3:0]   stream_error;
  wire         drained;

  fbc_frame_ctrl #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_frame_ctrl (
    .clk         (core_clk),
    .rst_n       (reset_frame_n),
    .test_mode   (test_mode),
    .enable      (core_enable),
    .cfg_valid   (cfg_valid),
    .cfg_tiles   (cfg_tiles),
    .cfg_height  (cfg_height),
    .head_data   (stream_data),
    .head_valid  (stream_valid),
    .head_ready  (stream_ready),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_sof    (beat_sof),
    .slot_free   (slot_free),
    .frame_done  (frame_done),
    .frame_error (stream_error),
    .drained     (drained)
  );

  // Slices with their port registers and burst buffers
  wire [3:0]    buf_ready;
  wire [11:0]   buf_head_words;
  wire [3:0]    buf_head_sof;
  wire [3:0]    rd_en;
  wire [1:0]    rd_word;
  wire [1023:0] rd_data;
  wire [3:0]    slice_error;

  // Stripe 0
  wire [127:0] pix_data0;
  wire         pix_valid0;
  wire         pix_last0;
  wire         pix_sof0;
  wire         slice_rst_n0;
  wire         slice_rate0;
  wire [3:0]   slice_tiles0;
  wire [7:0]   slice_weights0;
  wire [127:0] pk_code0;
  wire [7:0]   pk_bits0;
  wire         pk_valid0;
  wire         pk_tile_end0;
  wire         pk_sof0;
  wire         st_frame_err0;
  wire [127:0] code_data0;
  wire [7:0]   code_bits0;
  wire         code_valid0;
  wire         code_tile_end0;
  wire         code_sof0;

  fbc_spine_port u_port0 (
    .clk             (core_clk),
    .rst_n           (reset_port_n),
    .beat_data       (beat_data[127:0]),
    .beat_valid      (beat_valid[0]),
    .beat_last       (beat_last[0]),
    .beat_sof        (beat_sof[0]),
    .reset_in_n      (core_reset_n),
    .cfg_rate_in     (cfg_rate),
    .cfg_tiles_in    (cfg_tiles),
    .cfg_weights_in  (cfg_weights),
    .pix_data        (pix_data0),
    .pix_valid       (pix_valid0),
    .pix_last        (pix_last0),
    .pix_sof         (pix_sof0),
    .slice_rst_n     (slice_rst_n0),
    .cfg_rate        (slice_rate0),
    .cfg_tiles       (slice_tiles0),
    .cfg_weights     (slice_weights0),
    .pk_code         (pk_code0),
    .pk_bits         (pk_bits0),
    .pk_valid        (pk_valid0),
    .pk_tile_end     (pk_tile_end0),
    .pk_sof          (pk_sof0),
    .st_frame_err    (st_frame_err0),
    .code_data       (code_data0),
    .code_bits       (code_bits0),
    .code_valid      (code_valid0),
    .code_tile_end   (code_tile_end0),
    .code_sof        (code_sof0),
    .slice_frame_err (slice_error[0])
  );

  fbc_slice u_slice0 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n0),
    .pix_data     (pix_data0),
    .pix_valid    (pix_valid0),
    .pix_last     (pix_last0),
    .pix_sof      (pix_sof0),
    .cfg_rate     (slice_rate0),
    .cfg_tiles    (slice_tiles0),
    .cfg_weights  (slice_weights0),
    .pk_code      (pk_code0),
    .pk_bits      (pk_bits0),
    .pk_valid     (pk_valid0),
    .pk_tile_end  (pk_tile_end0),
    .pk_sof       (pk_sof0),
    .st_frame_err (st_frame_err0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  fbc_burst_buffer u_buffer0 (
    .clk           (core_clk),
    .rst_n         (reset_buffer_n),
    .test_mode     (test_mode),
    .code_data     (code_data0),
    .code_bits     (code_bits0),
    .code_valid    (code_valid0),
    .code_tile_end (code_tile_end0),
    .code_sof      (code_sof0),
    .ready         (buf_ready[0]),
    .head_words    (buf_head_words[2:0]),
    .head_sof      (buf_head_sof[0]),
    .rd_en         (rd_en[0]),
    .rd_word       (rd_word),
    .rd_data       (rd_data[255:0]),
    .slot_free     (slot_free[0])
  );

  // Stripe 1
  wire [127:0] pix_data1;
  wire         pix_valid1;
  wire         pix_last1;
  wire         pix_sof1;
  wire         slice_rst_n1;
  wire         slice_rate1;
  wire [3:0]   slice_tiles1;
  wire [7:0]   slice_weights1;
  wire [127:0] pk_code1;
  wire [7:0]   pk_bits1;
  wire         pk_valid1;
  wire         pk_tile_end1;
  wire         pk_sof1;
  wire         st_frame_err1;
  wire [127:0] code_data1;
  wire [7:0]   code_bits1;
  wire         code_valid1;
  wire         code_tile_end1;
  wire         code_sof1;

  fbc_spine_port u_port1 (
    .clk             (core_clk),
    .rst_n           (reset_port_n),
    .beat_data       (beat_data[255:128]),
    .beat_valid      (beat_valid[1]),
    .beat_last       (beat_last[1]),
    .beat_sof        (beat_sof[1]),
    .reset_in_n      (core_reset_n),
    .cfg_rate_in     (cfg_rate),
    .cfg_tiles_in    (cfg_tiles),
    .cfg_weights_in  (cfg_weights),
    .pix_data        (pix_data1),
    .pix_valid       (pix_valid1),
    .pix_last        (pix_last1),
    .pix_sof         (pix_sof1),
    .slice_rst_n     (slice_rst_n1),
    .cfg_rate        (slice_rate1),
    .cfg_tiles       (slice_tiles1),
    .cfg_weights     (slice_weights1),
    .pk_code         (pk_code1),
    .pk_bits         (pk_bits1),
    .pk_valid        (pk_valid1),
    .pk_tile_end     (pk_tile_end1),
    .pk_sof          (pk_sof1),
    .st_frame_err    (st_frame_err1),
    .code_data       (code_data1),
    .code_bits       (code_bits1),
    .code_valid      (code_valid1),
    .code_tile_end   (code_tile_end1),
    .code_sof        (code_sof1),
    .slice_frame_err (slice_error[1])
  );

  fbc_slice u_slice1 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n1),
    .pix_data     (pix_data1),
    .pix_valid    (pix_valid1),
    .pix_last     (pix_last1),
    .pix_sof      (pix_sof1),
    .cfg_rate     (slice_rate1),
    .cfg_tiles    (slice_tiles1),
    .cfg_weights  (slice_weights1),
    .pk_code      (pk_code1),
    .pk_bits      (pk_bits1),
    .pk_valid     (pk_valid1),
    .pk_tile_end  (pk_tile_end1),
    .pk_sof       (pk_sof1),
    .st_frame_err (st_frame_err1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  fbc_burst_buffer u_buffer1 (
    .clk           (core_clk),
    .rst_n         (reset_buffer_n),
    .test_mode     (test_mode),
    .code_data     (code_data1),
    .code_bits     (code_bits1),
    .code_valid    (code_valid1),
    .code_tile_end (code_tile_end1),
    .code_sof      (code_sof1),
    .ready         (buf_ready[1]),
    .head_words    (buf_head_words[5:3]),
    .head_sof      (buf_head_sof[1]),
    .rd_en         (rd_en[1]),
    .rd_word       (rd_word),
    .rd_data       (rd_data[511:256]),
    .slot_free     (slot_free[1])
  );

  // Stripe 2
  wire [127:0] pix_data2;
  wire         pix_valid2;
  wire         pix_last2;
  wire         pix_sof2;
  wire         slice_rst_n2;
  wire         slice_rate2;
  wire [3:0]   slice_tiles2;
  wire [7:0]   slice_weights2;
  wire [127:0] pk_code2;
  wire [7:0]   pk_bits2;
  wire         pk_valid2;
  wire         pk_tile_end2;
  wire         pk_sof2;
  wire         st_frame_err2;
  wire [127:0] code_data2;
  wire [7:0]   code_bits2;
  wire         code_valid2;
  wire         code_tile_end2;
  wire         code_sof2;

  fbc_spine_port u_port2 (
    .clk             (core_clk),
    .rst_n           (reset_port_n),
    .beat_data       (beat_data[383:256]),
    .beat_valid      (beat_valid[2]),
    .beat_last       (beat_last[2]),
    .beat_sof        (beat_sof[2]),
    .reset_in_n      (core_reset_n),
    .cfg_rate_in     (cfg_rate),
    .cfg_tiles_in    (cfg_tiles),
    .cfg_weights_in  (cfg_weights),
    .pix_data        (pix_data2),
    .pix_valid       (pix_valid2),
    .pix_last        (pix_last2),
    .pix_sof         (pix_sof2),
    .slice_rst_n     (slice_rst_n2),
    .cfg_rate        (slice_rate2),
    .cfg_tiles       (slice_tiles2),
    .cfg_weights     (slice_weights2),
    .pk_code         (pk_code2),
    .pk_bits         (pk_bits2),
    .pk_valid        (pk_valid2),
    .pk_tile_end     (pk_tile_end2),
    .pk_sof          (pk_sof2),
    .st_frame_err    (st_frame_err2),
    .code_data       (code_data2),
    .code_bits       (code_bits2),
    .code_valid      (code_valid2),
    .code_tile_end   (code_tile_end2),
    .code_sof        (code_sof2),
    .slice_frame_err (slice_error[2])
  );

  fbc_slice u_slice2 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n2),
    .pix_data     (pix_data2),
    .pix_valid    (pix_valid2),
    .pix_last     (pix_last2),
    .pix_sof      (pix_sof2),
    .cfg_rate     (slice_rate2),
    .cfg_tiles    (slice_tiles2),
    .cfg_weights  (slice_weights2),
    .pk_code      (pk_code2),
    .pk_bits      (pk_bits2),
    .pk_valid     (pk_valid2),
    .pk_tile_end  (pk_tile_end2),
    .pk_sof       (pk_sof2),
    .st_frame_err (st_frame_err2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  fbc_burst_buffer u_buffer2 (
    .clk           (core_clk),
    .rst_n         (reset_buffer_n),
    .test_mode     (test_mode),
    .code_data     (code_data2),
    .code_bits     (code_bits2),
    .code_valid    (code_valid2),
    .code_tile_end (code_tile_end2),
    .code_sof      (code_sof2),
    .ready         (buf_ready[2]),
    .head_words    (buf_head_words[8:6]),
    .head_sof      (buf_head_sof[2]),
    .rd_en         (rd_en[2]),
    .rd_word       (rd_word),
    .rd_data       (rd_data[767:512]),
    .slot_free     (slot_free[2])
  );

  // Stripe 3
  wire [127:0] pix_data3;
  wire         pix_valid3;
  wire         pix_last3;
  wire         pix_sof3;
  wire         slice_rst_n3;
  wire         slice_rate3;
  wire [3:0]   slice_tiles3;
  wire [7:0]   slice_weights3;
  wire [127:0] pk_code3;
  wire [7:0]   pk_bits3;
  wire         pk_valid3;
  wire         pk_tile_end3;
  wire         pk_sof3;
  wire         st_frame_err3;
  wire [127:0] code_data3;
  wire [7:0]   code_bits3;
  wire         code_valid3;
  wire         code_tile_end3;
  wire         code_sof3;

  fbc_spine_port u_port3 (
    .clk             (core_clk),
    .rst_n           (reset_port_n),
    .beat_data       (beat_data[511:384]),
    .beat_valid      (beat_valid[3]),
    .beat_last       (beat_last[3]),
    .beat_sof        (beat_sof[3]),
    .reset_in_n      (core_reset_n),
    .cfg_rate_in     (cfg_rate),
    .cfg_tiles_in    (cfg_tiles),
    .cfg_weights_in  (cfg_weights),
    .pix_data        (pix_data3),
    .pix_valid       (pix_valid3),
    .pix_last        (pix_last3),
    .pix_sof         (pix_sof3),
    .slice_rst_n     (slice_rst_n3),
    .cfg_rate        (slice_rate3),
    .cfg_tiles       (slice_tiles3),
    .cfg_weights     (slice_weights3),
    .pk_code         (pk_code3),
    .pk_bits         (pk_bits3),
    .pk_valid        (pk_valid3),
    .pk_tile_end     (pk_tile_end3),
    .pk_sof          (pk_sof3),
    .st_frame_err    (st_frame_err3),
    .code_data       (code_data3),
    .code_bits       (code_bits3),
    .code_valid      (code_valid3),
    .code_tile_end   (code_tile_end3),
    .code_sof        (code_sof3),
    .slice_frame_err (slice_error[3])
  );

  fbc_slice u_slice3 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n3),
    .pix_data     (pix_data3),
    .pix_valid    (pix_valid3),
    .pix_last     (pix_last3),
    .pix_sof      (pix_sof3),
    .cfg_rate     (slice_rate3),
    .cfg_tiles    (slice_tiles3),
    .cfg_weights  (slice_weights3),
    .pk_code      (pk_code3),
    .pk_bits      (pk_bits3),
    .pk_valid     (pk_valid3),
    .pk_tile_end  (pk_tile_end3),
    .pk_sof       (pk_sof3),
    .st_frame_err (st_frame_err3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  fbc_burst_buffer u_buffer3 (
    .clk           (core_clk),
    .rst_n         (reset_buffer_n),
    .test_mode     (test_mode),
    .code_data     (code_data3),
    .code_bits     (code_bits3),
    .code_valid    (code_valid3),
    .code_tile_end (code_tile_end3),
    .code_sof      (code_sof3),
    .ready         (buf_ready[3]),
    .head_words    (buf_head_words[11:9]),
    .head_sof      (buf_head_sof[3]),
    .rd_en         (rd_en[3]),
    .rd_word       (rd_word),
    .rd_data       (rd_data[1023:768]),
    .slot_free     (slot_free[3])
  );

  // Merge and AXI write master
  wire         beat_out_valid;
  wire [255:0] beat_out_data;
  wire [1:0]   beat_out_index;
  wire         tile_start;
  wire [1:0]   tile_stripe;
  wire         tile_sof;
  wire         tile_space;
  wire         w_pop;
  wire         axi_error;
  wire         aw_valid;
  wire         w_valid;
  wire         b_ready;

  assign m_axi_awvalid = aw_valid & core_port_reset_n;
  assign m_axi_wvalid  = w_valid & core_port_reset_n;
  assign m_axi_bready  = b_ready & core_port_reset_n;

  fbc_merge u_merge (
    .clk            (core_clk),
    .rst_n          (reset_writer_n),
    .cfg_rate       (cfg_rate),
    .buf_ready      (buf_ready),
    .buf_head_words (buf_head_words),
    .buf_head_sof   (buf_head_sof),
    .rd_en          (rd_en),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .tile_space     (tile_space),
    .w_pop          (w_pop),
    .beat_valid     (beat_out_valid),
    .beat_data      (beat_out_data),
    .beat_index     (beat_out_index),
    .tile_start     (tile_start),
    .tile_stripe    (tile_stripe),
    .tile_sof       (tile_sof)
  );

  fbc_axi_writer u_writer (
    .clk           (core_clk),
    .rst_n         (reset_writer_n),
    .test_mode     (test_mode),
    .cfg_load      (cfg_load),
    .cfg_rate      (cfg_rate),
    .cfg_tiles     (cfg_tiles),
    .cfg_height    (cfg_height),
    .cfg_base      (cfg_base),
    .beat_valid    (beat_out_valid),
    .beat_data     (beat_out_data),
    .beat_index    (beat_out_index),
    .tile_start    (tile_start),
    .tile_stripe   (tile_stripe),
    .tile_sof      (tile_sof),
    .tile_space    (tile_space),
    .w_pop         (w_pop),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (aw_valid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (w_valid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (b_ready),
    .frame_done    (frame_done),
    .axi_error     (axi_error)
  );

  // Register file
  fbc_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hrst_n         (ahb_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (reset_regs_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_enable    (core_enable),
    .core_cfg_valid (cfg_valid),
    .core_cfg_load  (cfg_load),
    .cfg_rate       (cfg_rate),
    .cfg_tiles      (cfg_tiles),
    .cfg_height     (cfg_height),
    .cfg_base       (cfg_base),
    .cfg_weights    (cfg_weights),
    .core_drained   (drained),
    .frame_done     (frame_done),
    .frame_error    (stream_error | slice_error),
    .axi_error      (axi_error)
  );

  // Spine chains are stitched after placement
  assign scan_out[29:16] = 14'd0;

  wire [13:0] unused_scan_in = scan_in[29:16];

endmodule
