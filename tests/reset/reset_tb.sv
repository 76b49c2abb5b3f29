`timescale 1ns / 1ps

module reset_tb;

  localparam int N = spol_pkg::FFT_LEN;

  // figures from the specification
  localparam int FFT_LATENCY = (N == 64) ? 73 : (N == 128) ? 140 : 269;
  localparam int FRAME_START_EDGE = 16;
  localparam int FIRST_BIN_EDGE = FRAME_START_EDGE + FFT_LATENCY + 8;
  localparam int VALID_FRAMES = 3;
  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime RING_PERIOD = 32.0;
  localparam realtime CORE_RESET_LENGTH = 128.0;
  localparam realtime RING_RESET_LENGTH = 256.0;
  localparam int RING_QUIET_CYCLES = 4;
  localparam int RESET_ANSWER_CYCLES = 4;
  localparam int PARTITIONS = 4;
  localparam int HOPS = 5;

  // ring status codes, and the bench's own for an answer lost in a ring reset
  localparam int LOST = -1;
  localparam int ST_NONE = 0;
  localparam int ST_DONE = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_RESET = 3;
  localparam int ST_REFUSED = 4;

  // top registers
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0001;
  localparam logic [15:0] TOP_DIODE_HALF = 16'h0002;
  localparam logic [15:0] TOP_BLANK = 16'h0003;
  localparam logic [15:0] TOP_CYCLES = 16'h0004;
  localparam logic [15:0] TOP_THRESHOLD = 16'h0005;
  localparam logic [15:0] TOP_STATUS = 16'h0006;
  localparam logic [15:0] TOP_MISMATCH0 = 16'h0007;
  localparam logic [15:0] TOP_MISMATCH1 = 16'h0008;
  localparam logic [15:0] TOP_COUNT0 = 16'h0009;
  localparam logic [15:0] TOP_COUNT1 = 16'h000A;
  localparam logic [15:0] TOP_DUMPS = 16'h000B;
  localparam logic [15:0] TOP_LEAK_HI = 16'h000C;
  localparam logic [15:0] TOP_LEAK = 16'h1000;

  // partition registers
  localparam logic [15:0] CH_ID = 16'h0000;
  localparam logic [15:0] CH_CTRL = 16'h0001;
  localparam logic [15:0] CH_STATUS = 16'h0002;
  localparam logic [15:0] CH_COEF_HI = 16'h0003;
  localparam logic [15:0] CH_COEF = 16'h0100;

  // settings written after every core reset
  localparam int DIODE_HALF = 7;
  localparam int BLANK = 6;
  localparam int CYCLES = 1;
  localparam int INTEGRATION_FRAMES = 2 * DIODE_HALF * CYCLES;

  // bounds of the bench
  localparam int ANSWER_TIMEOUT = 200;
  localparam int IGNORED_WATCH = 48;
  localparam int DUMP_TIMEOUT = 40 * N;
  localparam int DUMP_WAIT_FRAMES = 80;
  localparam int SWEEP_TAIL = 8;
  localparam int DUMP_CASES = 2;
  localparam int KEPT_CHECK_EVERY = 16;
  localparam int ERROR_PRINTS = 40;
  localparam realtime WATCHDOG = 60_000_000.0;

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int BOTH = 2;
  localparam string KIND_NAME [3] = '{"rst_n", "ring_rst_n", "both"};

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [15:0] adc_data [4];
  logic        adc_valid [4];
  logic [63:0] stokes_data;
  logic        stokes_valid;
  logic        stokes_ready = 1'b1;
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

  // partition bin ports, in stream order
  logic [PARTITIONS-1:0] b_valid;
  logic [PARTITIONS-1:0] b_first;

  assign b_valid = {dut.u_chan3.b_valid, dut.u_chan2.b_valid, dut.u_chan1.b_valid, dut.u_chan0.b_valid};
  assign b_first = {dut.u_chan3.b_first, dut.u_chan2.b_first, dut.u_chan1.b_first, dut.u_chan0.b_first};

  // ring order: top, u_chan0, u_chan1, u_chan3, u_chan2
  function automatic int partition_of_hop(input int hop);
    case (hop)
      1: return 0;
      2: return 1;
      3: return 3;
      4: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic int hop_of_partition(input int partition);
    for (int hop = 1; hop < HOPS; hop++) begin
      if (partition_of_hop(hop) == partition) return hop;
    end
    return -1;
  endfunction

  // the word that every case writes, and the staging register that supplies its upper bits
  int target_hop;
  int target_index;
  logic [63:0] old_word;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $error("%0.1f ns: %s", $realtime, message);
  endtask

  int unsigned random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // clocks

  realtime ring_phase = 3.3;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk edges stay clear of the clk edges and of the bench's reset changes
  task automatic start_ring_clock();
    fork
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // core domain state as the bench sees it at the ports

  int core_edge = 0;
  int reset_edge = 0;
  bit core_judging = 1'b0;
  bit ring_judging = 1'b0;
  realtime last_core_fall = -1.0e9;
  realtime last_core_rise = -1.0e9;
  realtime last_ring_rise = -1.0e9;
  int ring_reset_count = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edge++;
      reset_edge = 0;
    end else begin
      core_edge = 0;
      reset_edge++;
    end
  end

  // integration, dumps and partitions
  bit integrating = 1'b0;
  int integration_frame = 0;
  bit enable_sent = 1'b0;
  int enable_edge = 0;
  int words_pending = 0;
  int dump_end_edge = 0;
  bit dump_late = 1'b0;
  int dumps_completed = 0;
  int dumps_cut = 0;
  int integrations = 0;
  longint words = 0;
  bit word_waiting = 1'b0;
  logic [63:0] waiting_word;
  logic prev_diode = 1'b0;
  logic prev_blank = 1'b1;

  bit started [PARTITIONS];
  bit valid_seen [PARTITIONS];
  bit valid_missed [PARTITIONS];
  int valid_edge_min [PARTITIONS];
  int valid_edge_max [PARTITIONS];
  int first_valid_edge [PARTITIONS];
  int valid_delays_checked = 0;

  bit powered_up = 1'b0;

  always @(negedge rst_n) begin
    core_judging = 1'b1;
    if (words_pending > 0) dumps_cut++;
    words_pending = 0;
    dump_late = 1'b0;
    integrating = 1'b0;
    enable_sent = 1'b0;
    word_waiting = 1'b0;
    prev_diode = 1'b0;
    prev_blank = 1'b1;
    for (int k = 0; k < PARTITIONS; k++) begin
      started[k] = 1'b0;
      valid_seen[k] = 1'b0;
      valid_missed[k] = 1'b0;
    end

    // the reset asserts asynchronously; at power-up a synchronized reset may start low, and the
    // simulator then clears the registers behind it only at their first clock edge
    #0.5;
    if (powered_up && stokes_valid !== 1'b0 || fe_diode_on !== 1'b0 || fe_blank !== 1'b1) begin
      fail($sformatf("0.5 ns into a core reset: stokes_valid %b, fe_diode_on %b, fe_blank %b", stokes_valid,
                     fe_diode_on, fe_blank));
    end
  end

  always @(negedge ring_rst_n) begin
    ring_reset_count++;
    ring_judging = 1'b1;
    #0.5;
    if (powered_up && ring_tx_frame !== 1'b0) fail($sformatf("0.5 ns into a ring reset: ring_tx_frame %b", ring_tx_frame));
  end

  // front end and readout at every clk edge
  always @(negedge clk) begin
    if (core_judging) begin
      if ($isunknown({stokes_valid, fe_diode_on, fe_blank, b_valid, b_first})) begin
        fail($sformatf("unknown control output: stokes_valid %b, fe_diode_on %b, fe_blank %b, b_valid %b, b_first %b",
                       stokes_valid, fe_diode_on, fe_blank, b_valid, b_first));
      end
      if (rst_n !== 1'b1) begin
        if (stokes_valid !== 1'b0 || fe_diode_on !== 1'b0 || fe_blank !== 1'b1) begin
          fail($sformatf("in core reset: stokes_valid %b, fe_diode_on %b, fe_blank %b", stokes_valid, fe_diode_on,
                         fe_blank));
        end
        if (reset_edge >= 2 && (b_valid !== '0 || b_first !== '0)) begin
          fail($sformatf("in core reset: b_valid %b, b_first %b", b_valid, b_first));
        end
      end else begin
        check_front_end();
        check_partitions();
        if (stokes_valid === 1'b1 && words_pending == 0) begin
          fail($sformatf("a Stokes word is offered outside a dump (%h)", stokes_data));
        end
        if (word_waiting && (stokes_valid !== 1'b1 || stokes_data !== waiting_word)) begin
          fail($sformatf("a waiting Stokes word changed from %h to %h (valid %b)", waiting_word, stokes_data,
                         stokes_valid));
        end
        if (words_pending > 0 && !dump_late && core_edge - dump_end_edge > DUMP_TIMEOUT) begin
          dump_late = 1'b1;
          fail($sformatf("the dump after edge %0d still owes %0d words", dump_end_edge, words_pending));
        end
      end
      word_waiting = 1'b0;
    end

    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'(random_word());
      adc_valid[k] = (core_edge == 0) ? random_word() % 2 : 1'b1;
    end
    stokes_ready = random_below(8) != 0;
  end

  always @(posedge clk) begin
    if (core_judging && rst_n === 1'b1 && stokes_valid === 1'b1) begin
      if (stokes_ready === 1'b1) begin
        words++;
        if (words_pending > 0) begin
          words_pending--;
          if (words_pending == 0) dumps_completed++;
        end
      end else begin
        word_waiting = 1'b1;
        waiting_word = stokes_data;
      end
    end
  end

  // fe_diode_on and fe_blank load frame j's state at the edge before E(j, 0)
  task automatic check_front_end();
    int frame;
    bit decision;
    logic expect_diode;
    logic expect_blank;
    int q;
    decision = core_edge >= FRAME_START_EDGE - 1 && (core_edge - (FRAME_START_EDGE - 1)) % N == 0;
    if (!decision) begin
      if (fe_diode_on !== prev_diode || fe_blank !== prev_blank) begin
        fail($sformatf("front-end outputs changed at edge %0d, not a frame boundary: diode %b to %b, blank %b to %b",
                       core_edge, prev_diode, fe_diode_on, prev_blank, fe_blank));
      end
    end else begin
      frame = (core_edge - (FRAME_START_EDGE - 1)) / N;
      expect_diode = 1'b0;
      expect_blank = 1'b1;
      if (integrating) begin
        q = frame - integration_frame;
        if (q < INTEGRATION_FRAMES) begin
          expect_diode = (q % (2 * DIODE_HALF)) < DIODE_HALF;
          expect_blank = (q % DIODE_HALF) < ((BLANK > 6) ? BLANK : 6);
        end else begin
          integrating = 1'b0;
          if (words_pending != 0) fail($sformatf("an integration ended with %0d words of the last dump owed",
                                                 words_pending));
          words_pending = 2 * N;
          dump_end_edge = core_edge;
          dump_late = 1'b0;
        end
      end else if (fe_diode_on === 1'b1) begin
        if (!enable_sent || core_edge <= enable_edge) begin
          fail($sformatf("an integration starts at frame %0d, before CTRL.enable was written", frame));
        end
        integrating = 1'b1;
        integration_frame = frame;
        integrations++;
        expect_diode = 1'b1;
      end
      if (fe_diode_on !== expect_diode || fe_blank !== expect_blank) begin
        fail($sformatf("frame %0d: fe_diode_on %b, fe_blank %b, expected %b, %b", frame, fe_diode_on, fe_blank,
                       expect_diode, expect_blank));
      end
    end
    prev_diode = fe_diode_on;
    prev_blank = fe_blank;
  endtask

  // b_first on output position 0 of every spectrum, b_valid from three frames after the start
  task automatic check_partitions();
    bit expect_first;
    expect_first = core_edge >= FIRST_BIN_EDGE && (core_edge - FIRST_BIN_EDGE) % N == 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (b_first[k] !== expect_first) begin
        fail($sformatf("partition %0d: b_first %b at edge %0d after the core reset", k, b_first[k], core_edge));
      end
      if (!started[k]) begin
        if (b_valid[k] !== 1'b0) fail($sformatf("partition %0d: b_valid high at edge %0d while stopped", k, core_edge));
      end else if (valid_seen[k]) begin
        if (b_valid[k] !== 1'b1) begin
          fail($sformatf("partition %0d: b_valid falls at edge %0d on complete streams", k, core_edge));
        end
      end else if (b_valid[k] === 1'b1) begin
        if (core_edge < valid_edge_min[k] || core_edge > valid_edge_max[k] ||
            (core_edge - valid_edge_min[k]) % N != 0) begin
          fail($sformatf("partition %0d: first valid bin at edge %0d, expected a spectrum start from %0d to %0d", k,
                         core_edge, valid_edge_min[k], valid_edge_max[k]));
        end
        valid_seen[k] = 1'b1;
        first_valid_edge[k] = core_edge;
        valid_delays_checked++;
      end else if (core_edge >= valid_edge_max[k] && !valid_missed[k]) begin
        valid_missed[k] = 1'b1;
        fail($sformatf("partition %0d: no valid bin by edge %0d", k, valid_edge_max[k]));
      end
    end
  endtask

  // ring master

  bit awaiting = 1'b0;
  bit answered = 1'b0;
  logic [63:0] answer;
  string ignored_note = "";
  realtime sent_time;
  realtime answer_time;
  int sent_edge;
  int answer_edge;
  event packet_started;

  logic [7:0] tx_bytes [8];
  int tx_count = 0;

  always @(negedge ring_clk) begin
    if (ring_judging) begin
      if ($isunknown(ring_tx_frame) || (ring_tx_frame === 1'b1 && $isunknown(ring_tx_data))) begin
        fail($sformatf("unknown ring output: frame %b, data %h", ring_tx_frame, ring_tx_data));
      end
      if (ring_rst_n !== 1'b1) begin
        if (ring_tx_frame !== 1'b0) fail("ring_tx_frame high in ring reset");
        tx_count = 0;
      end else if (ring_tx_frame === 1'b1) begin
        if (tx_count < 8) tx_bytes[tx_count] = ring_tx_data;
        tx_count++;
        if (tx_count == 8) take_packet();
        if (tx_count == 9) fail("a packet of more than eight bytes leaves ring_tx");
      end else begin
        if (tx_count > 0 && tx_count < 8) fail($sformatf("a packet of %0d bytes leaves ring_tx", tx_count));
        tx_count = 0;
      end
    end
  end

  task automatic take_packet();
    logic [63:0] packet;
    packet = {tx_bytes[0], tx_bytes[1], tx_bytes[2], tx_bytes[3], tx_bytes[4], tx_bytes[5], tx_bytes[6], tx_bytes[7]};
    if (awaiting && !answered) begin
      answer = packet;
      answered = 1'b1;
      answer_time = $realtime;
      answer_edge = core_edge;
    end else begin
      fail($sformatf("packet %h leaves ring_tx with no request waiting%s", packet, ignored_note));
    end
  endtask

  task automatic send_packet(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      #1;
      ring_rx_data = packet[63-8*i-:8];
      ring_rx_frame = 1'b1;
      if (i == 0) begin
        sent_time = $realtime;
        sent_edge = core_edge;
        ->packet_started;
      end
    end
    @(negedge ring_clk);
    #1;
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
  endtask

  // statuses seen, by reset kind and in total
  int reset_answers = 0;
  int busy_answers = 0;

  task automatic transact(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data);
    logic [63:0] packet;
    int reset_count;
    int waited;
    realtime node_edge;
    bit core_low_at_send;
    packet = {1'b0, 7'(hop), write, 7'd0, address, data};
    reset_count = ring_reset_count;
    answered = 1'b0;
    awaiting = 1'b1;
    send_packet(packet);
    core_low_at_send = last_core_fall > last_core_rise && last_core_fall <= sent_time;
    waited = 0;
    while (!answered && ring_reset_count == reset_count && waited < ANSWER_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    awaiting = 1'b0;
    read_data = 32'd0;
    if (!answered) begin
      status = LOST;
      if (ring_reset_count == reset_count) begin
        fail($sformatf("no answer within %0d ring cycles to %s of %h at hop %0d", ANSWER_TIMEOUT,
                       write ? "a write" : "a read", address, hop));
      end
      return;
    end
    status = answer[50:48];
    read_data = answer[31:0];
    if (answer[63:56] !== 8'h80 || answer[55] !== write || answer[54:51] !== 4'd0 || answer[47:32] !== address ||
        status < ST_DONE || status > ST_REFUSED ||
        ((write || status != ST_DONE) && answer[31:0] !== data)) begin
      fail($sformatf("request %h at hop %0d answered by %h", packet, hop, answer));
    end
    if (status == ST_BUSY) busy_answers++;
    if (status == ST_RESET) begin
      reset_answers++;
      node_edge = sent_time - 1.0 + RING_PERIOD / 2.0 + 2 * hop * RING_PERIOD;
      if (!(core_low_at_send || last_core_fall >= sent_time ||
            node_edge - last_core_rise <= RESET_ANSWER_CYCLES * RING_PERIOD + 0.01)) begin
        fail($sformatf("request %h at hop %0d answered reset %0.1f ns after rst_n rose", packet, hop,
                       node_edge - last_core_rise));
      end
    end
  endtask

  // register access that must complete; busy and reset answers are retried, and LEAK refusals during a dump
  task automatic access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int status;
    for (int attempt = 0; attempt < 64; attempt++) begin
      transact(hop, write, address, data, status, read_data);
      if (status == ST_DONE) return;
      if (status == ST_REFUSED && !(hop == 0 && address >= TOP_LEAK)) break;
      if (status == LOST || status == ST_NONE) break;
      repeat ((status == ST_REFUSED) ? N : 8) @(negedge clk);
    end
    fail($sformatf("%s of %h at hop %0d did not complete", write ? "write" : "read", address, hop));
  endtask

  task automatic write_register(input int hop, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(hop, 1'b1, address, data, unused);
  endtask

  task automatic expect_register(input int hop, input logic [15:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] seen;
    access(hop, 1'b0, address, 32'd0, seen);
    if (seen !== value) fail($sformatf("%s: register %h at hop %0d reads %h, expected %h", what, address, hop, seen,
                                       value));
  endtask

  // every register at its reset value, read before the traffic restarts
  int batteries = 0;

  task automatic check_reset_values(input string when, input bit skip_probe);
    batteries++;
    expect_register(0, TOP_ID, {16'h5350, 16'(N)}, when);
    expect_register(0, TOP_CTRL, 32'd0, when);
    expect_register(0, TOP_DIODE_HALF, 32'd16, when);
    expect_register(0, TOP_BLANK, 32'(BLANK), when);
    expect_register(0, TOP_CYCLES, 32'd1, when);
    if (!(skip_probe && target_hop == 0)) expect_register(0, TOP_THRESHOLD, 32'd0, when);
    expect_register(0, TOP_STATUS, 32'd0, when);
    expect_register(0, TOP_MISMATCH0, 32'd0, when);
    expect_register(0, TOP_MISMATCH1, 32'd0, when);
    expect_register(0, TOP_COUNT0, 32'd0, when);
    expect_register(0, TOP_COUNT1, 32'd0, when);
    expect_register(0, TOP_DUMPS, 32'd0, when);
    expect_register(0, TOP_LEAK_HI, 32'd0, when);
    for (int hop = 1; hop < HOPS; hop++) begin
      expect_register(hop, CH_ID, {16'h4348, 16'(N)}, when);
      expect_register(hop, CH_CTRL, 32'd0, when);
      expect_register(hop, CH_STATUS, 32'd0, when);
      if (!(skip_probe && target_hop == hop)) expect_register(hop, CH_COEF_HI, 32'd0, when);
    end
  endtask

  // the registers that a ring reset must leave alone
  task automatic check_kept_values();
    expect_register(0, TOP_CTRL, 32'd1, "after a ring reset");
    expect_register(0, TOP_DIODE_HALF, 32'(DIODE_HALF), "after a ring reset");
    for (int hop = 1; hop < HOPS; hop++) begin
      expect_register(hop, CH_CTRL, (hop == target_hop) ? 32'd0 : 32'd1, "after a ring reset");
    end
  endtask

  // traffic after a core reset: settings, partitions started, integrations enabled
  task automatic restart_traffic();
    int last_edge;
    int first_frame;
    int last_frame;
    write_register(0, TOP_DIODE_HALF, DIODE_HALF);
    for (int hop = 1; hop < HOPS; hop++) begin
      if (hop == target_hop) continue;
      write_register(hop, CH_CTRL, 32'd1);
      first_frame = floor_div(sent_edge - FRAME_START_EDGE - 2, N) + 1;
      last_frame = floor_div(answer_edge - FRAME_START_EDGE, N) + 1;
      if (first_frame < 0) first_frame = 0;
      valid_edge_min[partition_of_hop(hop)] = FIRST_BIN_EDGE + (first_frame + VALID_FRAMES) * N;
      valid_edge_max[partition_of_hop(hop)] = FIRST_BIN_EDGE + (last_frame + VALID_FRAMES) * N;
      started[partition_of_hop(hop)] = 1'b1;
    end
    enable_sent = 1'b1;
    enable_edge = core_edge;
    write_register(0, TOP_CTRL, 32'd1);
    last_edge = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (started[k] && valid_edge_max[k] > last_edge) last_edge = valid_edge_max[k];
    end
    while (core_edge < last_edge + 2) @(negedge clk);
  endtask

  // resets at their minimum lengths, asserted and released just after a falling clk edge
  task automatic apply_reset(input int kind);
    if (kind != RING) begin
      rst_n = 1'b0;
      last_core_fall = $realtime;
    end
    if (kind != CORE) ring_rst_n = 1'b0;
    if (kind != RING) begin
      #(CORE_RESET_LENGTH);
      rst_n = 1'b1;
      last_core_rise = $realtime;
    end
    if (kind == RING) #(RING_RESET_LENGTH);
    if (kind == BOTH) #(RING_RESET_LENGTH - CORE_RESET_LENGTH);
    if (kind != CORE) begin
      ring_rst_n = 1'b1;
      last_ring_rise = $realtime;
    end
  endtask

  function automatic logic [15:0] target_address(input int kind);
    if (target_hop != 0) return CH_COEF + 16'(target_index);
    return (kind == RING) ? TOP_THRESHOLD : TOP_LEAK + 16'(target_index);
  endfunction

  function automatic logic [63:0] word_mask(input int kind);
    if (target_hop != 0) return 64'h0000_FFFF_FFFF_FFFF;
    return (kind == RING) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic stage_upper(input int kind, input logic [31:0] upper);
    if (target_hop != 0) write_register(target_hop, CH_COEF_HI, upper & 32'h0000_FFFF);
    else if (kind != RING) write_register(0, TOP_LEAK_HI, upper);
  endtask

  task automatic read_target(input int kind, output logic [63:0] word);
    logic [31:0] lower;
    logic [31:0] upper;
    access(target_hop, 1'b0, target_address(kind), 32'd0, lower);
    upper = 32'd0;
    if (target_hop != 0) access(target_hop, 1'b0, CH_COEF_HI, 32'd0, upper);
    else if (kind != RING) access(0, 1'b0, TOP_LEAK_HI, 32'd0, upper);
    word = {upper, lower} & word_mask(kind);
  endtask

  // a register with a reset value that the first access after a core reset writes
  function automatic logic [15:0] probe_address();
    return (target_hop == 0) ? TOP_THRESHOLD : CH_COEF_HI;
  endfunction

  function automatic logic [31:0] probe_mask();
    return (target_hop == 0) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  // outcome counts: by reset kind, the first write's status and whether it was performed
  int cases [3];
  int outcome [3][6];
  int performed [3];
  int first_cycle [3];
  int first_cycle_done [3];
  int ignored_packets [3];

  function automatic int outcome_slot(input int status);
    return (status == LOST) ? 5 : status;
  endfunction

  task automatic check_outcome(input int kind, input int status, input logic [63:0] new_word,
                               input logic [63:0] seen, input string where);
    bit is_old;
    bit is_new;
    is_old = seen === old_word;
    is_new = seen === new_word;
    outcome[kind][outcome_slot(status)]++;
    if (is_new && !is_old) performed[kind]++;
    case (status)
      ST_DONE: if (!is_new) fail($sformatf("%s: write answered done, word reads %h, written %h", where, seen,
                                           new_word));
      ST_BUSY, ST_REFUSED: if (!is_old) fail($sformatf("%s: write answered %0d, word reads %h, was %h", where, status,
                                                       seen, old_word));
      default: if (!is_old && !is_new) fail($sformatf("%s: write answered %0d, word reads %h, neither %h nor %h",
                                                      where, status, seen, old_word, new_word));
    endcase
  endtask

  // the first access after the reset: answered done or reset after rst_n alone, ignored after a ring reset
  task automatic first_access_after_core_reset(input int kind, input string where);
    int status;
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] seen;
    value = (random_word() | 32'h1) & probe_mask();
    transact(target_hop, 1'b1, probe_address(), value, status, unused);
    if (sent_time - last_core_rise < RING_PERIOD) first_cycle[kind]++;
    if (status == ST_DONE) first_cycle_done[kind]++;
    if (status != ST_DONE && status != ST_RESET) begin
      fail($sformatf("%s: the first write after the core reset answered %0d", where, status));
    end
    access(target_hop, 1'b0, probe_address(), 32'd0, seen);
    if (status == ST_DONE && seen !== value) fail($sformatf("%s: first write answered done, reads %h, not %h",
                                                            where, seen, value));
    if (status != ST_DONE && seen !== 32'd0) fail($sformatf("%s: first write answered %0d, reads %h, not 0", where,
                                                            status, seen));
  endtask

  task automatic ignored_packet(input int kind, input logic [31:0] data);
    ignored_note = $sformatf(" (the %s case sent a write in the first ring cycle after the ring reset)",
                             KIND_NAME[kind]);
    send_packet({1'b0, 7'(target_hop), 1'b1, 7'd0, target_address(kind), data});
    ignored_packets[kind]++;
    repeat (IGNORED_WATCH) @(negedge ring_clk);
    ignored_note = "";
  endtask

  // a write to the target, with a reset started in clk cycle k of it
  task automatic crossing_case(input int kind, input int k, input bit check_values);
    logic [31:0] upper;
    logic [31:0] data;
    logic [31:0] ignored_data;
    logic [63:0] new_word;
    logic [63:0] seen;
    logic [31:0] unused;
    int status;
    realtime arrival;
    bit after_fall;
    string where;
    where = $sformatf("%s in clk cycle %0d of a write", KIND_NAME[kind], k);
    cases[kind]++;
    repeat (random_below(2 * N)) @(negedge clk);

    upper = random_word();
    data = random_word();
    stage_upper(kind, upper);
    new_word = {upper, data} & word_mask(kind);
    do ignored_data = random_word(); while (ignored_data == data || ignored_data == old_word[31:0]);

    fork
      transact(target_hop, 1'b1, target_address(kind), data, status, unused);
      begin
        @(packet_started);
        repeat (k + 1) @(negedge clk);
        #1;
        apply_reset(kind);
        if (kind != CORE) ignored_packet(kind, ignored_data);
      end
    join
    if (kind == CORE) begin
      if (status == LOST) fail($sformatf("%s: the write got no answer", where));

      // A request whose first byte reaches its node after rst_n fell finds the staging register
      // cleared, so it can only write the reset upper bits. In the reset it must be answered reset.
      arrival = sent_time - 1.0 + RING_PERIOD / 2.0 + 2 * target_hop * RING_PERIOD;
      after_fall = arrival > last_core_fall;
      if (after_fall) begin
        new_word = {32'd0, data} & word_mask(kind);
        if (arrival < last_core_rise && status == ST_DONE) begin
          fail($sformatf("%s: a write that reached its node in the core reset answered done", where));
        end
      end
      first_access_after_core_reset(kind, where);
    end else begin
      if (status != LOST && status != ST_DONE) fail($sformatf("%s: the write answered %0d", where, status));
      while ($realtime - last_ring_rise < RING_QUIET_CYCLES * RING_PERIOD) @(negedge ring_clk);
    end

    if (kind != RING && check_values) check_reset_values($sformatf("after %s", where), kind == CORE);
    if (kind == RING && check_values) check_kept_values();

    read_target(kind, seen);
    check_outcome(kind, status, new_word, seen, where);
    if (kind == CORE && after_fall && status != ST_DONE && seen !== old_word) begin
      fail($sformatf("%s: a write that reached its node after rst_n fell answered %0d, word reads %h, was %h", where,
                     status, seen, old_word));
    end
    old_word = seen;
    if (kind != RING) restart_traffic();
  endtask

  // rst_n held low past its minimum: every node refuses with status reset and nothing is written
  task automatic held_core_reset();
    int status;
    logic [31:0] unused;
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    last_core_fall = $realtime;
    for (int hop = 0; hop < HOPS; hop++) begin
      transact(hop, 1'b0, 16'h0000, 32'd0, status, unused);
      if (status != ST_RESET) fail($sformatf("a read at hop %0d in core reset answered %0d", hop, status));
      transact(hop, 1'b1, (hop == 0) ? TOP_THRESHOLD : CH_COEF_HI, 32'h0000_5A5A, status, unused);
      if (status != ST_RESET) fail($sformatf("a write at hop %0d in core reset answered %0d", hop, status));
    end
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    last_core_rise = $realtime;
    first_access_after_core_reset(CORE, "after a long core reset");
    check_reset_values("after a long core reset", 1'b1);
    restart_traffic();
  endtask

  // a reset at a random word of a dump, then a whole dump after it
  task automatic dump_case(input int kind);
    int waited;
    int completed;
    string where;
    where = $sformatf("%s in a dump", KIND_NAME[kind]);
    waited = 0;
    while (!(words_pending > 0 && words_pending < 2 * N) && waited < DUMP_WAIT_FRAMES * N) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DUMP_WAIT_FRAMES * N) begin
      fail($sformatf("%s: no dump within %0d frames", where, DUMP_WAIT_FRAMES));
      return;
    end
    repeat (random_below(4 * N)) @(negedge clk);
    #1;
    cases[kind]++;
    apply_reset(kind);
    if (kind == CORE) begin
      first_access_after_core_reset(kind, where);
    end else begin
      ignored_packet(kind, random_word());
      while ($realtime - last_ring_rise < RING_QUIET_CYCLES * RING_PERIOD) @(negedge ring_clk);
      expect_register(0, TOP_ID, {16'h5350, 16'(N)}, where);
    end
    if (kind != RING) begin
      check_reset_values($sformatf("after %s", where), kind == CORE);
      restart_traffic();
    end
    completed = dumps_completed;
    waited = 0;
    while (dumps_completed == completed && waited < DUMP_WAIT_FRAMES * N) begin
      @(negedge clk);
      waited++;
    end
    if (dumps_completed == completed) fail($sformatf("%s: no whole dump within %0d frames after it", where,
                                                     DUMP_WAIT_FRAMES));
  endtask

  initial begin
    #(WATCHDOG);
    fail("watchdog");
    $display("RESET FAIL");
    $finish;
  end

  initial begin
    int seed;
    int round_trip;
    int sweep;
    int status;
    logic [31:0] upper;
    logic [31:0] data;
    logic [31:0] unused;
    logic [63:0] seen;
    realtime phase;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("hop=%d", target_hop)) target_hop = 0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA77);
    if (random_state == 0) random_state = 1;
    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'd0;
      adc_valid[k] = 1'b0;
    end

    // ring_clk phase from the seed, kept off the clk edges at 0 and 4 ns and the reset changes at 1 ns
    phase = 0.01 * random_below(100);
    ring_phase = 8.0 * random_below(4) + ((random_below(2) == 0) ? 1.6 + 1.8 * phase : 4.6 + 2.8 * phase);
    target_index = random_below((target_hop == 0) ? 2 * N : N);
    start_ring_clock();
    $display("reset: seed %0d, ring_clk phase %0.2f ns, target hop %0d, word %0d", seed, ring_phase, target_hop,
             target_index);

    // power-up: both resets together from the random start
    #1;
    apply_reset(BOTH);
    powered_up = 1'b1;
    while ($realtime - last_ring_rise < RING_QUIET_CYCLES * RING_PERIOD) @(negedge ring_clk);
    check_reset_values("after power-up", 1'b0);

    // the target word known, and the round trip of an undisturbed write to it
    upper = random_word();
    data = random_word();
    stage_upper(BOTH, upper);
    transact(target_hop, 1'b1, target_address(BOTH), data, status, unused);
    if (status != ST_DONE) fail($sformatf("the first write to the target answered %0d", status));
    round_trip = int'(($realtime - sent_time) / RING_PERIOD) + 1;
    read_target(BOTH, seen);
    if (seen !== ({upper, data} & word_mask(BOTH))) fail($sformatf("the target reads %h after writing %h", seen,
                                                                  {upper, data} & word_mask(BOTH)));
    old_word = seen;
    restart_traffic();

    sweep = 4 * (round_trip + SWEEP_TAIL);
    void'($value$plusargs("sweep=%d", sweep));
    $display("reset: round trip %0d ring cycles, %0d clk cycles swept", round_trip, sweep);

    // each reset in every clk cycle of a write, in mid-traffic
    for (int k = 0; k < sweep; k++) crossing_case(CORE, k, k == 0 || k == sweep - 1);
    held_core_reset();

    read_target(RING, seen);
    old_word = seen;
    for (int k = 0; k < sweep; k++) crossing_case(RING, k, k % KEPT_CHECK_EVERY == 0);

    read_target(BOTH, seen);
    old_word = seen;
    for (int k = 0; k < sweep; k++) crossing_case(BOTH, k, k == 0 || k == sweep - 1);

    // resets inside a dump
    for (int i = 0; i < DUMP_CASES; i++) begin
      dump_case(CORE);
      dump_case(RING);
      dump_case(BOTH);
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset: %-10s %4d cases, write answered done %0d, reset %0d, refused %0d, busy %0d, lost %0d, performed %0d",
               KIND_NAME[kind], cases[kind], outcome[kind][ST_DONE], outcome[kind][ST_RESET],
               outcome[kind][ST_REFUSED], outcome[kind][ST_BUSY], outcome[kind][5], performed[kind]);
    end
    $display("reset: first access after rst_n alone in its first ring cycle %0d times (%0d done), %0d packets ignored after ring resets",
             first_cycle[CORE], first_cycle_done[CORE], ignored_packets[RING] + ignored_packets[BOTH]);
    $display("reset: %0d reset answers, %0d busy answers, %0d register batteries, %0d valid delays checked",
             reset_answers, busy_answers, batteries, valid_delays_checked);
    $display("reset: %0d integrations, %0d whole dumps, %0d dumps cut by a core reset, %0d Stokes words",
             integrations, dumps_completed, dumps_cut, words);
    $display("reset: %0d errors", errors);
    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
