module spol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc0_data,
  input  logic        adc0_valid,
  input  logic [15:0] adc1_data,
  input  logic        adc1_valid,
  input  logic [15:0] adc2_data,
  input  logic        adc2_valid,
  input  logic [15:0] adc3_data,
  input  logic        adc3_valid,
  output logic [63:0] stokes_data,
  output logic        stokes_valid,
  input  logic        stokes_ready,
  output logic        fe_diode_on,
  output logic        fe_blank,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out
);

  // a word leaves the solve 27 cycles after its issue, so six earlier bins
  // hold places at every issue slot and two more keep one bin every four cycles
  localparam int STOKES_DEPTH = 8;

  logic core_rst_n;
  logic ring_rst_n_sync;

  logic [16:0] adc_stream [4];
  logic        stream_sync;
  logic [17:0] stream_leg0;
  logic [17:0] stream_leg2;
  logic [17:0] stream_far1;
  logic [17:0] stream_far3;

  logic [15:0] b_data [4];
  logic        b_valid [4];
  logic        b_first [4];
  logic [17:0] bin_leg0_first;
  logic [17:0] bin_leg0_second;
  logic [17:0] bin_leg2_first;
  logic [17:0] bin_leg2_second;
  logic [17:0] bin_far1;
  logic [17:0] bin_far3;
  logic [17:0] bin_leg1_second;
  logic [17:0] bin_leg3_second;
  logic [17:0] correlator_input [4];
  logic [17:0] unused_s_out [2];
  logic [17:0] unused_b_out [2];

  logic [7:0]  ring_data [1:5];
  logic        ring_frame [1:5];

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_refused;
  logic [31:0] resp_rdata;

  logic        enable;
  logic [15:0] diode_half;
  logic [7:0]  blank;
  logic [15:0] cycles;
  logic [31:0] threshold;
  logic [31:0] dump_threshold;
  logic        integrating;
  logic        tag_half;
  logic        tag_integrate;
  logic        tag_last;

  logic               bin_valid [2];
  logic               bin_integrate [2];
  logic               bin_first [2];
  logic               bin_last [2];
  logic               bin_half [2];
  logic               bin_last_spectrum [2];
  logic [7:0]         bin_addr [2];
  logic [15:0]        prod_xx [2];
  logic [15:0]        prod_yy [2];
  logic signed [16:0] prod_xyr [2];
  logic signed [16:0] prod_xyi [2];
  logic               mismatch [2];

  logic [1:0]   dump_rd;
  logic [7:0]   dump_addr;
  logic         dump_start;
  logic         dump_done;
  logic         dump_active;
  logic [255:0] dump_sums [2];
  logic [15:0]  n_on [2];
  logic [15:0]  n_off [2];
  logic         overflow [2];
  logic         spectrum_done [2];
  logic         integration_done [2];

  logic        leak_req;
  logic        leak_we;
  logic [8:0]  leak_addr;
  logic [63:0] leak_wdata;
  logic        leak_resp_valid;
  logic        leak_refused;
  logic [63:0] leak_rdata;

  logic        credit;
  logic        issue;
  logic        word_valid;
  logic [63:0] word;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  // stream legs: adc_port, a station or the near copy's feedthrough, the partition input
  adc_port u_adc_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .adc0_data (adc0_data),
    .adc0_valid(adc0_valid),
    .adc1_data (adc1_data),
    .adc1_valid(adc1_valid),
    .adc2_data (adc2_data),
    .adc2_valid(adc2_valid),
    .adc3_data (adc3_data),
    .adc3_valid(adc3_valid),
    .stream0   (adc_stream[0]),
    .stream1   (adc_stream[1]),
    .stream2   (adc_stream[2]),
    .stream3   (adc_stream[3])
  );

  leg_station #(.WIDTH(18)) u_stream0_station (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({stream_sync, adc_stream[0]}),
    .q    (stream_leg0)
  );

  leg_station #(.WIDTH(18)) u_stream2_station (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({stream_sync, adc_stream[2]}),
    .q    (stream_leg2)
  );

  // partitions; the far copies' own feedthroughs carry nothing
  chan u_chan0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_data       (stream_leg0[15:0]),
    .s_valid      (stream_leg0[16]),
    .s_sync       (stream_leg0[17]),
    .b_data       (b_data[0]),
    .b_valid      (b_valid[0]),
    .b_first      (b_first[0]),
    .ft_s_in      ({stream_sync, adc_stream[1]}),
    .ft_s_out     (stream_far1),
    .ft_b_in      ({b_first[1], b_valid[1], b_data[1]}),
    .ft_b_out     (bin_far1),
    .ring_rx_data (ring_data[1]),
    .ring_rx_frame(ring_frame[1]),
    .ring_tx_data (ring_data[2]),
    .ring_tx_frame(ring_frame[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:7]),
    .scan_out     (scan_out[13:7])
  );

  chan u_chan1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_data       (stream_far1[15:0]),
    .s_valid      (stream_far1[16]),
    .s_sync       (stream_far1[17]),
    .b_data       (b_data[1]),
    .b_valid      (b_valid[1]),
    .b_first      (b_first[1]),
    .ft_s_in      (18'd0),
    .ft_s_out     (unused_s_out[0]),
    .ft_b_in      (18'd0),
    .ft_b_out     (unused_b_out[0]),
    .ring_rx_data (ring_data[2]),
    .ring_rx_frame(ring_frame[2]),
    .ring_tx_data (ring_data[3]),
    .ring_tx_frame(ring_frame[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[20:14]),
    .scan_out     (scan_out[20:14])
  );

  chan u_chan2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_data       (stream_leg2[15:0]),
    .s_valid      (stream_leg2[16]),
    .s_sync       (stream_leg2[17]),
    .b_data       (b_data[2]),
    .b_valid      (b_valid[2]),
    .b_first      (b_first[2]),
    .ft_s_in      ({stream_sync, adc_stream[3]}),
    .ft_s_out     (stream_far3),
    .ft_b_in      ({b_first[3], b_valid[3], b_data[3]}),
    .ft_b_out     (bin_far3),
    .ring_rx_data (ring_data[4]),
    .ring_rx_frame(ring_frame[4]),
    .ring_tx_data (ring_data[5]),
    .ring_tx_frame(ring_frame[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:21]),
    .scan_out     (scan_out[27:21])
  );

  chan u_chan3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_data       (stream_far3[15:0]),
    .s_valid      (stream_far3[16]),
    .s_sync       (stream_far3[17]),
    .b_data       (b_data[3]),
    .b_valid      (b_valid[3]),
    .b_first      (b_first[3]),
    .ft_s_in      (18'd0),
    .ft_s_out     (unused_s_out[1]),
    .ft_b_in      (18'd0),
    .ft_b_out     (unused_b_out[1]),
    .ring_rx_data (ring_data[3]),
    .ring_rx_frame(ring_frame[3]),
    .ring_tx_data (ring_data[4]),
    .ring_tx_frame(ring_frame[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[34:28]),
    .scan_out     (scan_out[34:28])
  );

  // bin legs: a station or the near copy's feedthrough, a station, the correlator input
  leg_station #(.WIDTH(18)) u_bin0_station1 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({b_first[0], b_valid[0], b_data[0]}),
    .q    (bin_leg0_first)
  );

  leg_station #(.WIDTH(18)) u_bin0_station2 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg0_first),
    .q    (bin_leg0_second)
  );

  leg_station #(.WIDTH(18)) u_bin1_station2 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_far1),
    .q    (bin_leg1_second)
  );

  leg_station #(.WIDTH(18)) u_bin2_station1 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({b_first[2], b_valid[2], b_data[2]}),
    .q    (bin_leg2_first)
  );

  leg_station #(.WIDTH(18)) u_bin2_station2 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg2_first),
    .q    (bin_leg2_second)
  );

  leg_station #(.WIDTH(18)) u_bin3_station2 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_far3),
    .q    (bin_leg3_second)
  );

  leg_station #(.WIDTH(18)) u_correlator_input0 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg0_second),
    .q    (correlator_input[0])
  );

  leg_station #(.WIDTH(18)) u_correlator_input1 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg1_second),
    .q    (correlator_input[1])
  );

  leg_station #(.WIDTH(18)) u_correlator_input2 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg2_second),
    .q    (correlator_input[2])
  );

  leg_station #(.WIDTH(18)) u_correlator_input3 (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bin_leg3_second),
    .q    (correlator_input[3])
  );

  // frame timing, diode schedule, integration and dump sequencing
  frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .diode_half       (diode_half),
    .blank            (blank),
    .cycles           (cycles),
    .threshold        (threshold),
    .sync             (stream_sync),
    .fe_diode_on      (fe_diode_on),
    .fe_blank         (fe_blank),
    .first            (correlator_input[0][17]),
    .tag_half         (tag_half),
    .tag_integrate    (tag_integrate),
    .tag_last         (tag_last),
    .integration_done0(integration_done[0]),
    .integration_done1(integration_done[1]),
    .dump_start       (dump_start),
    .dump_done        (dump_done),
    .dump_active      (dump_active),
    .dump_threshold   (dump_threshold),
    .integrating      (integrating)
  );

  // correlation and accumulation per sub-band
  for (genvar band = 0; band < 2; band++) begin : g_band
    xcorr u_xcorr (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .x_data           (correlator_input[2*band][15:0]),
      .x_valid          (correlator_input[2*band][16]),
      .x_first          (correlator_input[2*band][17]),
      .y_data           (correlator_input[2*band+1][15:0]),
      .y_valid          (correlator_input[2*band+1][16]),
      .y_first          (correlator_input[2*band+1][17]),
      .tag_half         (tag_half),
      .tag_integrate    (tag_integrate),
      .tag_last         (tag_last),
      .bin_valid        (bin_valid[band]),
      .bin_integrate    (bin_integrate[band]),
      .bin_first        (bin_first[band]),
      .bin_last         (bin_last[band]),
      .bin_half         (bin_half[band]),
      .bin_last_spectrum(bin_last_spectrum[band]),
      .bin_addr         (bin_addr[band]),
      .prod_xx          (prod_xx[band]),
      .prod_yy          (prod_yy[band]),
      .prod_xyr         (prod_xyr[band]),
      .prod_xyi         (prod_xyi[band]),
      .mismatch         (mismatch[band])
    );

    // the solve's last read frees the accumulators, which then start afresh
    accum u_accum (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .bin_valid        (bin_valid[band]),
      .bin_integrate    (bin_integrate[band]),
      .bin_first        (bin_first[band]),
      .bin_last         (bin_last[band]),
      .bin_half         (bin_half[band]),
      .bin_last_spectrum(bin_last_spectrum[band]),
      .bin_addr         (bin_addr[band]),
      .prod_xx          (prod_xx[band]),
      .prod_yy          (prod_yy[band]),
      .prod_xyr         (prod_xyr[band]),
      .prod_xyi         (prod_xyi[band]),
      .dump_rd          (dump_rd[band]),
      .dump_addr        (dump_addr),
      .dump_clear       (dump_done),
      .dump_sums        (dump_sums[band]),
      .n_on             (n_on[band]),
      .n_off            (n_off[band]),
      .overflow         (overflow[band]),
      .spectrum_done    (spectrum_done[band]),
      .integration_done (integration_done[band])
    );
  end

  calib u_calib (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .dump_start     (dump_start),
    .threshold      (dump_threshold),
    .dump_active    (dump_active),
    .dump_done      (dump_done),
    .dump_rd        (dump_rd),
    .dump_addr      (dump_addr),
    .dump_sums0     (dump_sums[0]),
    .dump_sums1     (dump_sums[1]),
    .n_on0          (n_on[0]),
    .n_off0         (n_off[0]),
    .n_on1          (n_on[1]),
    .n_off1         (n_off[1]),
    .leak_req       (leak_req),
    .leak_we        (leak_we),
    .leak_addr      (leak_addr),
    .leak_wdata     (leak_wdata),
    .leak_resp_valid(leak_resp_valid),
    .leak_refused   (leak_refused),
    .leak_rdata     (leak_rdata),
    .credit         (credit),
    .issue          (issue),
    .word_valid     (word_valid),
    .word           (word)
  );

  stokes_port #(.DEPTH(STOKES_DEPTH)) u_stokes_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue       (issue),
    .credit      (credit),
    .word_valid  (word_valid),
    .word        (word),
    .stokes_valid(stokes_valid),
    .stokes_data (stokes_data),
    .stokes_ready(stokes_ready)
  );

  // register ring: pins, top node, u_chan0, u_chan1, u_chan3, u_chan2, pins
  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_rst_n_raw(rst_n),
    .ring_rst_n_raw(ring_rst_n),
    .test_mode     (test_mode),
    .rx_data       (ring_rx_data),
    .rx_frame      (ring_rx_frame),
    .tx_data       (ring_data[1]),
    .tx_frame      (ring_frame[1]),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_refused  (resp_refused),
    .resp_rdata    (resp_rdata)
  );

  spol_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_refused   (resp_refused),
    .resp_rdata     (resp_rdata),
    .enable         (enable),
    .diode_half     (diode_half),
    .blank          (blank),
    .cycles         (cycles),
    .threshold      (threshold),
    .integrating    (integrating),
    .dumping        (dump_active),
    .overflow0      (overflow[0]),
    .overflow1      (overflow[1]),
    .mismatch0      (mismatch[0]),
    .mismatch1      (mismatch[1]),
    .dump_start     (dump_start),
    .dump_done      (dump_done),
    .n_on0          (n_on[0]),
    .n_off0         (n_off[0]),
    .n_on1          (n_on[1]),
    .n_off1         (n_off[1]),
    .leak_req       (leak_req),
    .leak_we        (leak_we),
    .leak_addr      (leak_addr),
    .leak_wdata     (leak_wdata),
    .leak_resp_valid(leak_resp_valid),
    .leak_refused   (leak_refused),
    .leak_rdata     (leak_rdata)
  );

  // the ring leaves the block from a register beside the north pins
  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      ring_tx_data  <= '0;
      ring_tx_frame <= 1'b0;
    end else begin
      ring_tx_data  <= ring_data[5];
      ring_tx_frame <= ring_frame[5];
    end
  end

  assign scan_out[6:0] = '0;

endmodule
