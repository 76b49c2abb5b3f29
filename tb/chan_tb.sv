`timescale 1ns / 1ps

module chan_tb;

  localparam int N = spol_pkg::FFT_LEN;

  // figures of the specification
  localparam int FRAME_START_EDGE = 16;
  localparam int RELEASE_EDGE = 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_QUIET_CYCLES = 3;
  localparam int RESET_ANSWER_CYCLES = 4;
  localparam int FFT_LATENCY = N == 64 ? 73 : N == 128 ? 140 : 269;
  localparam int PORT_LATENCY = FFT_LATENCY + 6;
  localparam logic [31:0] ID_VALUE = {16'h4348, 16'(N)};

  // ring status codes
  localparam int NO_RESPONSE = -1;
  localparam int ST_NONE = 0;
  localparam int ST_DONE = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_RESET = 3;
  localparam int ST_REFUSED = 4;

  // partition registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_COEF_HI = 16'h0003;
  localparam logic [15:0] REG_COEF = 16'h0100;

  // record actions and flags, as model/gen_chan_cases.py writes them
  localparam int CTRL_WRITE = 8'h01;
  localparam int STATUS_READ = 8'h02;
  localparam int STATUS_CLEAR = 8'h03;
  localparam int COEF_WRITE_REFUSED = 8'h04;
  localparam int COEF_READ_REFUSED = 8'h05;
  localparam int CORE_RESET = 8'h06;
  localparam int RING_RESET = 8'h07;
  localparam int BOTH_RESETS = 8'h08;
  localparam int LOAD = 8'h10;
  localparam int REGISTERS = 8'h11;
  localparam int REFUSALS = 8'h12;
  localparam int DAMAGE = 8'h13;
  localparam int RING_SWEEP = 8'h14;
  localparam int CORE_SWEEP = 8'h15;
  localparam int BOTH_SWEEP = 8'h16;
  localparam int CHECK = 8'h17;

  localparam int FLAG_HOLD = 0;
  localparam int FLAG_RUNNING = 1;
  localparam int FLAG_VALID = 2;
  localparam int FLAG_KNOWN = 3;
  localparam int FLAG_DAMAGED = 4;
  localparam int FLAG_CUT = 5;

  localparam int MAX_RECORDS = 128;
  localparam int MAX_WORDS = 96 * 256;
  localparam int MIN_FILLERS = 3;
  localparam int DAMAGE_FILLERS = 260;
  localparam int RING_TIMEOUT = 120;
  localparam int IGNORED_WAIT = 40;
  localparam int RETRIES = 6;
  localparam int SWEEP_LAST = 96;
  localparam real WATCHDOG_NS = 6.0e6;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [15:0] s_data = 16'd0;
  logic        s_valid = 1'b0;
  logic        s_sync = 1'b0;
  logic [15:0] b_data;
  logic        b_valid;
  logic        b_first;
  logic [17:0] ft_s_in = 18'd0;
  logic [17:0] ft_s_out;
  logic [17:0] ft_b_in = 18'd0;
  logic [17:0] ft_b_out;
  logic [7:0]  ring_rx_data = 8'd0;
  logic        ring_rx_frame = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;
  logic [6:0]  scan_out;

  chan dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_data       (s_data),
    .s_valid      (s_valid),
    .s_sync       (s_sync),
    .b_data       (b_data),
    .b_valid      (b_valid),
    .b_first      (b_first),
    .ft_s_in      (ft_s_in),
    .ft_s_out     (ft_s_out),
    .ft_b_in      (ft_b_in),
    .ft_b_out     (ft_b_out),
    .ring_rx_data (ring_rx_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_tx_data (ring_tx_data),
    .ring_tx_frame(ring_tx_frame),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (7'd0),
    .scan_out     (scan_out)
  );

  string test_name = "workload";
  longint cycle = 0;
  longint ring_edge = 0;
  int errors = 0;
  int checks = 0;
  int unsigned random_state = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $error("%0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks

  real clk_period = 8.0;
  real ring_period = 32.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // an odd phase keeps the ring edges away from the core edges
  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // case files

  logic [127:0] records [MAX_RECORDS + 1];
  logic [16:0]  stream [MAX_WORDS];
  logic [15:0]  expect_bins [MAX_WORDS];
  logic [55:0]  table_a [257];
  logic [55:0]  table_b [257];
  logic [47:0]  memory_words [256];
  int           record_count = 0;
  int           known_total = 0;

  function automatic logic [31:0] record_arg2(input int r);
    return records[r + 1][127:96];
  endfunction

  function automatic logic [31:0] record_arg(input int r);
    return records[r + 1][95:64];
  endfunction

  function automatic int record_action(input int r);
    return int'(records[r + 1][63:56]);
  endfunction

  function automatic int record_expect(input int r);
    return int'(records[r + 1][55:40]);
  endfunction

  function automatic int record_stream(input int r);
    return int'(records[r + 1][39:24]);
  endfunction

  function automatic bit record_flag(input int r, input int flag);
    return records[r + 1][flag];
  endfunction

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/chan/", test_name};
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/expect.hex"}, expect_bins);
    $readmemh("tests/cases/chan/coef_a.hex", table_a);
    $readmemh("tests/cases/chan/coef_b.hex", table_b);
    if (records[0][127:96] !== 32'h4348_414E) begin
      fail($sformatf("%s/records.hex is missing or is not a case file", folder));
      return;
    end
    if (records[0][95:64] !== 32'(N)) begin
      fail($sformatf("cases were generated for FFT_LEN %0d, the design has %0d: regenerate them",
                     records[0][95:64], N));
      return;
    end
    record_count = int'(records[0][63:32]);
    if (record_count > MAX_RECORDS || table_a[0] > 256 || table_b[0] > 256) begin
      fail("case files are larger than the testbench's tables");
      record_count = 0;
    end
    for (int r = 0; r < record_count; r++) begin
      if (record_flag(r, FLAG_KNOWN)) known_total++;
    end
    random_state = records[0][31:0] | 32'h1;
  endtask

  // resets, asserted just after a falling core edge so that every process sees one level per cycle

  longint core_low_edge = 0;
  longint ring_low_edge = 0;
  longint ring_release_time = 0;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    if (!rst_n) core_low_edge <= ring_edge + 1;
    if (!ring_rst_n) ring_low_edge <= ring_edge + 1;
  end

  task automatic core_reset_pulse();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * ring_period);
    ring_rst_n = 1'b1;
    ring_release_time = longint'($realtime);
  endtask

  task automatic both_reset_pulse();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * ring_period);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_time = longint'($realtime);
  endtask

  task automatic wait_ring_quiet();
    while (!ring_rst_n) @(posedge ring_rst_n);
    while ($realtime < real'(ring_release_time) + RING_QUIET_CYCLES * ring_period) @(negedge ring_clk);
  endtask

  // stream driver

  typedef struct packed {
    logic [63:0] bin0;
    logic        running;
    logic        checked;
    logic        valid;
    logic        known;
    logic [31:0] expect_at;
    logic [31:0] record;
  } spectrum_t;

  spectrum_t expected_spectra [$];
  longint frame_start [MAX_RECORDS + 1];
  longint phase_origin = 0;
  longint last_running_start = -1;
  int record_now = -1;
  int sample_now = 0;
  int high_edges = 0;
  int fillers = 0;
  int hold_done = -1;
  bit hold_ending = 1'b0;
  bit frame_is_filler = 1'b0;
  bit frame_running = 1'b0;
  int damage_position = 0;
  bit stream_started = 1'b0;
  int first_sync_edge = FRAME_START_EDGE;
  longint ignored_sync = -1;
  longint frames_sent = 0;

  function automatic bit frame_record(input int r);
    return r >= 0 && r < record_count && !record_flag(r, FLAG_HOLD);
  endfunction

  task automatic begin_frame(input longint capture);
    spectrum_t spectrum;
    if (hold_ending) begin
      record_now++;
      hold_ending = 1'b0;
      fillers = 0;
    end else if (record_now < 0 || frame_record(record_now)) begin
      record_now++;
      fillers = 0;
    end
    spectrum = '0;
    spectrum.bin0 = capture + PORT_LATENCY;
    spectrum.record = record_now;
    if (record_now >= record_count) begin
      frame_is_filler = 1'b1;
      frame_running = 1'b0;
      spectrum.running = 1'b1;
      spectrum.checked = 1'b0;
    end else if (record_flag(record_now, FLAG_HOLD)) begin
      frame_is_filler = 1'b1;
      frame_running = record_flag(record_now, FLAG_RUNNING);
      fillers++;
      damage_position = int'(random_word() % N);
      spectrum.running = frame_running;
      spectrum.checked = 1'b1;
      spectrum.valid = record_flag(record_now, FLAG_VALID);
      if (hold_done == record_now && fillers >= MIN_FILLERS) begin
        hold_ending = 1'b1;
        frame_start[record_now + 1] = capture + N;
      end
    end else begin
      frame_is_filler = 1'b0;
      frame_running = record_flag(record_now, FLAG_RUNNING);
      if (frame_start[record_now] >= 0 && frame_start[record_now] != capture) begin
        fail($sformatf("record %0d starts at edge %0d, not %0d", record_now, capture, frame_start[record_now]));
      end
      frame_start[record_now] = capture;
      frame_start[record_now + 1] = capture + N;
      spectrum.running = frame_running;
      spectrum.checked = 1'b1;
      spectrum.valid = record_flag(record_now, FLAG_VALID);
      spectrum.known = record_flag(record_now, FLAG_KNOWN);
      spectrum.expect_at = record_expect(record_now) * N;
    end
    if (frame_running) last_running_start = capture;
    if (!record_flag(record_now, FLAG_CUT) || record_now >= record_count) begin
      expected_spectra.push_back(spectrum);
    end
    frames_sent++;
  endtask

  always @(negedge clk) begin
    logic [16:0] word;
    if (!rst_n) begin
      high_edges = 0;
      sample_now = 0;
      first_sync_edge = FRAME_START_EDGE;
      if (frame_record(record_now)) begin
        if (!record_flag(record_now, FLAG_CUT)) begin
          fail($sformatf("a core reset cut record %0d, which the schedule does not cut", record_now));
        end
        frame_start[record_now + 1] = -1;
      end
      s_sync = 1'b0;
      s_valid = random_word() % 2 == 0;
      s_data = 16'(random_word());
    end else begin
      high_edges++;
      if (stream_started && (high_edges + 1 == first_sync_edge || (high_edges + 1 > first_sync_edge && sample_now == N))) begin
        sample_now = 0;
        if (high_edges + 1 == first_sync_edge) phase_origin = cycle + 1;
        if (high_edges + 1 == RELEASE_EDGE) begin
          // the core is still in reset at this edge, so this s_sync starts no frame
          ignored_sync = cycle + 1;
          frame_is_filler = 1'b1;
        end else begin
          begin_frame(cycle + 1);
        end
      end
      if (stream_started && high_edges + 1 >= first_sync_edge) begin
        s_sync = sample_now == 0;
        if (frame_is_filler) begin
          s_data = 16'(random_word());
          s_valid = !(record_now < record_count && record_flag(record_now, FLAG_DAMAGED) && sample_now == damage_position);
        end else begin
          word = stream[record_stream(record_now) * N + sample_now];
          s_data = word[15:0];
          s_valid = word[16];
        end
        sample_now++;
      end else begin
        s_sync = 1'b0;
        s_valid = random_word() % 2 == 0;
        s_data = 16'(random_word());
      end
    end
  end

  // output monitor

  spectrum_t current;
  bit spectrum_open = 1'b0;
  int position = 0;
  bit valid_reported = 1'b0;
  int bin_errors = 0;
  int spectra_compared = 0;
  int spectra_valid = 0;
  bit holding = 1'b0;
  logic [15:0] held_data = 16'd0;
  longint hold_begin = 0;
  int reset_edges = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      expected_spectra.delete();
      spectrum_open = 1'b0;
      holding = 1'b0;
      reset_edges++;
      checks++;
      if (reset_edges > 1 && (b_valid !== 1'b0 || b_first !== 1'b0)) begin
        fail($sformatf("in core reset: b_valid %b b_first %b, expected 0 0", b_valid, b_first));
      end
    end else begin
      reset_edges = 0;
      while (expected_spectra.size() > 0 && expected_spectra[0].bin0 < cycle) begin
        fail($sformatf("no b_first for record %0d at edge %0d", expected_spectra[0].record, expected_spectra[0].bin0));
        void'(expected_spectra.pop_front());
      end
      checks++;
      if (expected_spectra.size() > 0 && expected_spectra[0].bin0 == cycle) begin
        if (spectrum_open && current.known) begin
          fail($sformatf("spectrum of record %0d ended after %0d bins", current.record, position));
        end
        if (b_first !== 1'b1) begin
          fail($sformatf("b_first is %b at bin 0 of record %0d", b_first, expected_spectra[0].record));
        end
        current = expected_spectra.pop_front();
        spectrum_open = 1'b1;
        position = 0;
        valid_reported = 1'b0;
        bin_errors = 0;
      end else if (b_first !== 1'b0 && cycle == ignored_sync + PORT_LATENCY) begin
        fail($sformatf("b_first is %b for the s_sync at the second edge after the core reset", b_first));
      end else if (b_first !== 1'b0) begin
        fail($sformatf("b_first is %b outside bin 0 of a spectrum", b_first));
      end
      if (spectrum_open) begin
        if (current.checked && b_valid !== current.valid && !valid_reported) begin
          fail($sformatf("record %0d: b_valid %b at output position %0d, expected %b", current.record, b_valid,
                         position, current.valid));
          valid_reported = 1'b1;
        end
        if (current.known && b_data !== expect_bins[current.expect_at + position]) begin
          if (bin_errors < 4) begin
            fail($sformatf("record %0d: b_data %h at output position %0d, expected %h", current.record, b_data,
                           position, expect_bins[current.expect_at + position]));
          end
          bin_errors++;
        end
        position++;
        if (position == N) begin
          spectrum_open = 1'b0;
          if (current.known) spectra_compared++;
          if (current.known && current.valid) spectra_valid++;
          if (current.running && expected_spectra.size() > 0 && !expected_spectra[0].running) begin
            holding = 1'b1;
            held_data = b_data;
            hold_begin = cycle;
          end
        end
      end else if (b_valid !== 1'b0) begin
        fail($sformatf("b_valid is %b outside a spectrum period", b_valid));
      end
      if (holding) begin
        if (last_running_start > hold_begin && cycle > last_running_start) begin
          holding = 1'b0;
        end else if (b_data !== held_data) begin
          fail($sformatf("b_data changed from %h to %h while the datapath clock is stopped", held_data, b_data));
          holding = 1'b0;
        end
      end
    end
  end

  // feedthrough, one register each way

  logic [17:0] ft_s_before = 18'd0;
  logic [17:0] ft_b_before = 18'd0;
  int ft_ready = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      ft_ready = 0;
    end else begin
      if (ft_ready >= 3) begin
        checks++;
        if (ft_s_out !== ft_s_before || ft_b_out !== ft_b_before) begin
          fail($sformatf("feedthrough: ft_s_out %h ft_b_out %h, expected %h %h", ft_s_out, ft_b_out, ft_s_before,
                         ft_b_before));
        end
      end
      ft_ready++;
    end
    ft_s_in = 18'(random_word());
    ft_b_in = 18'(random_word());
    ft_s_before = ft_s_in;
    ft_b_before = ft_b_in;
  end

  // ring monitor

  logic [63:0] tx_packets [$];
  longint tx_first_cycle [$];
  longint tx_first_edge [$];
  logic [63:0] tx_packet = 64'd0;
  int tx_count = 0;
  longint tx_cycle = 0;
  longint tx_edge = 0;
  int ring_reset_edges = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      tx_count = 0;
      if (ring_reset_edges > 1 && ring_tx_frame !== 1'b0) begin
        fail("ring_tx_frame is high during the ring reset");
      end
    end else begin
      ring_reset_edges = 0;
      if (ring_tx_frame === 1'b1) begin
        if (tx_count == 0) begin
          tx_cycle = cycle;
          tx_edge = ring_edge;
        end
        if (tx_count == 8) begin
          fail("ring_tx_frame stays high after eight bytes");
          tx_count = 0;
        end
        tx_packet = {tx_packet[55:0], ring_tx_data};
        tx_count++;
        if (tx_count == 8) begin
          tx_packets.push_back(tx_packet);
          tx_first_cycle.push_back(tx_cycle);
          tx_first_edge.push_back(tx_edge);
        end
      end else begin
        if (tx_count != 0 && tx_count != 8) begin
          fail($sformatf("ring_tx carried a packet of %0d bytes", tx_count));
        end
        tx_count = 0;
      end
    end
  end

  // ring master, one request in flight

  longint sent_last_cycle = 0;
  longint sent_first_edge = 0;
  longint sent_first_time = 0;
  longint response_cycle = 0;
  longint response_edge = 0;
  int forward_delay = -1;
  int busy_answers = 0;
  logic [47:0] coef_hi_now = 48'd0;

  function automatic logic [63:0] request(input int hop, input bit write, input logic [15:0] address,
                                          input logic [31:0] data);
    return {1'b0, 7'(hop), write, 7'd0, address, data};
  endfunction

  task automatic ring_send(input logic [63:0] packet);
    if (tx_packets.size() != 0) begin
      fail($sformatf("ring_tx carried %0d packets that no request asked for", tx_packets.size()));
      tx_packets.delete();
      tx_first_cycle.delete();
      tx_first_edge.delete();
    end
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (i == 0) sent_first_time = longint'($realtime);
      ring_rx_data = packet[63 - 8 * i -: 8];
      ring_rx_frame = 1'b1;
      if (i == 0) begin
        @(posedge ring_clk);
        sent_first_edge = ring_edge + 1;
      end
    end
    @(posedge ring_clk);
    sent_last_cycle = cycle;
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
  endtask

  // one packet from ring_tx, given up on a ring reset or after the time-out
  task automatic ring_receive(output logic [63:0] packet, output bit got, input int limit, input longint low_before);
    int waited;
    got = 1'b0;
    packet = 64'd0;
    waited = 0;
    while (tx_packets.size() == 0 && waited < limit && ring_low_edge == low_before) begin
      @(negedge ring_clk);
      waited++;
    end
    if (tx_packets.size() != 0) begin
      packet = tx_packets.pop_front();
      response_cycle = tx_first_cycle.pop_front();
      response_edge = tx_first_edge.pop_front();
      got = 1'b1;
    end
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, output int status,
                          output logic [31:0] read_data);
    logic [63:0] sent;
    logic [63:0] answer;
    logic [31:0] echoed;
    longint low_at_send;
    longint ring_low_at_send;
    bit got;
    sent = request(0, write, address, data);
    low_at_send = core_low_edge;
    ring_low_at_send = ring_low_edge;
    ring_send(sent);
    ring_receive(answer, got, RING_TIMEOUT, ring_low_at_send);
    status = NO_RESPONSE;
    read_data = 32'd0;
    if (!got) return;
    status = int'(answer[50:48]);
    read_data = answer[31:0];
    checks++;
    if (answer[63:56] !== 8'h80 || answer[55] !== write || answer[54:51] !== 4'd0 || answer[47:32] !== address) begin
      fail($sformatf("request %h was answered by %h", sent, answer));
    end
    echoed = (status == ST_DONE && !write) ? read_data : data;
    if (answer[31:0] !== echoed) begin
      fail($sformatf("request %h was answered by %h, whose data should be %h", sent, answer, echoed));
    end
    if (status == ST_RESET && core_low_edge == low_at_send && sent_first_edge > core_low_edge + RESET_ANSWER_CYCLES) begin
      fail($sformatf("request %h was answered reset %0d ring cycles after the core reset ended", sent,
                     sent_first_edge - core_low_edge));
    end
    if (status == ST_BUSY) busy_answers++;
  endtask

  // an access that must complete, repeated after a busy or reset answer
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int status;
    status = NO_RESPONSE;
    read_data = 32'd0;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      wait_ring_quiet();
      transfer(write, address, data, status, read_data);
      if (status != ST_BUSY && status != ST_RESET) break;
    end
    if (status != ST_DONE) begin
      fail($sformatf("%s of %h answered with status %0d", write ? "write" : "read", address, status));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    if (address == REG_COEF_HI) coef_hi_now = {data[15:0], 32'd0};
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    access(1'b0, address, 32'd0, seen);
    checks++;
    if (seen !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, expected));
  endtask

  task automatic refused_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] seen;
    status = ST_BUSY;
    for (int attempt = 0; attempt < RETRIES && status == ST_BUSY; attempt++) begin
      wait_ring_quiet();
      transfer(write, address, data, status, seen);
    end
    checks++;
    if (status != ST_REFUSED) begin
      fail($sformatf("%s of %h while running answered with status %0d, expected refused", write ? "write" : "read",
                     address, status));
    end
  endtask

  task automatic write_coefficient(input int branch, input logic [47:0] word);
    if (coef_hi_now[47:32] !== word[47:32]) write_register(REG_COEF_HI, {16'd0, word[47:32]});
    write_register(REG_COEF + 16'(branch), word[31:0]);
  endtask

  task automatic read_coefficient(input int branch, output logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    access(1'b0, REG_COEF + 16'(branch), 32'd0, low);
    access(1'b0, REG_COEF_HI, 32'd0, high);
    word = {high[15:0], low};
    coef_hi_now = {high[15:0], 32'd0};
    checks++;
    if (high[31:16] !== 16'd0) fail($sformatf("COEF_HI reads %h, whose upper half must be 0", high));
  endtask

  // accesses inside a frame, placed clear of the edges at which CTRL is sampled and STATUS.running changes

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic place_in_frame(input int r);
    longint target;
    longint lead;
    while (frame_start[r] < 0) @(posedge clk);
    target = frame_start[r] + 4;
    lead = longint'($ceil(7.5 * ring_period / clk_period));
    if (cycle > target - lead) begin
      fail($sformatf("record %0d: its access could not start in time", r));
    end
    wait_cycle(target - lead);
  endtask

  task automatic check_window(input int r);
    longint phase;
    for (longint c = sent_last_cycle - 2; c <= response_cycle + 2; c++) begin
      phase = (c - phase_origin) % N;
      if (phase == 0 || phase == 1) begin
        fail($sformatf("record %0d: the access between edges %0d and %0d spans the boundary at edge %0d", r,
                       sent_last_cycle, response_cycle, c));
        break;
      end
    end
  endtask

  task automatic timed_access(input int r, input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int expected_status, input logic [31:0] expected_data);
    int status;
    logic [31:0] seen;
    place_in_frame(r);
    transfer(write, address, data, status, seen);
    check_window(r);
    checks++;
    if (status != expected_status) begin
      fail($sformatf("record %0d: %s of %h answered with status %0d, expected %0d", r, write ? "write" : "read",
                     address, status, expected_status));
    end else if (!write && status == ST_DONE && seen !== expected_data) begin
      fail($sformatf("record %0d: register %h reads %h, expected %h", r, address, seen, expected_data));
    end
  endtask

  // resets in mid-traffic, each with a STATUS read in flight

  task automatic mid_core_reset(input int r, input bit both);
    int status;
    logic [31:0] seen;
    logic [63:0] answer;
    bit got;
    place_in_frame(r);
    ring_send(request(0, 1'b0, REG_STATUS, 32'd0));
    wait_cycle(sent_last_cycle + longint'(record_arg(r)));
    if (both) begin
      both_reset_pulse();
      ring_receive(answer, got, IGNORED_WAIT, ring_low_edge);
      checks++;
      if (got) fail($sformatf("a response %h came through a ring reset", answer));
    end else begin
      core_reset_pulse();
      // the first s_sync at the release edge, one frame ahead of the first frame
      first_sync_edge = RELEASE_EDGE;
      ring_receive(answer, got, RING_TIMEOUT, ring_low_edge);
      checks++;
      if (!got) begin
        fail("the read in flight during the core reset got no response");
      end else if (answer[50:48] != 3'(ST_DONE) && answer[50:48] != 3'(ST_RESET)) begin
        fail($sformatf("the read in flight during the core reset was answered %h", answer));
      end
    end
    read_check(REG_ID, ID_VALUE, "first access after the reset");
    read_check(REG_CTRL, 32'd0, "CTRL after the reset");
    read_check(REG_STATUS, 32'd0, "STATUS after the reset");
    read_check(REG_COEF_HI, 32'd0, "COEF_HI after the reset");
    coef_hi_now = 48'd0;
  endtask

  task automatic mid_ring_reset(input int r);
    logic [63:0] answer;
    bit got;
    place_in_frame(r);
    ring_send(request(0, 1'b0, REG_STATUS, 32'd0));
    wait_cycle(sent_last_cycle + longint'(record_arg(r)));
    ring_reset_pulse();
    ring_receive(answer, got, IGNORED_WAIT, ring_low_edge);
    checks++;
    if (got) fail($sformatf("a response %h came through a ring reset", answer));

    // a packet already running when the node leaves reset is ignored whole
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * ring_period);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_time = longint'($realtime);
      end
      ring_send(request(0, 1'b0, REG_ID, 32'd0));
    join
    ring_receive(answer, got, IGNORED_WAIT, ring_low_edge);
    checks++;
    if (got) fail($sformatf("a packet started in the ring reset was answered by %h", answer));
    read_check(REG_ID, ID_VALUE, "first access after the ring reset");
  endtask

  // holds

  task automatic load_table(input int which);
    int count;
    int branch;
    logic [47:0] word;
    logic [47:0] seen;
    int probes [4];
    count = which == 0 ? int'(table_a[0]) : int'(table_b[0]);
    if (count == 0) fail("coefficient table is empty");
    for (int i = 1; i <= count; i++) begin
      branch = which == 0 ? int'(table_a[i][55:48]) : int'(table_b[i][55:48]);
      word = which == 0 ? table_a[i][47:0] : table_b[i][47:0];
      write_coefficient(branch, word);
      memory_words[branch] = word;
    end
    probes = '{0, N - 1, which == 0 ? int'(table_a[1][55:48]) : int'(table_b[1][55:48]),
               which == 0 ? int'(table_a[count][55:48]) : int'(table_b[count][55:48])};
    foreach (probes[i]) begin
      read_coefficient(probes[i], seen);
      checks++;
      if (seen !== memory_words[probes[i]]) begin
        fail($sformatf("COEF[%0d] reads %h after the load, expected %h", probes[i], seen, memory_words[probes[i]]));
      end
    end
  endtask

  task automatic check_table();
    logic [47:0] seen;
    for (int p = 0; p < N; p++) begin
      read_coefficient(p, seen);
      checks++;
      if (seen !== memory_words[p]) fail($sformatf("COEF[%0d] reads %h, expected %h", p, seen, memory_words[p]));
    end
  endtask

  task automatic forward_check(input logic [63:0] packet, input logic [63:0] expected);
    logic [63:0] answer;
    bit got;
    int delay;
    wait_ring_quiet();
    ring_send(packet);
    ring_receive(answer, got, RING_TIMEOUT, ring_low_edge);
    checks++;
    if (!got || answer !== expected) begin
      fail($sformatf("packet %h came back as %h, expected %h", packet, got ? answer : 64'd0, expected));
    end
    delay = int'(response_edge - sent_first_edge);
    if (forward_delay < 0) forward_delay = delay;
    if (delay != forward_delay) begin
      fail($sformatf("packet %h was forwarded after %0d ring cycles, an earlier one after %0d", packet, delay,
                     forward_delay));
    end
  endtask

  task automatic register_battery(input int r);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] seen;
    logic [15:0] unmapped [7];
    int answer;
    bit running;
    unmapped = '{16'h0004, 16'h0005, 16'h00FF, 16'h0200, 16'h1001, 16'h8001, 16'hFFFF};
    control = record_arg(r) & 32'h71;
    status = record_arg2(r);
    running = record_flag(r, FLAG_RUNNING);
    if (record_arg(r)[31]) read_check(REG_COEF_HI, 32'd0, "COEF_HI after reset");
    read_check(REG_ID, ID_VALUE, "ID");
    read_check(REG_CTRL, control, "CTRL");
    read_check(REG_STATUS, status, "STATUS");

    // read-only and unmapped
    write_register(REG_ID, 32'hFFFF_FFFF);
    read_check(REG_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_check(unmapped[i], 32'd0, "unmapped address");
    end
    read_check(REG_CTRL, control, "CTRL after unmapped writes");
    if (!running) begin
      write_register(REG_CTRL, 32'hFFFF_FFFE);
      read_check(REG_CTRL, 32'h70, "CTRL with every bit written");
      write_register(REG_CTRL, control);
      read_check(REG_CTRL, control, "CTRL restored");
    end

    // staging register
    write_register(REG_COEF_HI, 32'hFFFF_1234);
    read_check(REG_COEF_HI, 32'h0000_1234, "COEF_HI");

    // two writes back to back, the second busy or done and never lost
    wait_ring_quiet();
    transfer(1'b1, REG_COEF_HI, 32'h0000_0BEE, answer, seen);
    if (answer != ST_DONE) fail($sformatf("write of COEF_HI answered with status %0d", answer));
    transfer(1'b1, REG_COEF_HI, 32'h0000_C0DE, answer, seen);
    if (answer == ST_BUSY) begin
      write_register(REG_COEF_HI, 32'h0000_C0DE);
    end else if (answer != ST_DONE) begin
      fail($sformatf("second write of COEF_HI answered with status %0d", answer));
    end
    read_check(REG_COEF_HI, 32'h0000_C0DE, "COEF_HI after two writes back to back");
    coef_hi_now = {16'hC0DE, 32'd0};

    // hop counts above 0 and responses pass through
    forward_check(request(1, 1'b1, REG_CTRL, 32'h0000_0071), request(0, 1'b1, REG_CTRL, 32'h0000_0071));
    forward_check(request(127, 1'b0, REG_ID, 32'hDEAD_BEEF), request(126, 1'b0, REG_ID, 32'hDEAD_BEEF));
    forward_check(64'h8501_0002_1234_5678, 64'h8501_0002_1234_5678);
    forward_check(64'h8081_FFFF_0000_0001, 64'h8081_FFFF_0000_0001);
    read_check(REG_CTRL, control, "CTRL after a write addressed to the next node");

    // status clear
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    read_check(REG_STATUS, {31'd0, running}, "STATUS after a clear");
  endtask

  task automatic refusal_burst(input int r);
    for (int i = 0; i < 256; i++) begin
      refused_access(1'b1, REG_COEF + 16'(i % N), random_word());
    end
    read_check(REG_STATUS, record_arg2(r), "STATUS after 256 refusals");
  endtask

  task automatic ring_sweep();
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] written;
    logic [31:0] seen;
    logic [63:0] answer;
    bit got;
    bit allowed;
    longint start;
    longint marker;
    int kept;
    int taken;
    write_register(REG_COEF_HI, 32'h0000_5A5A);
    kept = 0;
    taken = 0;
    previous = 32'h0000_5A5A;
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      written = {16'd0, ~previous[15:0]};
      wait_ring_quiet();
      @(negedge ring_clk);
      @(negedge clk);
      start = cycle;
      got = 1'b0;
      marker = ring_low_edge;
      fork
        begin
          ring_send(request(0, 1'b1, REG_COEF_HI, written));
          ring_receive(answer, got, RING_TIMEOUT, marker);
        end
        begin
          wait_cycle(start + offset);
          @(negedge clk);
          #1;
          ring_reset_pulse();
        end
      join
      access(1'b0, REG_COEF_HI, 32'd0, readback);
      if (!got) allowed = readback === previous || readback === written;
      else if (answer[50:48] == 3'(ST_DONE)) allowed = readback === written;
      else if (answer[50:48] == 3'(ST_BUSY)) allowed = readback === previous;
      else allowed = 1'b0;
      checks++;
      if (!allowed) begin
        fail($sformatf("ring reset %0d cycles into a write of COEF_HI %h over %h: %s, then it reads %h", offset,
                       written, previous, got ? "answered" : "no answer", readback));
      end
      if (readback === written) taken++;
      else kept++;
      previous = readback;
    end
    coef_hi_now = {previous[15:0], 32'd0};
    $display("chan_tb: ring reset sweep over %0d cycles of a write: %0d writes performed, %0d not", SWEEP_LAST + 1,
             taken, kept);
  endtask

  // A core reset, or both resets, at each cycle of a coefficient write. Each case starts from a ring edge,
  // so that the offsets step through the crossing cycle by cycle.
  task automatic core_sweep(input int branch, input bit both);
    logic [47:0] original;
    logic [47:0] previous;
    logic [47:0] written;
    logic [47:0] seen;
    logic [63:0] answer;
    logic [31:0] ignored;
    bit got;
    bit allowed;
    int status;
    int first;
    longint start;
    longint marker;
    int tally [5];
    int cleared;
    read_coefficient(branch, original);
    if ($isunknown(original)) fail($sformatf("COEF[%0d] was never loaded, so the sweep cannot tell its words apart", branch));
    tally = '{0, 0, 0, 0, 0};
    cleared = 0;
    previous = original;
    first = both ? -(4 * RING_RESET_CYCLES + 16) : -(CORE_RESET_CYCLES + 4);
    for (int offset = first; offset <= SWEEP_LAST; offset++) begin
      // the upper half is never 0, so that a word written after COEF_HI was cleared stands out
      written = {previous[47:32] == 16'hA5C3 ? 16'h5A3C : 16'hA5C3, ~previous[31:0]};
      write_register(REG_COEF_HI, {16'd0, written[47:32]});
      wait_ring_quiet();
      @(negedge ring_clk);
      @(negedge clk);
      start = cycle;
      got = 1'b0;
      fork
        begin
          wait_cycle(start + (offset < 0 ? -offset : 0));
          marker = ring_low_edge;
          ring_send(request(0, 1'b1, REG_COEF + 16'(branch), written[31:0]));
          ring_receive(answer, got, RING_TIMEOUT, marker);
        end
        begin
          wait_cycle(start + (offset < 0 ? 0 : offset));
          if (both) both_reset_pulse();
          else core_reset_pulse();
        end
      join
      status = got ? int'(answer[50:48]) : NO_RESPONSE;
      coef_hi_now = 48'd0;
      repeat (2 * RESET_ANSWER_CYCLES) @(negedge ring_clk);
      read_coefficient(branch, seen);

      // A reset answer or a lost packet leaves the word or writes it whole, and a done answer writes it,
      // with COEF_HI cleared when the write came after the reset. A request sent after the reset began
      // cannot have been performed before it.
      checks++;
      if (!both && !got) begin
        fail($sformatf("core reset %0d cycles into a coefficient write: no answer", offset));
      end
      case (status)
        ST_DONE: allowed = (seen === written && offset >= 0) || seen === {16'd0, written[31:0]};
        ST_BUSY: allowed = seen === previous;
        ST_RESET, NO_RESPONSE: allowed = seen === previous || (seen === written && offset >= 0);
        default: allowed = 1'b0;
      endcase
      if (!allowed) begin
        fail($sformatf("%s %0d cycles into a write of COEF[%0d] = %h over %h: status %0d, then it reads %h",
                       both ? "both resets" : "core reset", offset, branch, written, previous, status, seen));
      end
      tally[status == NO_RESPONSE ? 0 : status % 5]++;
      if (seen === {16'd0, written[31:0]}) cleared++;
      previous = seen;
    end
    $display("chan_tb: %s sweep over %0d cycles of a write: %0d done (%0d after the reset), %0d reset, %0d busy, %0d lost",
             both ? "both-reset" : "core reset", SWEEP_LAST - first + 1, tally[ST_DONE], cleared, tally[ST_RESET],
             tally[ST_BUSY], tally[0]);
    write_coefficient(branch, original);
    read_coefficient(branch, seen);
    checks++;
    if (seen !== original) fail($sformatf("COEF[%0d] reads %h after the sweep, expected %h", branch, seen, original));
  endtask

  task automatic run_hold(input int r);
    case (record_action(r))
      LOAD: load_table(int'(record_arg(r)));
      REGISTERS: register_battery(r);
      REFUSALS: refusal_burst(r);
      DAMAGE: while (!(record_now == r && fillers >= DAMAGE_FILLERS)) @(posedge clk);
      RING_SWEEP: ring_sweep();
      CORE_SWEEP: core_sweep(int'(record_arg(r)) % 256, 1'b0);
      BOTH_SWEEP: core_sweep(int'(record_arg(r)) % 256, 1'b1);
      CHECK: check_table();
      default: fail($sformatf("record %0d: unknown hold %h", r, record_action(r)));
    endcase
  endtask

  task automatic run_action(input int r);
    case (record_action(r))
      0: ;
      CTRL_WRITE: timed_access(r, 1'b1, REG_CTRL, record_arg(r), ST_DONE, 32'd0);
      STATUS_READ: timed_access(r, 1'b0, REG_STATUS, 32'd0, ST_DONE, record_arg2(r));
      STATUS_CLEAR: timed_access(r, 1'b1, REG_STATUS, random_word(), ST_DONE, 32'd0);
      COEF_WRITE_REFUSED: timed_access(r, 1'b1, REG_COEF + 16'(record_arg(r)), random_word(), ST_REFUSED, 32'd0);
      COEF_READ_REFUSED: timed_access(r, 1'b0, REG_COEF + 16'(record_arg(r)), 32'd0, ST_REFUSED, 32'd0);
      CORE_RESET: mid_core_reset(r, 1'b0);
      RING_RESET: mid_ring_reset(r);
      BOTH_RESETS: mid_core_reset(r, 1'b1);
      default: fail($sformatf("record %0d: unknown action %h", r, record_action(r)));
    endcase
  endtask

  // schedule

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint end_cycle;
    void'($value$plusargs("test=%s", test_name));
    for (int r = 0; r <= MAX_RECORDS; r++) frame_start[r] = -1;
    load_cases();
    $display("chan_tb: run %s, FFT_LEN %0d, %0d records", test_name, N, record_count);

    // both resets from power-up, longer than either minimum
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2 * RING_RESET_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_time = longint'($realtime);
    stream_started = 1'b1;

    for (int r = 0; r < record_count && errors < 50; r++) begin
      if (record_flag(r, FLAG_HOLD)) begin
        while (record_now != r) @(posedge clk);
        run_hold(r);
        hold_done = r;
      end else begin
        run_action(r);
      end
    end

    while (record_now < record_count && errors < 50) @(posedge clk);
    if (record_count > 0) begin
      end_cycle = frame_start[record_count - 1] + PORT_LATENCY + N + 2;
      wait_cycle(end_cycle);
    end
    checks++;
    if (spectra_compared != known_total) begin
      fail($sformatf("%0d spectra were compared, the schedule has %0d", spectra_compared, known_total));
    end
    $display("chan_tb: %0d spectra compared bin by bin (%0d valid), %0d frames, %0d checks, %0d busy answers",
             spectra_compared, spectra_valid, frames_sent, checks, busy_answers);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
