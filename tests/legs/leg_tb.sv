`timescale 1ns / 1ps

// registers at both ends of each leg, named as in rtl/spol/spol.sv and rtl/chan/chan.sv,
// unless a header given ahead of this file names them in a netlist
`ifndef STREAM_END
`define STREAM_END(k) {dut.u_chan``k.s_valid_q, dut.u_chan``k.s_data_q}
`endif
`ifndef STREAM_SYNC
`define STREAM_SYNC(k) dut.u_chan``k.s_sync_q
`endif
`ifndef BIN_START
`define BIN_START(k) {dut.u_chan``k.b_first, dut.u_chan``k.b_valid, dut.u_chan``k.b_data}
`endif
`ifndef BIN_END
`define BIN_END(k) dut.u_correlator_input``k.q
`endif

module leg_tb;

  localparam int N = spol_pkg::FFT_LEN;
  localparam int LEG_CYCLES = 3;
  localparam int FRAME_START_EDGE = 16;
  localparam int WINDOW = 3 * N;
  localparam int MAX_DELAY = 8;
  localparam int RING_TIMEOUT = 400;
  localparam int PHASES = 2;
  localparam real WATCHDOG_NS = 2.0e6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [15:0] adc_data [4];
  logic        adc_valid [4];
  logic [63:0] stokes_data;
  logic        stokes_valid;
  logic        fe_diode_on;
  logic        fe_blank;
  logic [7:0]  ring_rx_data = 8'd0;
  logic        ring_rx_frame = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;
  logic [34:0] scan_out;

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
    .stokes_ready (1'b1),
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

  int errors = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  initial begin
    forever begin
      #4.0;
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #16.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // samples and the register contents at both ends of every leg, one entry a cycle

  logic [16:0] stream_pins [4][WINDOW];
  logic [16:0] stream_end [4][WINDOW];
  logic        stream_sync [4][WINDOW];
  logic [17:0] bin_start [4][WINDOW];
  logic [17:0] bin_end [4][WINDOW];
  longint      sample_cycle [WINDOW];
  logic        recording = 1'b0;
  int          sample_index = 0;
  int          high_edges = 0;
  longint      first_frame_edge = -1;

  always @(negedge clk) begin
    if (!rst_n) begin
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges == FRAME_START_EDGE) first_frame_edge = cycle;
    end
    if (recording && sample_index < WINDOW) begin
      sample_cycle[sample_index] = cycle;
      for (int k = 0; k < 4; k++) stream_pins[k][sample_index] = {adc_valid[k], adc_data[k]};
      stream_end[0][sample_index] = `STREAM_END(0);
      stream_end[1][sample_index] = `STREAM_END(1);
      stream_end[2][sample_index] = `STREAM_END(2);
      stream_end[3][sample_index] = `STREAM_END(3);
      stream_sync[0][sample_index] = `STREAM_SYNC(0);
      stream_sync[1][sample_index] = `STREAM_SYNC(1);
      stream_sync[2][sample_index] = `STREAM_SYNC(2);
      stream_sync[3][sample_index] = `STREAM_SYNC(3);
      bin_start[0][sample_index] = `BIN_START(0);
      bin_start[1][sample_index] = `BIN_START(1);
      bin_start[2][sample_index] = `BIN_START(2);
      bin_start[3][sample_index] = `BIN_START(3);
      bin_end[0][sample_index] = `BIN_END(0);
      bin_end[1][sample_index] = `BIN_END(1);
      bin_end[2][sample_index] = `BIN_END(2);
      bin_end[3][sample_index] = `BIN_END(3);
      sample_index++;
    end
    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'(random_word());
      adc_valid[k] = rst_n;
    end
  end

  // register ring master

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] packet;
    logic [63:0] answer;
    int waited;
    packet = {1'b0, 7'(hop), 8'h80, address, data};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_rx_data = packet[63 - 8 * i -: 8];
      ring_rx_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
    waited = 0;
    while (ring_tx_frame !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int i = 0; i < 8; i++) begin
      answer = {answer[55:0], ring_tx_data};
      @(negedge ring_clk);
    end
    if (answer[63:48] !== 16'h8081) begin
      fail($sformatf("write of %h to register %h at hop %0d was answered by %h", data, address, hop, answer));
    end
  endtask

  // A leg's latency is the one delay at which its far end repeats its near end over the whole window.
  // A stream leg counts the pins as the start of its first register.
  function automatic int stream_delay(input int k);
    int found;
    bit same;
    found = -1;
    for (int d = 0; d <= MAX_DELAY; d++) begin
      same = 1'b1;
      for (int t = MAX_DELAY; t < WINDOW; t++) begin
        if (stream_end[k][t] !== stream_pins[k][t - d]) same = 1'b0;
      end
      if (same) found = found < 0 ? d + 1 : -2;
    end
    return found;
  endfunction

  function automatic int bin_delay(input int k);
    int found;
    bit same;
    found = -1;
    for (int d = 0; d <= MAX_DELAY; d++) begin
      same = 1'b1;
      for (int t = MAX_DELAY; t < WINDOW; t++) begin
        if (bin_end[k][t] !== bin_start[k][t - d]) same = 1'b0;
      end
      if (same) found = found < 0 ? d : -2;
    end
    return found;
  endfunction

  function automatic string leg_text(input int latency);
    if (latency == -1) return "no delay matches";
    if (latency == -2) return "not measurable";
    return $sformatf("%0d cycles", latency);
  endfunction

  int results [PHASES][8];

  task automatic measure(input int phase, input string title);
    int latency;
    int syncs;
    longint pin_edge;
    recording = 1'b1;
    sample_index = 0;
    while (sample_index < WINDOW) @(negedge clk);
    recording = 1'b0;
    $display("legs: %s", title);
    for (int k = 0; k < 4; k++) begin
      latency = stream_delay(k);
      results[phase][k] = latency;
      $display("legs:   stream leg of u_chan%0d  %s", k, leg_text(latency));
      latency = bin_delay(k);
      results[phase][4 + k] = latency;
      $display("legs:   bin leg of u_chan%0d     %s", k, leg_text(latency));
    end

    // every partition input register holds sample 0 of a frame together with s_sync
    for (int k = 0; k < 4; k++) begin
      syncs = 0;
      for (int t = 0; t < WINDOW; t++) begin
        if (stream_sync[k][t] !== stream_sync[0][t]) begin
          fail($sformatf("s_sync of u_chan%0d differs from u_chan0's %0d cycles into the window", k, t));
          break;
        end
        pin_edge = sample_cycle[t] - (LEG_CYCLES - 1);
        if (stream_sync[k][t] !== ((pin_edge - first_frame_edge) % N == 0)) begin
          fail($sformatf("u_chan%0d holds s_sync %b with the sample from edge %0d, frame timing from edge %0d", k,
                         stream_sync[k][t], pin_edge, first_frame_edge));
          break;
        end
        syncs += stream_sync[k][t] === 1'b1;
      end
      if (syncs == 0) fail($sformatf("u_chan%0d saw no s_sync in the window", k));
    end
  endtask

  task automatic check_valid(input int k, input logic expected, input string why);
    for (int t = 0; t < WINDOW; t++) begin
      if (bin_start[k][t][16] !== expected) begin
        fail($sformatf("b_valid of u_chan%0d is %b %0d cycles into the window, expected %b (%s)", k,
                       bin_start[k][t][16], t, expected, why));
        break;
      end
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish");
    $display("LEGS FAIL");
    $finish;
  end

  initial begin
    int hops [4];
    // hop counts of u_chan0 to u_chan3 in ring order top, u_chan0, u_chan1, u_chan3, u_chan2
    hops = '{1, 2, 4, 3};
    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'd0;
      adc_valid[k] = 1'b0;
    end
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(negedge ring_clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // every coefficient set, so that the bins carry data
    for (int k = 0; k < 4; k++) begin
      ring_write(hops[k], 16'h0003, 32'h0000_0000);
      for (int p = 0; p < N; p++) ring_write(hops[k], 16'h0100 + 16'(p), random_word() & 32'h00FF_FFFF);
    end
    for (int k = 0; k < 4; k++) ring_write(hops[k], 16'h0001, 32'h0000_0001);
    repeat (6 * N) @(negedge clk);
    measure(0, "all four partitions running");
    for (int k = 0; k < 4; k++) check_valid(k, 1'b1, "running");

    // a stopped near copy still carries the far copy's legs
    ring_write(hops[0], 16'h0001, 32'h0000_0000);
    repeat (3 * N) @(negedge clk);
    measure(1, "u_chan0 stopped, the others running");
    check_valid(0, 1'b0, "stopped");
    for (int k = 1; k < 4; k++) check_valid(k, 1'b1, "running");

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int leg = 0; leg < 8; leg++) begin
        if (results[phase][leg] != LEG_CYCLES) begin
          fail($sformatf("%s leg of u_chan%0d is %s, not %0d cycles", leg < 4 ? "stream" : "bin", leg % 4,
                         leg_text(results[phase][leg]), LEG_CYCLES));
        end
      end
    end
    if (errors == 0) begin
      $display("LEGS PASS: all eight legs are %0d cycles, also with u_chan0 stopped", LEG_CYCLES);
    end else begin
      $display("LEGS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
