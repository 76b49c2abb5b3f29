module spol_smoke_tb;

  localparam int N = spol_pkg::FFT_LEN;
  localparam int E0 = spol_pkg::FRAME_START_EDGE;
  localparam int DIODE_HALF = 8;
  localparam int CYCLES = 1;
  localparam int BLANK = 6;
  localparam int TONE_BIN = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] adc_data [4];
  logic        adc_valid [4];
  logic [63:0] stokes_data;
  logic        stokes_valid;
  logic        stokes_ready = 1'b1;
  logic        fe_diode_on;
  logic        fe_blank;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_rx_data = 8'h00;
  logic        ring_rx_frame = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;
  logic [34:0] scan_out;

  always #4 clk = ~clk;

  // ring clock at a phase that drifts against clk
  initial begin
    #3.3;
    forever #16 ring_clk = ~ring_clk;
  end

  spol dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid[0]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
    .stokes_data  (stokes_data),
    .stokes_valid (stokes_valid),
    .stokes_ready (stokes_ready),
    .fe_diode_on  (fe_diode_on),
    .fe_blank     (fe_blank),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_rx_data (ring_rx_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_tx_data (ring_tx_data),
    .ring_tx_frame(ring_tx_frame),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (35'd0),
    .scan_out     (scan_out)
  );

  int errors;

  task automatic fail(input string what);
    errors++;
    $error("spol_smoke_tb: %s at %0t", what, $time);
  endtask

  // front end: noise on every stream, plus a tone equal in X and Y while the diode is on
  int          edge_number;
  int          sample;
  logic [31:0] noise_state [4];

  function automatic logic [7:0] clip(input int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  always @(posedge clk) begin
    edge_number <= rst_n ? edge_number + 1 : 0;
  end

  always @(negedge clk) begin
    sample = (edge_number + 1 - E0) % N;
    for (int k = 0; k < 4; k++) begin
      int noise_i;
      int noise_q;
      int tone_i;
      int tone_q;
      noise_state[k] = noise_state[k] * 32'd1664525 + 32'd1013904223;
      noise_i = int'(noise_state[k][31:27]) - 16;
      noise_q = int'(noise_state[k][26:22]) - 16;
      tone_i = fe_diode_on ? int'($floor(40.0 * $cos(6.283185307 * TONE_BIN * sample / N) + 0.5)) : 0;
      tone_q = fe_diode_on ? int'($floor(40.0 * $sin(6.283185307 * TONE_BIN * sample / N) + 0.5)) : 0;
      adc_data[k]  = {clip(noise_i + tone_i), clip(noise_q + tone_q)};
      adc_valid[k] = 1'b1;
    end
  end

  // ring master, one request in flight
  int ring_cycles;

  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;
  end

  task automatic ring_access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    logic [7:0] bytes [8];
    logic [7:0] answer [8];
    int         count;
    int         waited;
    bytes = '{8'(hop), {write, 7'd0}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_rx_frame = 1'b1;
      ring_rx_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data  = 8'h00;
    count  = 0;
    waited = 0;
    while (count < 8 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_tx_frame === 1'b1) begin
        answer[count] = ring_tx_data;
        count++;
      end else if (count != 0) begin
        fail("response shorter than 8 bytes");
        break;
      end
    end
    @(posedge ring_clk);
    if (count != 8) begin
      status = -1;
      fail($sformatf("no response from hop %0d to %04h", hop, address));
      return;
    end
    status    = int'(answer[1][2:0]);
    read_data = {answer[4], answer[5], answer[6], answer[7]};
    if (answer[0] !== 8'h80 || answer[1][7] !== write || {answer[2], answer[3]} !== address) begin
      fail($sformatf("response header %h %h %h %h", answer[0], answer[1], answer[2], answer[3]));
    end
  endtask

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    int          status;
    logic [31:0] ignored;
    ring_access(hop, 1'b1, address, data, status, ignored);
    if (status != 1) begin
      fail($sformatf("write hop %0d %04h status %0d", hop, address, status));
    end
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(hop, 1'b0, address, '0, status, value);
    if (status != 1) begin
      fail($sformatf("read hop %0d %04h status %0d", hop, address, status));
    end
  endtask

  task automatic ring_expect(input int hop, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== expected) begin
      fail($sformatf("hop %0d %04h reads %h, expected %h", hop, address, value, expected));
    end
  endtask

  // timing of the frames, legs and dump, seen inside the design
  int sync_edge [$];
  int chan_sync_edge [4][$];
  int chan_first_edge [4][$];
  int correlator_first_edge [4][$];
  int stream_leg [4];
  int integration_done_edge;
  int dump_start_edge;
  int dump_done_edge;
  int first_word_edge;
  int last_word_edge;
  int words;
  int valid_words;
  int start_frame [$];
  int last_frame [$];
  logic previous_diode;
  logic previous_blank;
  logic [16:0] pin_sample [4];
  int pin_sample_edge;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.stream_sync) begin
        sync_edge.push_back(edge_number);
      end
      for (int k = 0; k < 4; k++) begin
        if (k == 0 && dut.u_chan0.s_sync_q) chan_sync_edge[0].push_back(edge_number);
        if (k == 1 && dut.u_chan1.s_sync_q) chan_sync_edge[1].push_back(edge_number);
        if (k == 2 && dut.u_chan2.s_sync_q) chan_sync_edge[2].push_back(edge_number);
        if (k == 3 && dut.u_chan3.s_sync_q) chan_sync_edge[3].push_back(edge_number);
        if (dut.b_first[k]) begin
          chan_first_edge[k].push_back(edge_number);
        end
        if (dut.correlator_input[k][17]) begin
          correlator_first_edge[k].push_back(edge_number);
        end
      end
      if (dut.integration_done[0] && dut.integration_done[1] && integration_done_edge < 0) begin
        integration_done_edge = edge_number;
      end
      if (dut.dump_start && dump_start_edge < 0) begin
        dump_start_edge = edge_number;
      end
      if (dut.dump_done && dump_done_edge < 0) begin
        dump_done_edge = edge_number;
      end
      if (stokes_valid && stokes_ready) begin
        if ($isunknown(stokes_data)) begin
          fail("unknown Stokes word");
        end
        if (words == 0) begin
          first_word_edge = edge_number;
        end
        if (stokes_data != 64'h8000_8000_8000_8000) begin
          valid_words++;
        end
        last_word_edge = edge_number;
        words++;
      end
      if ($isunknown({stokes_valid, fe_diode_on, fe_blank, ring_tx_frame})) begin
        fail("unknown control output");
      end

      // integration frames from the front-end outputs, which change only before sample 0
      if (edge_number >= E0 && (edge_number - E0) % N == 0) begin
        if (fe_diode_on && !previous_diode && previous_blank) begin
          start_frame.push_back((edge_number - E0) / N);
        end
        if (!fe_diode_on && previous_diode === 1'b0 && previous_blank === 1'b0 && fe_blank) begin
          last_frame.push_back((edge_number - E0) / N - 1);
        end
        previous_diode = fe_diode_on;
        previous_blank = fe_blank;
      end
    end
  end

  // one pin sample followed to each partition's input register
  task automatic trace_stream_legs();
    int start;
    @(negedge clk);
    #1;
    start = edge_number + 1;
    for (int k = 0; k < 4; k++) begin
      pin_sample[k] = {adc_valid[k], adc_data[k]};
      stream_leg[k] = -1;
    end
    for (int cycle = 1; cycle <= 6; cycle++) begin
      @(negedge clk);
      #1;
      if (stream_leg[0] < 0 && {dut.u_chan0.s_valid_q, dut.u_chan0.s_data_q} === pin_sample[0]) stream_leg[0] = edge_number + 1 - start;
      if (stream_leg[1] < 0 && {dut.u_chan1.s_valid_q, dut.u_chan1.s_data_q} === pin_sample[1]) stream_leg[1] = edge_number + 1 - start;
      if (stream_leg[2] < 0 && {dut.u_chan2.s_valid_q, dut.u_chan2.s_data_q} === pin_sample[2]) stream_leg[2] = edge_number + 1 - start;
      if (stream_leg[3] < 0 && {dut.u_chan3.s_valid_q, dut.u_chan3.s_data_q} === pin_sample[3]) stream_leg[3] = edge_number + 1 - start;
    end
  endtask

  function automatic int first_after(ref int edges [$], input int after);
    foreach (edges[i]) begin
      if (edges[i] > after) begin
        return edges[i];
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] value;
    int          sync_zero;
    errors = 0;
    words = 0;
    valid_words = 0;
    integration_done_edge = -1;
    dump_start_edge = -1;
    dump_done_edge = -1;
    previous_diode = 1'b0;
    previous_blank = 1'b1;
    for (int k = 0; k < 4; k++) begin
      noise_state[k] = 32'h1234_5678 + 32'(k) * 32'h0101_0101;
    end

    // both resets, then released
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // every node answers
    ring_expect(0, 16'h0000, {16'h5350, 16'(N)});
    for (int hop = 1; hop <= 4; hop++) begin
      ring_expect(hop, 16'h0000, {16'h4348, 16'(N)});
    end

    // filter coefficients: h0 = 2047, h1 to h3 = 0, with COEF_HI at its reset value
    for (int hop = 1; hop <= 4; hop++) begin
      for (int p = 0; p < N; p++) begin
        ring_write(hop, 16'h0100 + 16'(p), 32'h0000_07FF);
      end
      ring_expect(hop, 16'h0100 + 16'(N - 1), 32'h0000_07FF);
    end
    $display("spol_smoke_tb: coefficients loaded at ring cycle %0d", ring_cycles);

    // leakage terms: none, gain 1.0
    ring_write(0, 16'h000C, 32'h0000_0000);
    for (int i = 0; i < 2 * N; i++) begin
      ring_write(0, 16'h1000 + 16'((i / N) * 256 + i % N), 32'h0000_1000);
    end
    ring_expect(0, 16'h1000 + 16'(256 + N - 1), 32'h0000_1000);
    $display("spol_smoke_tb: leakage loaded at ring cycle %0d", ring_cycles);

    // top settings, partitions started
    ring_write(0, 16'h0002, DIODE_HALF);
    ring_write(0, 16'h0003, BLANK);
    ring_write(0, 16'h0004, CYCLES);
    ring_write(0, 16'h0005, 32'd0);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, 16'h0001, 32'h0000_0001);
    end
    trace_stream_legs();
    repeat (6 * N) @(posedge clk);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_expect(hop, 16'h0002, 32'h0000_0001);
    end

    // the starts landed on different frames, so the counters are cleared first
    ring_write(0, 16'h0007, 32'd0);
    ring_write(0, 16'h0008, 32'd0);
    ring_write(0, 16'h0001, 32'd1);

    // one integration and its dump, then the next integration's start
    while (words < 2 * N) begin
      @(posedge clk);
    end
    while (start_frame.size() < 2) begin
      @(posedge clk);
    end
    ring_write(0, 16'h0001, 32'd0);
    ring_expect(0, 16'h0009, {16'(DIODE_HALF - BLANK), 16'(DIODE_HALF - BLANK)});
    ring_expect(0, 16'h000A, {16'(DIODE_HALF - BLANK), 16'(DIODE_HALF - BLANK)});
    ring_expect(0, 16'h000B, 32'd1);
    ring_expect(0, 16'h0007, 32'd0);
    ring_expect(0, 16'h0008, 32'd0);
    ring_expect(0, 16'h0006, 32'd1);

    // figures
    sync_zero = sync_edge[0];
    $display("spol_smoke_tb: N %0d, first sync at edge %0d after the reset release (E0 = %0d)", N, sync_zero, E0);
    for (int k = 0; k < 4; k++) begin
      int chan_sync;
      int chan_first;
      int correlator_first;
      chan_sync        = first_after(chan_sync_edge[k], 0);
      chan_first       = first_after(chan_first_edge[k], 0);
      correlator_first = first_after(correlator_first_edge[k], chan_first);
      $display("spol_smoke_tb: stream %0d: stream leg %0d registers, bin leg %0d registers; first sync loaded at adc_port %0d, partition input %0d, b_first %0d, correlator input %0d",
               k, stream_leg[k], correlator_first - chan_first, sync_zero, chan_sync, chan_first, correlator_first);
      if (stream_leg[k] != 3 || correlator_first - chan_first != 3) begin
        fail($sformatf("leg latency of stream %0d", k));
      end
      if (correlator_first - sync_zero != correlator_first_edge[0][0] - sync_zero) begin
        fail("streams not aligned");
      end
    end
    $display("spol_smoke_tb: sync at adc_port to first bin at the correlator input: %0d cycles", correlator_first_edge[0][0] - sync_zero);
    $display("spol_smoke_tb: integration frames %0d to %0d, next integration from frame %0d, pause %0d frames = %0d cycles",
             start_frame[0], last_frame[0], start_frame[1], start_frame[1] - last_frame[0] - 1, (start_frame[1] - last_frame[0] - 1) * N);
    $display("spol_smoke_tb: last frame's sample 0 at edge %0d, integration_done %0d, dump_start %0d, first word %0d, dump_done %0d, last word %0d, next frame 0 at %0d",
             E0 + last_frame[0] * N, integration_done_edge, dump_start_edge, first_word_edge, dump_done_edge, last_word_edge, E0 + start_frame[1] * N);
    $display("spol_smoke_tb: %0d words, %0d calibrated, %0d invalid", words, valid_words, words - valid_words);
    if (words != 2 * N) begin
      fail($sformatf("%0d words in the dump", words));
    end
    if (last_word_edge - first_word_edge != 4 * (2 * N - 1) + 4) begin
      $display("spol_smoke_tb: words spread over %0d cycles", last_word_edge - first_word_edge);
    end

    if (errors == 0) begin
      $display("spol_smoke_tb: PASS");
    end else begin
      $error("spol_smoke_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $error("spol_smoke_tb: watchdog");
    $finish;
  end

endmodule
