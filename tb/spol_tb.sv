module spol_tb;

  localparam int N = spol_pkg::FFT_LEN;

  // figures from the specification
  localparam int FRAME_START_EDGE = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_QUIET_CYCLES = 3;
  localparam logic [63:0] INVALID_WORD = 64'h8000_8000_8000_8000;
  localparam int BLANK_FLOOR = 6;

  // ring status codes
  localparam int NO_RESPONSE = -1;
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

  // case files
  localparam int PARAM_WORDS = 32;
  localparam int DUMP_BASE = 16;
  localparam int MAX_PARAMS = 4096;
  localparam int MAX_EXPECT = 1 << 17;

  // stimulus flags, as in model/spol_model.py
  localparam int FULL_SCALE = 1;
  localparam int X_DIODE_OFF = 2;
  localparam int Y_DIODE_OFF = 4;
  localparam int PERIODIC_SKY = 8;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] adc_data [4];
  logic        adc_valid [4];
  logic [63:0] stokes_data;
  logic        stokes_valid;
  logic        stokes_ready = 1'b0;
  logic        fe_diode_on;
  logic        fe_blank;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_rx_data = 8'h00;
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

  string test_name = "";
  string case_folder = "tests/cases/spol";
  int unsigned run_seed = 1;
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endtask

  task automatic expect_number(input string what, input longint seen, input longint expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
    end
  endtask

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c,
                                      input int unsigned d);
    int unsigned value;
    value = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + d * 32'h27D4EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  int unsigned random_count = 0;

  function automatic int unsigned random_below(input int unsigned limit);
    random_count++;
    return mix(run_seed, 32'h00C0FFEE, random_count, 7) % limit;
  endfunction

  // case files

  logic [31:0] params [MAX_PARAMS];
  logic [63:0] expect_words [MAX_EXPECT];
  logic [63:0] coef_a [256];
  logic [63:0] coef_b [256];
  logic [79:0] leak_a [512];
  logic [79:0] leak_b [512];
  int expect_offset [64];
  int dump_steps = 0;
  int coef_a_size = 0;
  int coef_b_size = 0;
  int leak_a_size = 0;
  int leak_b_size = 0;

  function automatic logic [31:0] param(input int step, input int index);
    return params[DUMP_BASE + PARAM_WORDS * step + index];
  endfunction

  task automatic load_cases();
    string folder;
    int pointer;
    for (int i = 0; i < MAX_PARAMS; i++) params[i] = 32'd0;
    folder = {case_folder, "/", test_name};
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({case_folder, "/coef_a.hex"}, coef_a);
    $readmemh({case_folder, "/coef_b.hex"}, coef_b);
    $readmemh({case_folder, "/leak_a.hex"}, leak_a);
    $readmemh({case_folder, "/leak_b.hex"}, leak_b);
    // a two-state simulation has no unknown value to mark the end of a table, so the sizes come with the case
    coef_a_size = params[3];
    coef_b_size = params[4];
    leak_a_size = params[5];
    leak_b_size = params[6];
    if (params[0] !== 32'h53504F4C) begin
      fail($sformatf("%s/params.hex is missing or not a case file", folder));
      return;
    end
    if (params[1] != N || expect_words[0][47:32] != N[15:0]) begin
      fail($sformatf("cases were generated for FFT_LEN %0d, the design has %0d: regenerate them", params[1], N));
      return;
    end
    if (coef_a_size != N || leak_a_size != 2 * N) begin
      fail($sformatf("coefficient or leakage table has %0d and %0d words, not %0d and %0d",
                     coef_a_size, leak_a_size, N, 2 * N));
    end
    dump_steps = params[2];
    pointer = 1;
    for (int d = 0; d < dump_steps; d++) begin
      expect_offset[d] = pointer;
      if (expect_words[pointer][63:32] !== {16'h00D0, 16'(d)}) begin
        fail($sformatf("expect.hex: no record for integration %0d at line %0d", d, pointer + 1));
        return;
      end
      pointer += 1 + (1 + N) * (expect_words[pointer][31:16] + expect_words[pointer][15:0]);
    end
  endtask

  // clocks

  real clk_period = 8.0;
  real ring_period = 32.0;
  real ring_phase = 3.3;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // front end: frame timing, diode and samples

  longint cycle = 0;
  int high_edges = 0;
  int edge_index = -1;
  int frame = -1;
  int sample = 0;
  bit frame_diode = 1'b0;
  bit frame_blank = 1'b1;
  bit diode_history [1024];
  int integrations = 0;
  int active_step = -1;
  int next_step = -1;
  int frame_in_integration = -1;
  int integration_frames = 0;
  longint end_cycle = 0;
  longint unblanked_edges = 0;
  longint first_start_cycle = -1;
  longint pause_cycles = -1;
  int reset_low_cycles = 0;
  int stim_seed = 0;
  int stim_delay = 0;
  int stim_flags = 0;
  int stim_half = 1;
  logic [31:0] stim_missing = 32'd0;

  function automatic int sky_part(input int unsigned bits);
    return int'(bits & 31) - 16;
  endfunction

  function automatic int diode_part(input int unsigned bits);
    return int'(bits & 63) - 32;
  endfunction

  function automatic int saturate8(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic logic [15:0] sample_value(input int stream, input int position, input int index, input bit on);
    int unsigned hash;
    int unsigned key;
    int real_part;
    int imag_part;
    int now_real;
    int now_imag;
    int before_real;
    int before_imag;
    int band;
    band = stream / 2;
    key = (stim_flags & PERIODIC_SKY) != 0 ? position % stim_half : position;
    hash = mix(stim_seed, stream, key, index);
    if ((stim_flags & FULL_SCALE) != 0) begin
      real_part = hash[0] ? 127 : -128;
      imag_part = hash[1] ? 127 : -128;
    end else begin
      real_part = sky_part(hash);
      imag_part = sky_part(hash >> 8);
    end
    if (on) begin
      hash = mix(stim_seed, 4 + band, position, index);
      now_real = diode_part(hash >> 16);
      now_imag = diode_part(hash >> 24);
      if (index > 0) hash = mix(stim_seed, 4 + band, position, index - 1);
      else hash = mix(stim_seed, 4 + band, position - 1, N - 1);
      before_real = diode_part(hash >> 16);
      before_imag = diode_part(hash >> 24);
      if (stream % 2 == 0) begin
        if ((stim_flags & X_DIODE_OFF) == 0) begin
          real_part += now_real;
          imag_part += now_imag;
        end
      end else if ((stim_flags & Y_DIODE_OFF) == 0) begin
        real_part += (3 * now_real - now_imag + before_real + before_imag) >>> 2;
        imag_part += (3 * now_imag + now_real + before_imag - before_real) >>> 2;
      end
    end
    return {8'(saturate8(real_part)), 8'(saturate8(imag_part))};
  endfunction

  task automatic load_stimulus(input int step);
    if (step < 0) begin
      stim_seed = 32'h0DDF00D + run_seed;
      stim_delay = 0;
      stim_flags = 0;
      stim_half = 1;
      stim_missing = 32'd0;
      integration_frames = 0;
      return;
    end
    stim_seed = param(step, 0);
    stim_delay = param(step, 5);
    stim_flags = param(step, 6);
    stim_missing = param(step, 7);
    stim_half = param(step, 14);
    integration_frames = 2 * param(step, 14) * param(step, 16);
  endtask

  // fe_blank at the start of each half of the running integration
  localparam int MAX_HALVES = 16;
  int half_blanked [MAX_HALVES];
  bit half_open [MAX_HALVES];
  bit half_blanked_again [MAX_HALVES];

  task automatic note_blanking(input int index, input bit blank);
    if (index >= MAX_HALVES) return;
    if (!blank) half_open[index] = 1'b1;
    else if (half_open[index]) half_blanked_again[index] = 1'b1;
    else half_blanked[index]++;
  endtask

  task automatic frame_boundary(input bit diode, input bit blank);
    bit start;
    bit expected_diode;
    bit expected_blank;
    int half;
    int blanked;
    // With every spectrum of a half blanked, each diode cycle rises from a blanked off frame, so a start is
    // taken only once the running integration has ended.
    start = diode && !frame_diode && frame_blank
            && !(active_step >= 0 && frame_in_integration >= 0 && frame_in_integration + 1 < integration_frames);
    if (start) begin
      if (next_step < 0) begin
        fail($sformatf("frame %0d: an integration started that the testbench did not enable", frame));
      end
      active_step = next_step;
      next_step = -1;
      load_stimulus(active_step);
      frame_in_integration = 0;
      integrations++;
      for (int i = 0; i < MAX_HALVES; i++) begin
        half_blanked[i] = 0;
        half_open[i] = 1'b0;
        half_blanked_again[i] = 1'b0;
      end
      if (end_cycle > 0 && pause_cycles < 0) pause_cycles = cycle - end_cycle;
      if (first_start_cycle < 0) first_start_cycle = cycle;
      $display("%0.1f ns: integration %0d starts at frame %0d (step %0d)", $realtime, integrations, frame, active_step);
    end else if (frame_in_integration >= 0) begin
      frame_in_integration++;
      if (frame_in_integration == integration_frames && active_step >= 0) begin
        end_cycle = cycle;
      end
    end
    expected_diode = 1'b0;
    expected_blank = 1'b1;
    if (active_step >= 0 && frame_in_integration < integration_frames) begin
      half = param(active_step, 14);
      blanked = param(active_step, 15);
      expected_diode = (frame_in_integration % (2 * half)) < half;
      expected_blank = (frame_in_integration % half) < blanked;
      note_blanking(frame_in_integration / half, blank);
    end
    checks++;
    if (diode !== expected_diode || blank !== expected_blank) begin
      fail($sformatf("frame %0d (frame %0d of the integration): fe_diode_on %b fe_blank %b, expected %b %b",
                     frame, frame_in_integration, diode, blank, expected_diode, expected_blank));
    end
    frame_diode = diode;
    frame_blank = blank;
  endtask

  task automatic core_reset_seen();
    high_edges = 0;
    edge_index = -1;
    frame = -1;
    frame_diode = 1'b0;
    frame_blank = 1'b1;
    if (active_step >= 0 && frame_in_integration >= 0 && frame_in_integration < integration_frames) begin
      $display("%0.1f ns: integration %0d abandoned by the core reset", $realtime, integrations);
    end
    active_step = -1;
    frame_in_integration = -1;
    load_stimulus(-1);
  endtask

  always @(negedge clk) begin
    int stream_frame;
    bit on;
    cycle++;
    if (!rst_n) begin
      reset_low_cycles++;
      if (high_edges != 0 || edge_index >= 0) core_reset_seen();
      if (reset_low_cycles > 1) begin
        checks++;
        if (fe_diode_on !== 1'b0 || fe_blank !== 1'b1 || stokes_valid !== 1'b0) begin
          fail($sformatf("in core reset: fe_diode_on %b fe_blank %b stokes_valid %b, expected 0 1 0",
                         fe_diode_on, fe_blank, stokes_valid));
        end
      end
      // ignored while the core is in reset
      for (int s = 0; s < 4; s++) begin
        adc_data[s] = 16'(mix(run_seed, s, 32'hBAD, 32'(cycle)));
        adc_valid[s] = 1'b1;
      end
    end else begin
      reset_low_cycles = 0;
      high_edges++;
      edge_index = high_edges - FRAME_START_EDGE;
      if (edge_index < 0) begin
        checks++;
        if (fe_diode_on !== 1'b0 || fe_blank !== 1'b1) begin
          fail($sformatf("edge %0d after the core reset: fe_diode_on %b fe_blank %b, expected 0 1", high_edges,
                         fe_diode_on, fe_blank));
        end
        for (int s = 0; s < 4; s++) begin
          adc_data[s] = 16'(mix(run_seed, s, 32'hEA51, 32'(cycle)));
          adc_valid[s] = 1'b0;
        end
      end else begin
        frame = edge_index / N;
        sample = edge_index % N;
        if (sample == 0) begin
          frame_boundary(fe_diode_on, fe_blank);
        end else if (fe_diode_on !== frame_diode || fe_blank !== frame_blank) begin
          fail($sformatf("frame %0d sample %0d: fe_diode_on or fe_blank changed inside a frame", frame, sample));
        end
        diode_history[edge_index % 1024] = fe_diode_on;
        if (active_step >= 0 && frame_in_integration >= 0 && frame_in_integration < integration_frames) begin
          if (!fe_blank) unblanked_edges++;
        end
        on = (edge_index >= stim_delay) ? diode_history[(edge_index - stim_delay) % 1024] : 1'b0;
        stream_frame = frame_in_integration >= 0 ? frame_in_integration : frame + 32'h100000;
        for (int s = 0; s < 4; s++) begin
          adc_data[s] = sample_value(s, stream_frame, sample, on);
          adc_valid[s] = 1'b1;
          if (stim_missing[31] && stim_missing[30:28] == 3'(s) && stim_missing[27:16] == 12'(stream_frame)
              && stim_missing[15:0] == 16'(sample) && frame_in_integration >= 0) begin
            adc_valid[s] = 1'b0;
            $display("%0.1f ns: sample %0d of frame %0d of stream %0d is missing", $realtime, sample,
                     stream_frame, s);
          end
        end
      end
    end
  end

  // readout

  int ready_modes [64];
  int ready_percents [64];
  int ready_lengths [64];
  int armed_dumps = 0;
  int received_words = 0;
  int ready_ordinal = -1;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int stall_left = 0;
  logic [63:0] captured [$];
  longint captured_cycle [$];
  int words_allowed = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = 64'd0;
  longint last_word_cycle = 0;
  logic [63:0] idle_data = 64'd0;
  int readout_reset_edges = 0;

  // each dump has its own stokes_ready pattern, taken when its first word is offered
  function automatic bit next_ready();
    int ordinal;
    ordinal = received_words / (2 * N);
    if (ordinal >= armed_dumps) return 1'b1;
    if (ordinal != ready_ordinal && stokes_valid === 1'b1) begin
      ready_ordinal = ordinal;
      ready_run = 0;
      stall_left = ready_modes[ordinal] == 2 ? ready_lengths[ordinal] : 0;
    end
    if (ordinal != ready_ordinal) return 1'b1;
    case (ready_modes[ordinal])
      1: begin
        if (ready_run == 0) begin
          ready_level = random_below(100) >= ready_percents[ordinal];
          ready_run = 1 + random_below(ready_level ? ready_lengths[ordinal] / 2 + 1 : ready_lengths[ordinal]);
        end
        ready_run--;
        return ready_level;
      end
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = next_ready();
    stokes_ready = ready;

    // idle value: 0 after a core reset, then the last word transferred
    if (!rst_n) begin
      readout_reset_edges++;
      idle_data = 64'd0;
      if (readout_reset_edges > 1) expect_equal("stokes_data in core reset", stokes_data, 64'd0);
    end else begin
      readout_reset_edges = 0;
      if (stokes_valid === 1'b0) expect_equal("stokes_data while stokes_valid is low", stokes_data, idle_data);
      if (stokes_valid === 1'b1 && ready) idle_data = stokes_data;
    end

    if (rst_n && reset_low_cycles == 0) begin
      if (held_valid) begin
        checks++;
        if (stokes_valid !== 1'b1 || stokes_data !== held_data) begin
          fail($sformatf("stokes_valid %b stokes_data %h while the word %h waited for stokes_ready",
                         stokes_valid, stokes_data, held_data));
        end
      end
      held_valid = stokes_valid === 1'b1 && !ready;
      held_data = stokes_data;
      if (stokes_valid === 1'b1 && ready) begin
        if (words_allowed <= 0) begin
          fail($sformatf("a Stokes word %h arrived outside a dump", stokes_data));
        end else begin
          words_allowed--;
        end
        received_words++;
        last_word_cycle = cycle;
        captured.push_back(stokes_data);
        captured_cycle.push_back(cycle);
      end
    end else begin
      held_valid = 1'b0;
    end
  end

  // ring monitor

  longint ring_cycle = 0;
  int ring_low_cycles = 0;
  int tx_count = 0;
  logic [63:0] tx_packet = 64'd0;
  logic [63:0] ring_packets [$];
  longint ring_packet_cycle [$];
  longint ring_packet_start [$];
  longint tx_start = 0;
  logic [7:0] tx_idle_data = 8'h00;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_cycles++;
      tx_count = 0;
      tx_idle_data = 8'h00;
      if (ring_low_cycles > 1 && (ring_tx_frame !== 1'b0 || ring_tx_data !== 8'h00)) begin
        fail($sformatf("ring_tx_frame %b ring_tx_data %h during the ring reset, expected 0 00", ring_tx_frame,
                       ring_tx_data));
      end
    end else begin
      ring_low_cycles = 0;

      // idle value: 0 after a ring reset, then the last byte of the last packet
      if (ring_tx_frame === 1'b0) begin
        checks++;
        if (ring_tx_data !== tx_idle_data) begin
          fail($sformatf("ring_tx_data %h between packets, expected %h", ring_tx_data, tx_idle_data));
        end
      end else begin
        tx_idle_data = ring_tx_data;
      end
      if (ring_tx_frame === 1'b1) begin
        if (tx_count == 8) begin
          fail("ring_tx_frame stays high after eight bytes");
          tx_count = 0;
        end
        if (tx_count == 0) tx_start = ring_cycle;
        tx_packet = {tx_packet[55:0], ring_tx_data};
        tx_count++;
        if (tx_count == 8) begin
          ring_packets.push_back(tx_packet);
          ring_packet_cycle.push_back(cycle);
          ring_packet_start.push_back(tx_start);
        end
      end else begin
        if (tx_count != 0 && tx_count != 8) begin
          fail($sformatf("ring_tx carried a packet of %0d bytes", tx_count));
        end
        tx_count = 0;
      end
    end
  end

  // ring master

  bit ring_abort = 1'b0;
  int ring_round_trip = 0;
  int busy_answers = 0;
  longint transfer_send_cycle = 0;
  longint transfer_done_cycle = 0;
  int transfer_done_frame = 0;
  localparam int RING_TIMEOUT = 400;

  task automatic ring_send(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (!ring_rst_n || ring_abort) begin
        ring_rx_frame = 1'b0;
        ring_rx_data = 8'h00;
        return;
      end
      ring_rx_data = packet[63 - 8 * i -: 8];
      ring_rx_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'h00;
  endtask

  task automatic transfer_body(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                               output int status, output logic [31:0] read_data);
    logic [63:0] request;
    logic [63:0] response;
    longint started;
    int waited;
    status = NO_RESPONSE;
    read_data = 32'd0;
    if (ring_packets.size() != 0) begin
      fail($sformatf("ring_tx carried %0d packets that no request asked for", ring_packets.size()));
      ring_packets.delete();
      ring_packet_cycle.delete();
      ring_packet_start.delete();
    end
    request = {1'b0, 7'(hop), write, 4'b0000, 3'b000, address, data};
    started = ring_cycle;
    transfer_send_cycle = cycle;
    ring_send(request);
    waited = 0;
    while (ring_packets.size() == 0 && waited < RING_TIMEOUT && !ring_abort) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_packets.size() == 0) begin
      if (!ring_abort) fail($sformatf("no response from hop %0d to %s of %h", hop, write ? "a write" : "a read", address));
      return;
    end
    response = ring_packets.pop_front();
    transfer_done_cycle = ring_packet_cycle.pop_front();
    void'(ring_packet_start.pop_front());
    transfer_done_frame = frame_in_integration;
    if (ring_round_trip == 0) begin
      ring_round_trip = int'(ring_cycle - started);
      $display("%0.1f ns: ring round trip to hop %0d is %0d ring cycles", $realtime, hop, ring_round_trip);
    end
    status = response[50:48];
    checks++;
    if (hop > 4) begin
      if (response[63:56] !== 8'(hop - 5) || status != ST_NONE || response[55:0] !== request[55:0]) begin
        fail($sformatf("request to hop %0d came back as %h, expected hop %0d and status 0", hop, response, hop - 5));
      end
      return;
    end
    if (response[63:56] !== 8'h80 || response[55] !== write || response[54:51] !== 4'd0
        || response[47:32] !== address) begin
      fail($sformatf("response %h does not match the request %h", response, request));
    end
    if (!write && status == ST_DONE) begin
      read_data = response[31:0];
    end else if (response[31:0] !== data) begin
      fail($sformatf("response %h does not return the request's data %h", response, data));
    end
  endtask

  // registers

  logic [31:0] ctrl_shadow [5];
  logic [15:0] staging_shadow [5];
  logic [31:0] leak_hi_shadow = 32'd0;
  bit staging_known [5];
  bit leak_hi_known = 1'b0;

  function automatic string node_name(input int hop);
    case (hop)
      0: return "top";
      1: return "u_chan0";
      2: return "u_chan1";
      3: return "u_chan3";
      4: return "u_chan2";
      default: return $sformatf("hop %0d", hop);
    endcase
  endfunction

  function automatic int hop_of_stream(input int stream);
    case (stream)
      0: return 1;
      1: return 2;
      2: return 4;
      default: return 3;
    endcase
  endfunction

  // one process performs every ring access, so that the calls stay small
  bit ring_go = 1'b0;
  bit ring_checked = 1'b0;
  int request_hop = 0;
  bit request_write = 1'b0;
  logic [15:0] request_address = 16'd0;
  logic [31:0] request_data = 32'd0;
  int request_status = 0;
  bit request_compare = 1'b0;
  logic [31:0] request_expected = 32'd0;
  logic [31:0] request_mask = 32'd0;
  string request_what = "";
  int answer_status = 0;
  logic [31:0] answer_data = 32'd0;

  initial begin
    int tries;
    forever begin
      wait (ring_go);
      tries = 0;
      forever begin
        transfer_body(request_hop, request_write, request_address, request_data, answer_status, answer_data);
        tries++;
        if (ring_checked && answer_status == ST_BUSY && request_status != ST_BUSY && tries < 4) begin
          busy_answers++;
          continue;
        end
        break;
      end
      if (ring_checked) begin
        checks++;
        if (answer_status != request_status) begin
          fail($sformatf("%s %s %s %h: status %0d, expected %0d", node_name(request_hop),
                         request_write ? "write" : "read", request_write ? $sformatf("%h to", request_data) : "of",
                         request_address, answer_status, request_status));
        end
      end
      if (request_compare) begin
        expect_equal($sformatf("%s %s", node_name(request_hop), request_what), answer_data & request_mask,
                     request_expected & request_mask);
      end
      ring_go = 1'b0;
    end
  end

  task automatic ring_transfer(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                               output int status, output logic [31:0] read_data);
    request_hop = hop;
    request_write = write;
    request_address = address;
    request_data = data;
    ring_checked = 1'b0;
    request_compare = 1'b0;
    ring_go = 1'b1;
    wait (!ring_go);
    status = answer_status;
    read_data = answer_data;
  endtask

  task automatic reg_access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int expected_status, output logic [31:0] read_data);
    request_hop = hop;
    request_write = write;
    request_address = address;
    request_data = data;
    request_status = expected_status;
    ring_checked = 1'b1;
    request_compare = 1'b0;
    ring_go = 1'b1;
    wait (!ring_go);
    read_data = answer_data;
  endtask

  task automatic reg_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(hop, 1'b1, address, data, ST_DONE, unused);
    if (hop > 0 && address == CH_CTRL) ctrl_shadow[hop] = data;
  endtask

  task automatic reg_read(input int hop, input logic [15:0] address, output logic [31:0] data);
    reg_access(hop, 1'b0, address, 32'hA5A5_5A5A, ST_DONE, data);
  endtask

  task automatic reg_check(input int hop, input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    request_hop = hop;
    request_write = 1'b0;
    request_address = address;
    request_data = 32'hA5A5_5A5A;
    request_status = ST_DONE;
    ring_checked = 1'b1;
    request_compare = 1'b1;
    request_expected = expected;
    request_mask = mask;
    request_what = what;
    ring_go = 1'b1;
    wait (!ring_go);
  endtask

  task automatic note_staging(input int hop, input logic [15:0] value);
    staging_shadow[hop] = value;
    staging_known[hop] = 1'b1;
  endtask

  task automatic note_leak_hi(input logic [31:0] value);
    leak_hi_shadow = value;
    leak_hi_known = 1'b1;
  endtask

  task automatic forget_staging();
    for (int hop = 0; hop < 5; hop++) begin
      ctrl_shadow[hop] = 32'd0;
      staging_known[hop] = 1'b0;
    end
    leak_hi_known = 1'b0;
  endtask

  task automatic write_coef(input int hop, input int branch, input logic [47:0] word);
    if (!staging_known[hop] || staging_shadow[hop] != word[47:32]) begin
      reg_write(hop, CH_COEF_HI, {16'd0, word[47:32]});
      note_staging(hop, word[47:32]);
    end
    reg_write(hop, CH_COEF + 16'(branch), word[31:0]);
  endtask

  task automatic check_coef(input int hop, input int branch, input logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(hop, CH_COEF + 16'(branch), low);
    reg_read(hop, CH_COEF_HI, high);
    note_staging(hop, high[15:0]);
    expect_equal($sformatf("%s COEF[%0d]", node_name(hop), branch), {high[15:0], low}, word);
  endtask

  task automatic write_leak(input int index, input logic [63:0] word);
    if (!leak_hi_known || leak_hi_shadow != word[63:32]) begin
      reg_write(0, TOP_LEAK_HI, word[63:32]);
      note_leak_hi(word[63:32]);
    end
    reg_write(0, TOP_LEAK + 16'(index), word[31:0]);
  endtask

  task automatic check_leak(input int index, input logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(0, TOP_LEAK + 16'(index), low);
    reg_read(0, TOP_LEAK_HI, high);
    note_leak_hi(high);
    expect_equal($sformatf("LEAK[%0d]", index), {high, low}, word);
  endtask

  task automatic load_coefficients(input int hop, input bit changes);
    int size;
    size = changes ? coef_b_size : coef_a_size;
    for (int i = 0; i < size; i++) begin
      if (changes) write_coef(hop, int'(coef_b[i][55:48]), coef_b[i][47:0]);
      else write_coef(hop, int'(coef_a[i][55:48]), coef_a[i][47:0]);
    end
  endtask

  task automatic load_leakage(input bit changes);
    int size;
    size = changes ? leak_b_size : leak_a_size;
    for (int i = 0; i < size; i++) begin
      if (changes) write_leak(int'(leak_b[i][72:64]), leak_b[i][63:0]);
      else write_leak(int'(leak_a[i][72:64]), leak_a[i][63:0]);
    end
  endtask

  function automatic logic [47:0] coef_word(input int branch, input bit changes);
    logic [47:0] word;
    word = 48'd0;
    for (int i = 0; i < coef_a_size; i++) begin
      if (coef_a[i][55:48] == 8'(branch)) word = coef_a[i][47:0];
    end
    if (changes) begin
      for (int i = 0; i < coef_b_size; i++) begin
        if (coef_b[i][55:48] == 8'(branch)) word = coef_b[i][47:0];
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] leak_word(input int index, input bit changes);
    logic [63:0] word;
    word = 64'd0;
    for (int i = 0; i < leak_a_size; i++) begin
      if (leak_a[i][72:64] == 9'(index)) word = leak_a[i][63:0];
    end
    if (changes) begin
      for (int i = 0; i < leak_b_size; i++) begin
        if (leak_b[i][72:64] == 9'(index)) word = leak_b[i][63:0];
      end
    end
    return word;
  endfunction

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_frames(input int count);
    wait_cycles(count * N);
  endtask

  task automatic wait_sample(input int target);
    int waited;
    waited = 0;
    while ((edge_index < 0 || sample != target) && waited < 4 * N + 64) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_running(input int hop, input bit running);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(hop, CH_STATUS, status);
      if (status[0] == running) break;
      polls++;
      if (polls > 8 + 4 * N / 16) begin
        fail($sformatf("%s STATUS.running stays %b", node_name(hop), status[0]));
        break;
      end
    end
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    forget_staging();
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // start-up

  // both resets fall after time 0, so that their asynchronous reset acts before the first clock edge
  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    forget_staging();
    #(300.0 + real'(random_below(64)));
    ring_rst_n = 1'b1;
    #(real'(random_below(40)));
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring_cycles(RING_QUIET_CYCLES + 6);
  endtask

  task automatic check_ids();
    reg_check(0, TOP_ID, {16'h5350, 16'(N)}, 32'hFFFF_FFFF, "ID");
    for (int hop = 1; hop <= 4; hop++) reg_check(hop, CH_ID, {16'h4348, 16'(N)}, 32'hFFFF_FFFF, "ID");
  endtask

  task automatic load_memories();
    for (int hop = 1; hop <= 4; hop++) load_coefficients(hop, 1'b0);
    load_leakage(1'b0);
    check_coef(1, 0, coef_word(0, 1'b0));
    check_coef(4, N - 1, coef_word(N - 1, 1'b0));
    check_leak(256 + N - 1, leak_word(256 + N - 1, 1'b0));
  endtask

  function automatic logic [31:0] ctrl_value(input int step, input int stream, input bit run);
    return {25'd0, 3'(param(step, 8) >> (4 * stream)), 3'd0, run};
  endfunction

  task automatic set_partitions(input int step, input bit run);
    logic [31:0] value;
    for (int stream = 0; stream < 4; stream++) begin
      value = ctrl_value(step, stream, run && !param(step, 12)[stream]);
      if (ctrl_shadow[hop_of_stream(stream)] !== value) reg_write(hop_of_stream(stream), CH_CTRL, value);
    end
  endtask

  task automatic set_integration(input int step);
    reg_write(0, TOP_DIODE_HALF, param(step, 1));
    reg_write(0, TOP_BLANK, param(step, 2));
    reg_write(0, TOP_CYCLES, param(step, 3));
    reg_write(0, TOP_THRESHOLD, param(step, 4));
  endtask

  // integrations and dumps

  int dumps_seen = 0;
  longint word_span = 0;
  int band_first_low [2];
  int band_first_high [2];
  longint counts_sum = 0;

  task automatic arm(input int step);
    if (next_step >= 0) fail($sformatf("step %0d armed while step %0d waits", step, next_step));
    next_step = step;
    if (param(step, 17) == 0) begin
      ready_modes[armed_dumps] = param(step, 9) & 32'hF;
      ready_percents[armed_dumps] = (param(step, 9) >> 8) & 32'hFF;
      ready_lengths[armed_dumps] = param(step, 9) >> 16;
      armed_dumps++;
      words_allowed += 2 * N;
    end
    band_first_low[0] = 0;
    band_first_high[0] = 0;
    band_first_low[1] = 0;
    band_first_high[1] = 0;
  endtask

  task automatic wait_start(input int count);
    int waited;
    waited = 0;
    while (integrations < count && waited < 40 * N) begin
      @(negedge clk);
      waited++;
    end
    if (integrations < count) fail($sformatf("integration %0d did not start", count));
  endtask

  task automatic start_one(input int step);
    int started;
    started = integrations;
    arm(step);
    reg_write(0, TOP_CTRL, 32'd1);
    wait_start(started + 1);
    reg_write(0, TOP_CTRL, 32'd0);
  endtask

  function automatic string word_text(input logic [63:0] word);
    if (word === INVALID_WORD) return "invalid";
    return $sformatf("I %0d Q %0d U %0d V %0d", $signed(word[63:48]), $signed(word[47:32]), $signed(word[31:16]),
                     $signed(word[15:0]));
  endfunction

  task automatic check_band(input int step, input int band, input logic [31:0] counts, input int base,
                            input logic [63:0] words [$]);
    int pointer;
    int variants;
    int chosen;
    int wrong;
    pointer = expect_offset[step];
    variants = band == 0 ? int'(expect_words[pointer][31:16]) : int'(expect_words[pointer][15:0]);
    pointer++;
    if (band == 1) pointer += (1 + N) * int'(expect_words[expect_offset[step]][31:16]);
    chosen = -1;
    for (int v = 0; v < variants; v++) begin
      if (expect_words[pointer + v * (1 + N)][63:32] == counts) chosen = v;
    end
    checks++;
    if (chosen < 0) begin
      fail($sformatf("step %0d sub-band %0d: COUNT%0d is on %0d off %0d, which no admissible start gives", step,
                     band, band, counts[31:16], counts[15:0]));
      return;
    end
    pointer += chosen * (1 + N);
    if (variants > 1) begin
      checks++;
      if (int'(expect_words[pointer][31:16]) > band_first_high[band]
          || int'(expect_words[pointer][15:0]) < band_first_low[band]) begin
        fail($sformatf("step %0d sub-band %0d: counts %0d/%0d mean a first spectrum in %0d..%0d, the ring writes allow %0d..%0d",
                       step, band, counts[31:16], counts[15:0], expect_words[pointer][31:16],
                       expect_words[pointer][15:0], band_first_low[band], band_first_high[band]));
      end
    end
    pointer++;
    wrong = 0;
    for (int f = 0; f < N; f++) begin
      checks++;
      if (words[base + f] !== expect_words[pointer + f]) begin
        wrong++;
        if (wrong <= 6) begin
          fail($sformatf("step %0d sub-band %0d bin %0d: expected %h (%s), seen %h (%s)", step, band, f,
                         expect_words[pointer + f], word_text(expect_words[pointer + f]), words[base + f],
                         word_text(words[base + f])));
        end
      end
    end
    if (wrong > 6) fail($sformatf("step %0d sub-band %0d: %0d of %0d words differ", step, band, wrong, N));
    $display("%0.1f ns: step %0d sub-band %0d: counts on %0d off %0d, %0d of %0d words as the model gives", $realtime,
             step, band, counts[31:16], counts[15:0], N - wrong, N);
  endtask

  logic [31:0] dump_counts [2];
  logic [63:0] dump_words [$];

  task automatic dump_body(input int step);
    logic [63:0] words [$];
    logic [31:0] count0;
    logic [31:0] count1;
    logic [31:0] dumps;
    logic [31:0] status;
    int waited;
    int limit;
    dump_words.delete();
    limit = (2 * param(step, 14) * param(step, 16) + 24) * N + 10 * N + 4 * (param(step, 9) >> 16) + 4000;
    if ((param(step, 9) & 32'hF) == 1) limit += 20 * N;
    waited = 0;
    while (captured.size() < 2 * N && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (captured.size() < 2 * N) begin
      fail($sformatf("step %0d: %0d of %0d Stokes words arrived", step, captured.size(), 2 * N));
      captured.delete();
      captured_cycle.delete();
      return;
    end
    $display("%0.1f ns: step %0d: Stokes words %0d to %0d cycles after the integration's last frame", $realtime, step,
             captured_cycle[0] - end_cycle, captured_cycle[2 * N - 1] - end_cycle);
    word_span = captured_cycle[2 * N - 1] - captured_cycle[0];
    for (int i = 0; i < 2 * N; i++) begin
      words.push_back(captured.pop_front());
      void'(captured_cycle.pop_front());
    end
    reg_read(0, TOP_COUNT0, count0);
    reg_read(0, TOP_COUNT1, count1);
    reg_read(0, TOP_DUMPS, dumps);
    reg_read(0, TOP_STATUS, status);
    dumps_seen++;
    expect_equal("DUMPS", {16'd0, dumps[15:0]}, 64'(dumps_seen & 16'hFFFF));
    expect_equal("STATUS overflow bits", status[3:2], 0);
    counts_sum += count0[31:16] + count0[15:0] + count1[31:16] + count1[15:0];
    check_band(step, 0, count0, 0, words);
    check_band(step, 1, count1, N, words);
    dump_counts[0] = count0;
    dump_counts[1] = count1;
    dump_words = words;
  endtask

  bit dump_go = 1'b0;
  int dump_step = 0;

  initial begin
    forever begin
      wait (dump_go);
      dump_body(dump_step);
      dump_go = 1'b0;
    end
  end

  task automatic collect_dump(input int step);
    dump_step = step;
    dump_go = 1'b1;
    wait (!dump_go);
  endtask

  task automatic integrate(input int step);
    set_partitions(step, 1'b1);
    set_integration(step);
    start_one(step);
    collect_dump(step);
  endtask

  // reset cases of r4 and of the coefficient crossing case

  int reset_cases = 0;

  task automatic expect_ignored(input string what);
    int waited;
    waited = 0;
    while (ring_packets.size() == 0 && waited < 4 * ring_round_trip + 40) begin
      @(negedge ring_clk);
      waited++;
    end
    checks++;
    if (ring_packets.size() != 0) begin
      fail($sformatf("%s: a packet started too soon after the ring reset was answered (%h)", what,
                     ring_packets[0]));
      ring_packets.delete();
      ring_packet_cycle.delete();
      ring_packet_start.delete();
    end
  endtask

  // sends a write and pulls the chosen resets at an offset in ring cycles from its first byte
  task automatic write_with_reset(input int hop, input logic [15:0] address, input logic [31:0] data,
                                  input int offset, input real fraction, input bit core, input bit ring,
                                  output int status);
    logic [31:0] unused;
    ring_abort = 1'b0;
    status = NO_RESPONSE;
    fork
      ring_transfer(hop, 1'b1, address, data, status, unused);
      begin
        @(negedge ring_clk);
        wait_ring_cycles(offset);
        #(fraction * ring_period);
        if (ring) begin
          ring_abort = 1'b1;
          ring_rst_n = 1'b0;
        end
        if (core) rst_n = 1'b0;
        if (core && !ring) begin
          #(real'(CORE_RESET_CYCLES) * clk_period);
          rst_n = 1'b1;
        end else if (core) begin
          #(real'(CORE_RESET_CYCLES) * clk_period);
          rst_n = 1'b1;
          #(real'(RING_RESET_CYCLES - CORE_RESET_CYCLES / 4) * ring_period);
          ring_rst_n = 1'b1;
        end else begin
          #(real'(RING_RESET_CYCLES) * ring_period);
          ring_rst_n = 1'b1;
        end
      end
    join
    if (core) forget_staging();
    if (ring) begin
      ring_abort = 1'b0;
      ring_packets.delete();
      ring_packet_cycle.delete();
      ring_packet_start.delete();
    end
  endtask

  // a second packet close behind a request, to meet the node while it sends its response

  int pass_cycles = -1;
  int collisions_dropped = 0;
  int collisions_passed = 0;

  task automatic send_pair(input logic [63:0] first, input logic [63:0] second, input int gap,
                           output longint first_cycle, output longint second_cycle);
    for (int i = 0; i < 16 + gap; i++) begin
      @(negedge ring_clk);
      if (i == 0) first_cycle = ring_cycle;
      if (i == 8 + gap) second_cycle = ring_cycle;
      if (i < 8) begin
        ring_rx_data = first[63 - 8 * i -: 8];
        ring_rx_frame = 1'b1;
      end else if (i >= 8 + gap) begin
        ring_rx_data = second[63 - 8 * (i - 8 - gap) -: 8];
        ring_rx_frame = 1'b1;
      end else begin
        ring_rx_data = 8'h00;
        ring_rx_frame = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'h00;
  endtask

  // requests beyond the last node pass every node, so their delay to ring_tx is fixed
  function automatic logic [63:0] passing_packet(input int tag);
    return {1'b0, 7'd7, 1'b0, 7'd0, 16'hC000 | 16'(tag), mix(run_seed, 44, tag, 0)};
  endfunction

  function automatic logic [63:0] passed_packet(input logic [63:0] packet);
    return {8'd2, packet[55:0]};
  endfunction

  task automatic measure_pass();
    logic [63:0] first;
    logic [63:0] second;
    longint first_cycle;
    longint second_cycle;
    int waited;
    first = passing_packet(0);
    second = passing_packet(1);
    send_pair(first, second, 3, first_cycle, second_cycle);
    waited = 0;
    while (ring_packets.size() < 2 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    checks++;
    if (ring_packets.size() != 2) begin
      fail($sformatf("%0d of two requests beyond the ring came back", ring_packets.size()));
      pass_cycles = 10;
    end else begin
      pass_cycles = int'(ring_packet_start[0] - first_cycle);
      expect_equal("first request beyond the ring", ring_packets[0], passed_packet(first));
      expect_equal("second request beyond the ring", ring_packets[1], passed_packet(second));
      expect_number("ring cycles between two passing packets at ring_tx", ring_packet_start[1] - ring_packet_start[0],
                    second_cycle - first_cycle);
      $display("%0.1f ns: a request beyond the ring reaches ring_tx %0d ring cycles after it was sent", $realtime,
               pass_cycles);
    end
    ring_packets.delete();
    ring_packet_cycle.delete();
    ring_packet_start.delete();
  endtask

  // a packet that would overlap the node's own response, or follow its last byte with no gap, must be
  // dropped whole. After a gap of one cycle either outcome is accepted.
  task automatic collision_case(input int hop, input int gap, inout int met_last);
    logic [63:0] request;
    logic [63:0] other;
    logic [63:0] packet;
    logic [31:0] id;
    longint request_cycle;
    longint other_cycle;
    longint response_start;
    longint other_start;
    longint expected_start;
    longint at;
    int responses;
    int distance;
    int waited;
    id = hop == 0 ? {16'h5350, 16'(N)} : {16'h4348, 16'(N)};
    request = {1'b0, 7'(hop), 1'b0, 7'd0, 16'h0000, 32'h0};
    other = passing_packet(16 * hop + gap);
    send_pair(request, other, gap, request_cycle, other_cycle);
    expected_start = other_cycle + pass_cycles;
    waited = 0;
    while (ring_cycle < expected_start + 12 + 2 * ring_round_trip && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    responses = 0;
    response_start = -1;
    other_start = -1;
    while (ring_packets.size() != 0) begin
      packet = ring_packets.pop_front();
      void'(ring_packet_cycle.pop_front());
      at = ring_packet_start.pop_front();
      if (packet === passed_packet(other)) begin
        other_start = at;
      end else if (packet === {8'h80, 8'h01, 16'h0000, id}) begin
        responses++;
        response_start = at;
      end else begin
        fail($sformatf("%s read of ID with a packet %0d ring cycles behind: unexpected packet %h", node_name(hop),
                       8 + gap, packet));
      end
    end
    checks++;
    if (responses != 1) begin
      fail($sformatf("%s read of ID with a packet %0d ring cycles behind: %0d responses", node_name(hop), 8 + gap,
                     responses));
      return;
    end

    // where the second packet stands against the response at ring_tx, had it been passed
    distance = int'(expected_start - response_start);
    checks++;
    if (other_start >= 0) begin
      collisions_passed++;
      if (other_start != expected_start || (distance >= 1 && distance <= 8)) begin
        fail($sformatf("%s: a packet %0d ring cycles behind the read left %0d ring cycles after the response, expected %0d",
                       node_name(hop), 8 + gap, other_start - response_start, distance));
      end
    end else begin
      collisions_dropped++;
      if (distance < 1 || distance > 9) begin
        fail($sformatf("%s: a packet %0d ring cycles behind the read was lost, due %0d ring cycles after the response",
                       node_name(hop), 8 + gap, distance));
      end
    end
    if (distance == 8) met_last++;
  endtask

  task automatic collision_sweep();
    int met_last;
    measure_pass();
    for (int hop = 0; hop <= 4; hop++) begin
      met_last = 0;
      for (int gap = 1; gap <= 18; gap++) collision_case(hop, gap, met_last);
      checks++;
      if (met_last == 0) fail($sformatf("%s: no packet reached the response's last byte with no gap", node_name(hop)));
    end
    $display("%0.1f ns: packets behind a request: %0d passed, %0d dropped", $realtime, collisions_passed,
             collisions_dropped);
  endtask

  // runs

  task automatic run_workload();
    power_on();
    check_ids();
    load_memories();
    set_partitions(0, 1'b1);
    set_integration(0);

    // the starts reach the two partitions of a sub-band in different frames,
    // so clear the counts once both deliver valid spectra
    wait_frames(6);
    reg_write(0, TOP_MISMATCH0, 32'd0);
    reg_write(0, TOP_MISMATCH1, 32'd0);
    unblanked_edges = 0;
    counts_sum = 0;
    arm(0);
    reg_write(0, TOP_CTRL, 32'd1);
    wait_start(1);
    arm(1);
    collect_dump(0);
    wait_start(2);
    reg_write(0, TOP_CTRL, 32'd0);
    collect_dump(1);
    $display("FIGURE bins_per_cycle %0.3f", unblanked_edges == 0 ? 0.0
             : real'(N) * real'(counts_sum) / (2.0 * real'(unblanked_edges)));
    $display("FIGURE dump_cycles_per_word %0.3f", real'(word_span) / real'(2 * N - 1));
    $display("FIGURE dump_pause_cycles %0d", pause_cycles);
    $display("FIGURE workload_start_ns %0.1f", real'(first_start_cycle) * clk_period);
    $display("FIGURE workload_end_ns %0.1f", real'(last_word_cycle) * clk_period);
    $display("FIGURE cycles %0d", cycle);
    reg_check(0, TOP_MISMATCH0, 32'd0, 32'hFFFF_FFFF, "MISMATCH0");
    reg_check(0, TOP_MISMATCH1, 32'd0, 32'hFFFF_FFFF, "MISMATCH1");

    // one bin every four cycles plus the second sub-band's threshold slot, and ten frames between integrations
    expect_number("cycles from the first to the last Stokes word of a dump", word_span, 4 * (2 * N - 1) + 4);
    expect_number("cycles between the last frame of an integration and the first of the next", pause_cycles,
                  10 * N);
  endtask

  task automatic run_ring();
    logic [31:0] data;
    int status;
    power_on();
    wait_cycles(4 * N);
    check_ids();

    // reset values
    reg_check(0, TOP_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_check(0, TOP_DIODE_HALF, 32'd16, 32'hFFFF_FFFF, "DIODE_HALF after reset");
    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after reset");
    reg_check(0, TOP_CYCLES, 32'd1, 32'hFFFF_FFFF, "CYCLES after reset");
    reg_check(0, TOP_THRESHOLD, 32'd0, 32'hFFFF_FFFF, "THRESHOLD after reset");
    reg_check(0, TOP_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after reset");
    reg_check(0, TOP_MISMATCH0, 32'd0, 32'hFFFF_FFFF, "MISMATCH0 after reset");
    reg_check(0, TOP_MISMATCH1, 32'd0, 32'hFFFF_FFFF, "MISMATCH1 after reset");
    reg_check(0, TOP_COUNT0, 32'd0, 32'hFFFF_FFFF, "COUNT0 after reset");
    reg_check(0, TOP_COUNT1, 32'd0, 32'hFFFF_FFFF, "COUNT1 after reset");
    reg_check(0, TOP_DUMPS, 32'd0, 32'hFFFF_FFFF, "DUMPS after reset");
    reg_check(0, TOP_LEAK_HI, 32'd0, 32'hFFFF_FFFF, "LEAK_HI after reset");
    for (int hop = 1; hop <= 4; hop++) begin
      reg_check(hop, CH_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
      reg_check(hop, CH_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after reset");
      reg_check(hop, CH_COEF_HI, 32'd0, 32'hFFFF_FFFF, "COEF_HI after reset");
    end

    // write and read back every writable register
    reg_write(0, TOP_DIODE_HALF, 32'hFFFF_1234);
    reg_check(0, TOP_DIODE_HALF, 32'h0000_1234, 32'hFFFF_FFFF, "DIODE_HALF");
    reg_write(0, TOP_BLANK, 32'h0000_0107);
    reg_check(0, TOP_BLANK, 32'h0000_0007, 32'hFFFF_FFFF, "BLANK");
    reg_write(0, TOP_BLANK, 32'd2);
    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK written as 2");
    reg_write(0, TOP_CYCLES, 32'h0003_0009);
    reg_check(0, TOP_CYCLES, 32'h0000_0009, 32'hFFFF_FFFF, "CYCLES");
    reg_write(0, TOP_THRESHOLD, 32'hDEAD_BEEF);
    reg_check(0, TOP_THRESHOLD, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "THRESHOLD");
    reg_write(0, TOP_LEAK_HI, 32'h1357_9BDF);
    reg_check(0, TOP_LEAK_HI, 32'h1357_9BDF, 32'hFFFF_FFFF, "LEAK_HI");
    reg_write(0, TOP_ID, 32'h0);
    reg_check(0, TOP_ID, {16'h5350, 16'(N)}, 32'hFFFF_FFFF, "ID after a write");
    reg_write(0, 16'h0ABC, 32'hFFFF_FFFF);
    reg_check(0, 16'h0ABC, 32'd0, 32'hFFFF_FFFF, "unmapped address");
    for (int hop = 1; hop <= 4; hop++) begin
      reg_write(hop, CH_CTRL, 32'h0000_0070 ^ (hop << 4));
      reg_check(hop, CH_CTRL, 32'h0000_0070 ^ (hop << 4), 32'hFFFF_FFFF, "CTRL");
      reg_write(hop, CH_COEF_HI, 32'hFFFF_0000 | (32'h1111 * hop));
      reg_check(hop, CH_COEF_HI, 32'h1111 * hop, 32'hFFFF_FFFF, "COEF_HI");
      reg_write(hop, 16'h0040, 32'hFFFF_FFFF);
      reg_check(hop, 16'h0040, 32'd0, 32'hFFFF_FFFF, "unmapped address");
      reg_check(hop, CH_ID, {16'h4348, 16'(N)}, 32'hFFFF_FFFF, "ID");
    end
    forget_staging();

    // hop beyond the last node
    for (int hop = 5; hop <= 7; hop++) ring_transfer(hop, 1'b1, TOP_THRESHOLD, 32'h0BAD_0BAD, status, data);
    reg_check(0, TOP_THRESHOLD, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "THRESHOLD after requests beyond the ring");

    // back to back
    reg_write(0, TOP_THRESHOLD, 32'h0000_0011);
    reg_write(0, TOP_THRESHOLD, 32'h0000_0022);
    reg_write(0, TOP_THRESHOLD, 32'h0000_0033);
    reg_check(0, TOP_THRESHOLD, 32'h0000_0033, 32'hFFFF_FFFF, "THRESHOLD after back-to-back writes");
    reg_write(4, CH_COEF_HI, 32'h0000_0A0A);
    reg_write(4, CH_COEF_HI, 32'h0000_0B0B);
    reg_check(4, CH_COEF_HI, 32'h0000_0B0B, 32'hFFFF_FFFF, "COEF_HI after back-to-back writes");
    forget_staging();

    // packets that meet a node's own response
    collision_sweep();

    // memories, then refused coefficient accesses while each partition runs
    load_memories();
    for (int hop = 1; hop <= 4; hop++) begin
      reg_write(hop, CH_CTRL, 32'h0000_0011);
      wait_running(hop, 1'b1);
      reg_write(hop, CH_STATUS, 32'd0);
      reg_access(hop, 1'b1, CH_COEF + 16'(4 + hop), 32'h1234_5678, ST_REFUSED, data);
      reg_access(hop, 1'b0, CH_COEF + 16'(4 + hop), 32'h0, ST_REFUSED, data);
      reg_check(hop, CH_STATUS, 32'h0000_0201, 32'h0000_FF01, "STATUS refused count and running");
      reg_write(hop, CH_STATUS, 32'd0);
      reg_check(hop, CH_STATUS, 32'h0000_0001, 32'h00FF_FF01, "STATUS after the clearing write");
      reg_write(hop, CH_CTRL, 32'h0000_0010);
      wait_running(hop, 1'b0);
      check_coef(hop, 4 + hop, coef_word(4 + hop, 1'b0));
    end

    // a dump, a leakage load between dumps, a refused leakage write during the next dump
    integrate(0);
    load_leakage(1'b1);
    check_leak(1, leak_word(1, 1'b1));
    reg_write(0, TOP_STATUS, 32'd0);
    set_partitions(1, 1'b1);
    set_integration(1);
    start_one(1);
    while (captured.size() == 0) @(negedge clk);
    reg_access(0, 1'b1, TOP_LEAK + 16'd3, 32'h0BAD_F00D, ST_REFUSED, data);
    reg_check(0, TOP_STATUS, 32'h0000_0100, 32'h0000_FF00, "STATUS refused count after a leakage write in a dump");
    collect_dump(1);
    check_leak(3, leak_word(3, 1'b1));
    reg_write(0, TOP_STATUS, 32'd0);
    reg_check(0, TOP_STATUS, 32'h0000_0000, 32'h0000_FF0C, "STATUS after the clearing write");
  endtask

  task automatic run_r1();
    logic [31:0] mismatch;
    longint clear_sent;
    longint clear_done;
    power_on();
    check_ids();
    load_memories();

    // a known integration
    integrate(0);

    // sub-band 0 stopped, coefficients changed, restarted
    reg_write(1, CH_CTRL, ctrl_value(1, 0, 1'b0));
    reg_write(2, CH_CTRL, ctrl_value(1, 1, 1'b0));
    wait_running(1, 1'b0);
    wait_running(2, 1'b0);
    load_coefficients(1, 1'b1);
    load_coefficients(2, 1'b1);
    check_coef(1, 2, coef_word(2, 1'b1));
    check_coef(2, N - 2, coef_word(N - 2, 1'b1));
    check_coef(2, 1, coef_word(1, 1'b1));
    integrate(1);

    // u_chan0 stopped while u_chan1 runs
    reg_write(1, CH_CTRL, ctrl_value(2, 0, 1'b0));
    wait_running(1, 1'b0);
    wait_frames(5);
    reg_write(0, TOP_MISMATCH1, 32'd0);
    reg_write(0, TOP_MISMATCH0, 32'd0);
    clear_sent = transfer_send_cycle;
    clear_done = transfer_done_cycle;
    integrate(2);
    reg_read(0, TOP_MISMATCH0, mismatch);
    // valid differs in every cycle while only u_chan1 delivers spectra
    checks++;
    if (longint'(mismatch) < transfer_send_cycle - clear_done || longint'(mismatch) > transfer_done_cycle - clear_sent) begin
      fail($sformatf("MISMATCH0 with u_chan0 stopped is %0d, expected %0d to %0d (every cycle)", mismatch,
                     transfer_send_cycle - clear_done, transfer_done_cycle - clear_sent));
    end
    reg_check(0, TOP_MISMATCH1, 32'd0, 32'hFFFF_FFFF, "MISMATCH1 with u_chan0 stopped");
    reg_check(2, CH_STATUS, 32'h0000_0001, 32'h00FF_0001, "u_chan1 STATUS with u_chan0 stopped");

    // restarted, alignment kept
    reg_write(1, CH_CTRL, ctrl_value(3, 0, 1'b1));
    wait_running(1, 1'b1);
    wait_frames(4);
    reg_write(0, TOP_MISMATCH0, 32'd0);
    integrate(3);
    reg_check(0, TOP_MISMATCH0, 32'd0, 32'hFFFF_FFFF, "MISMATCH0 after u_chan0 restarted");

    // u_chan1, then u_chan3, stopped and restarted on consecutive frames at the start of an integration
    for (int index = 0; index < 2; index++) begin
      int step;
      int stream;
      int band;
      int stop_frame;
      int send_frame;
      step = 4 + index;
      stream = index == 0 ? 1 : 3;
      band = stream / 2;
      set_partitions(step, 1'b1);
      set_integration(step);
      arm(step);
      reg_write(0, TOP_CTRL, 32'd1);
      wait_start(integrations + 1);
      // two frames later, so that the restart reaches the integrated spectra of the first half
      wait_frames(2);
      reg_write(hop_of_stream(stream), CH_CTRL, ctrl_value(step, stream, 1'b0));
      stop_frame = transfer_done_frame;
      send_frame = frame_in_integration;
      reg_write(hop_of_stream(stream), CH_CTRL, ctrl_value(step, stream, 1'b1));
      $display("%0.1f ns: %s stopped in frame %0d or %0d of the integration and restarted one frame later",
               $realtime, node_name(hop_of_stream(stream)), stop_frame, stop_frame + 1);
      // spectra before the stop must all be blanked for the outcomes of a late first spectrum to apply
      checks++;
      if (stop_frame + 1 > BLANK_FLOOR) begin
        fail($sformatf("the stop reached %s only in frame %0d", node_name(hop_of_stream(stream)), stop_frame + 1));
      end
      band_first_low[band] = send_frame + 3;
      band_first_high[band] = transfer_done_frame + 4;
      band_first_low[1 - band] = 0;
      band_first_high[1 - band] = 4;
      reg_write(0, TOP_CTRL, 32'd0);
      collect_dump(step);
    end
  endtask

  task automatic run_r3();
    int send_frame;
    power_on();
    check_ids();
    load_memories();

    // core reset in mid-traffic
    set_partitions(0, 1'b1);
    set_integration(0);
    arm(0);
    reg_write(0, TOP_CTRL, 32'd1);
    wait_start(1);
    wait_frames(5 + int'(random_below(3)));
    wait_cycles(int'(random_below(N)));
    $display("%0.1f ns: core reset at frame %0d sample %0d of the integration", $realtime, frame_in_integration, sample);
    core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset(0);
    wait_cycles(FRAME_START_EDGE + 4);
    reg_check(0, TOP_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the core reset");
    reg_check(0, TOP_DIODE_HALF, 32'd16, 32'hFFFF_FFFF, "DIODE_HALF after the core reset");
    reg_check(0, TOP_DUMPS, 32'd0, 32'hFFFF_FFFF, "DUMPS after the core reset");
    reg_check(0, TOP_COUNT0, 32'd0, 32'hFFFF_FFFF, "COUNT0 after the core reset");
    for (int hop = 1; hop <= 4; hop++) reg_check(hop, CH_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the core reset");
    reg_check(4, CH_STATUS, 32'd0, 32'h0000_0001, "STATUS.running after the core reset");
    check_coef(3, 7, coef_word(7, 1'b0));
    check_leak(N / 2, leak_word(N / 2, 1'b0));
    dumps_seen = 0;
    integrate(1);

    // start in mid-frame while an integration runs
    for (int stream = 0; stream < 4; stream++) reg_write(hop_of_stream(stream), CH_CTRL, ctrl_value(2, stream, 1'b0));
    for (int hop = 1; hop <= 4; hop++) wait_running(hop, 1'b0);
    set_integration(2);
    start_one(2);
    wait_frames(1);
    wait_sample(N / 3 + int'(random_below(N / 2)));
    $display("%0.1f ns: partitions started at frame %0d sample %0d of the integration", $realtime,
             frame_in_integration, sample);
    send_frame = frame_in_integration;
    for (int stream = 0; stream < 4; stream++) reg_write(hop_of_stream(stream), CH_CTRL, ctrl_value(2, stream, 1'b1));
    for (int band = 0; band < 2; band++) begin
      band_first_low[band] = send_frame + 3;
      band_first_high[band] = transfer_done_frame + 4;
    end
    collect_dump(2);

    // core resets of the minimum length at points through a dump: four solve phases after the ninth word and the
    // threshold slot of sub-band 1. After each, the partitions restart by the first writes that the ring
    // allows, each partition first in turn.
    for (int point = 0; point < 6; point++) begin
      int words_before;
      set_partitions(3, 1'b1);
      set_integration(3);
      start_one(3);
      if (point == 5) begin
        collect_dump(3);
        break;
      end
      words_before = point < 4 ? 9 : N;
      wait_words(words_before);
      wait_cycles(point < 4 ? point : 3);
      $display("%0.1f ns: core reset %0d cycles after Stokes word %0d of a dump", $realtime,
               point < 4 ? point : 3, captured.size() - 1);
      core_reset(CORE_RESET_CYCLES);
      abandon_dump(3);
      wait_ring_cycles(4);
      for (int i = 0; i < 4; i++) begin
        write_when_allowed(hop_of_stream((point + i) % 4), CH_CTRL, ctrl_value(3, (point + i) % 4, 1'b1));
      end
    end
  endtask

  task automatic wait_words(input int count);
    int waited;
    waited = 0;
    while (captured.size() < count && waited < 40 * N) begin
      @(negedge clk);
      waited++;
    end
    if (captured.size() < count) fail($sformatf("%0d of %0d Stokes words arrived", captured.size(), count));
  endtask

  // the words before the reset as the model gives them, then nothing more from the abandoned dump
  task automatic abandon_dump(input int step);
    int pointer;
    int variants0;
    int base;
    int index;
    pointer = expect_offset[step];
    variants0 = int'(expect_words[pointer][31:16]);
    index = 0;
    while (captured.size() != 0) begin
      base = index < N ? pointer + 2 : pointer + 1 + variants0 * (1 + N) + 1;
      expect_equal($sformatf("step %0d word %0d before the core reset", step, index), captured.pop_front(),
                   expect_words[base + index % N]);
      void'(captured_cycle.pop_front());
      index++;
    end
    words_allowed = 0;
    received_words = armed_dumps * 2 * N;
    dumps_seen = 0;
    $display("%0.1f ns: %0d words of the abandoned dump as the model gives", $realtime, index);
  endtask

  // a write repeated while the node answers reset, so that it is performed at the first edge allowed
  task automatic write_when_allowed(input int hop, input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] unused;
    for (int tries = 0; tries < 4; tries++) begin
      ring_transfer(hop, 1'b1, address, data, status, unused);
      if (status != ST_RESET) break;
      $display("%0.1f ns: %s answered reset, repeated", $realtime, node_name(hop));
    end
    checks++;
    if (status != ST_DONE) fail($sformatf("%s write of %h to %h after a core reset: status %0d", node_name(hop), data,
                                          address, status));
    if (hop > 0 && address == CH_CTRL) ctrl_shadow[hop] = data;
  endtask

  task automatic run_r4();
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int status;
    int offset;
    int step;
    power_on();
    check_ids();
    reg_write(4, CH_CTRL, 32'h0000_0011);
    wait_running(4, 1'b1);
    reg_write(0, TOP_DIODE_HALF, 32'd9);
    step = 1;

    // ring reset alone, at points through a write
    old_value = 32'h0;
    reg_write(0, TOP_THRESHOLD, old_value);
    for (offset = 0; offset <= ring_round_trip + 8; offset += step) begin
      new_value = mix(run_seed, 41, offset, 0);
      write_with_reset(0, TOP_THRESHOLD, new_value, offset, real'(random_below(100)) / 100.0, 1'b0, 1'b1, status);
      send_ignored(0, TOP_THRESHOLD, "ring reset");
      reg_read(0, TOP_THRESHOLD, data);
      check_whole("THRESHOLD after a ring reset", offset, status, 64'(data), 64'(old_value), 64'(new_value));
      old_value = data;
      reg_check(4, CH_STATUS, 32'd1, 32'h0000_0001, "u_chan2 running after a ring reset");
      reg_check(0, TOP_DIODE_HALF, 32'd9, 32'hFFFF_FFFF, "DIODE_HALF after a ring reset");
      reset_cases++;
    end

    // core reset alone, at points through a leakage write
    for (offset = 0; offset <= ring_round_trip + 8; offset += step) begin
      old_word = {mix(run_seed, 42, offset, 1), mix(run_seed, 42, offset, 2)};
      new_word = ~old_word;
      write_leak(offset % 512, old_word);
      reg_write(0, TOP_LEAK_HI, new_word[63:32]);
      note_leak_hi(new_word[63:32]);
      write_with_reset(0, TOP_LEAK + 16'(offset % 512), new_word[31:0], offset,
                       real'(random_below(100)) / 100.0, 1'b1, 1'b0, status);
      checks++;
      if (status != ST_DONE && status != ST_RESET) begin
        fail($sformatf("leakage write with a core reset at ring cycle %0d: status %0d", offset, status));
      end
      wait_cycles(FRAME_START_EDGE);
      reg_read(0, TOP_LEAK + 16'(offset % 512), data);
      reg_read(0, TOP_LEAK_HI, high);
      note_leak_hi(high);
      // a write performed after the reset finds LEAK_HI at its reset value
      if (status == ST_DONE && {high, data} === {32'd0, new_word[31:0]}) new_word = {32'd0, new_word[31:0]};
      check_whole("LEAK word after a core reset", offset, status, {high, data}, old_word, new_word);
      reset_cases++;
    end

    // an access in the first ring cycle after a core reset, and requests while the core is held in reset
    for (int hop = 0; hop <= 4; hop += 2) begin
      core_reset(CORE_RESET_CYCLES + int'(random_below(4 * CORE_RESET_CYCLES)));
      first_access_after_core_reset(hop);
    end
    @(negedge clk);
    rst_n = 1'b0;
    for (int hop = 0; hop <= 4; hop++) begin
      logic [31:0] unused;
      reg_access(hop, 1'b0, 16'h0000, 32'h0, ST_RESET, unused);
    end
    rst_n = 1'b1;
    forget_staging();
    wait_cycles(FRAME_START_EDGE);
    reg_check(0, TOP_DIODE_HALF, 32'd16, 32'hFFFF_FFFF, "DIODE_HALF after a core reset");

    // both resets together, at points through a coefficient write to a stopped partition
    for (offset = 0; offset <= ring_round_trip + 8; offset += step) begin
      old_word = {16'd0, mix(run_seed, 43, offset, 1)[15:0], mix(run_seed, 43, offset, 2)};
      new_word = {16'd0, ~old_word[47:0]};
      write_coef(1, offset % N, old_word[47:0]);
      reg_write(1, CH_COEF_HI, {16'd0, new_word[47:32]});
      note_staging(1, new_word[47:32]);
      write_with_reset(1, CH_COEF + 16'(offset % N), new_word[31:0], offset, real'(random_below(100)) / 100.0,
                       1'b1, 1'b1, status);
      send_ignored(1, CH_ID, "both resets");
      wait_cycles(FRAME_START_EDGE);
      reg_read(1, CH_COEF + 16'(offset % N), data);
      reg_read(1, CH_COEF_HI, high);
      note_staging(1, high[15:0]);
      check_whole("COEF word after both resets", offset, status, {16'd0, high[15:0], data}, old_word, new_word);
      reset_cases++;
    end

    // back-to-back writes to one node
    for (int i = 0; i < 4; i++) reg_write(4, CH_COEF_HI, 32'h100 * i + i);
    reg_check(4, CH_COEF_HI, 32'h303, 32'hFFFF_FFFF, "COEF_HI after back-to-back writes");
    reg_write(0, TOP_DIODE_HALF, 32'd5);
    reg_write(0, TOP_CYCLES, 32'd3);
    reg_write(0, TOP_BLANK, 32'd6);
    reg_check(0, TOP_DIODE_HALF, 32'd5, 32'hFFFF_FFFF, "DIODE_HALF after back-to-back writes");
    reg_check(0, TOP_CYCLES, 32'd3, 32'hFFFF_FFFF, "CYCLES after back-to-back writes");
    reg_check(0, TOP_BLANK, 32'd6, 32'hFFFF_FFFF, "BLANK after back-to-back writes");
    $display("%0.1f ns: %0d reset cases, %0d busy answers retried", $realtime, reset_cases, busy_answers);
    report_outcomes();
  endtask

  task automatic send_ignored(input int hop, input logic [15:0] address, input string what);
    ring_send({1'b0, 7'(hop), 1'b0, 7'd0, address, 32'h0});
    expect_ignored(what);
    wait_ring_cycles(RING_QUIET_CYCLES);
  endtask

  task automatic first_access_after_core_reset(input int hop);
    int status;
    logic [31:0] data;
    logic [31:0] id;
    id = hop == 0 ? {16'h5350, 16'(N)} : {16'h4348, 16'(N)};
    ring_transfer(hop, 1'b0, 16'h0000, 32'h0, status, data);
    checks++;
    if (status != ST_RESET && !(status == ST_DONE && data == id)) begin
      fail($sformatf("%s read in the first ring cycle after a core reset: status %0d data %h", node_name(hop),
                     status, data));
    end
  endtask

  task automatic report_outcomes();
    $display("%0.1f ns: written words found new %0d, old %0d; answers lost %0d, done %0d, busy %0d, reset %0d",
             $realtime, outcome_new, outcome_old, outcome_status[0], outcome_status[1 + ST_DONE],
             outcome_status[1 + ST_BUSY], outcome_status[1 + ST_RESET]);
  endtask

  int outcome_new = 0;
  int outcome_old = 0;
  int outcome_status [6];

  task automatic check_whole(input string what, input int offset, input int status, input logic [63:0] seen,
                               input logic [63:0] old_value, input logic [63:0] new_value);
    checks++;
    if (seen === new_value) outcome_new++;
    else if (seen === old_value) outcome_old++;
    outcome_status[status + 1]++;
    if (seen !== new_value && (seen !== old_value || status == ST_DONE)) begin
      fail($sformatf("%s at ring cycle %0d: %h, expected %h%s", what, offset, seen, new_value,
                     status == ST_DONE ? " (answered done)" : $sformatf(" or %h", old_value)));
    end
  endtask

  task automatic run_r5();
    power_on();
    check_ids();
    load_memories();
    set_partitions(0, 1'b1);
    set_integration(0);
    arm(0);
    reg_write(0, TOP_CTRL, 32'd1);
    wait_start(1);
    arm(1);
    collect_dump(0);
    wait_start(2);
    reg_write(0, TOP_CTRL, 32'd0);
    collect_dump(1);
  endtask

  task automatic run_r6();
    logic [31:0] status;
    power_on();
    check_ids();
    load_memories();
    for (int step = 0; step < dump_steps; step++) begin
      integrate(step);
    end
    reg_read(0, TOP_STATUS, status);
    expect_equal("STATUS overflow after full-scale input", status[3:2], 0);
  endtask

  task automatic run_cases();
    logic [31:0] data;
    int status;
    int first_done;
    power_on();
    check_ids();
    load_memories();

    // sub-band 1 started a frame after sub-band 0, inside an integration
    set_integration(0);
    arm(0);
    reg_write(0, TOP_CTRL, 32'd1);
    wait_start(1);
    reg_write(0, TOP_CTRL, 32'd0);
    wait_sample(N / 4);
    band_first_low[0] = frame_in_integration + 3;
    reg_write(1, CH_CTRL, ctrl_value(0, 0, 1'b1));
    reg_write(2, CH_CTRL, ctrl_value(0, 1, 1'b1));
    band_first_high[0] = transfer_done_frame + 4;
    first_done = transfer_done_frame;
    while (frame_in_integration <= first_done) @(negedge clk);
    band_first_low[1] = frame_in_integration + 3;
    reg_write(4, CH_CTRL, ctrl_value(0, 2, 1'b1));
    reg_write(3, CH_CTRL, ctrl_value(0, 3, 1'b1));
    band_first_high[1] = transfer_done_frame + 4;
    collect_dump(0);

    // one missing sample
    for (int hop = 1; hop <= 4; hop++) reg_write(hop, CH_STATUS, 32'd0);
    reg_write(0, TOP_MISMATCH0, 32'd0);
    reg_write(0, TOP_MISMATCH1, 32'd0);
    integrate(1);
    reg_check(4, CH_STATUS, 32'h0001_0001, 32'h00FF_0001, "u_chan2 damaged frames");
    reg_check(1, CH_STATUS, 32'h0000_0001, 32'h00FF_0001, "u_chan0 damaged frames");
    reg_check(3, CH_STATUS, 32'h0000_0001, 32'h00FF_0001, "u_chan3 damaged frames");
    reg_check(0, TOP_MISMATCH0, 32'd0, 32'hFFFF_FFFF, "MISMATCH0 after a missing sample in sub-band 1");
    reg_check(0, TOP_MISMATCH1, 32'(4 * N), 32'hFFFF_FFFF, "MISMATCH1 after a missing sample (four spectra)");

    // BLANK written as 1
    reg_write(0, TOP_BLANK, 32'd1);
    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK written as 1");
    integrate(2);

    // ring reset while a coefficient write crosses
    reg_write(3, CH_CTRL, 32'd0);
    wait_running(3, 1'b0);
    for (int offset = 6; offset <= ring_round_trip + 2; offset += 2) begin
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [31:0] high;
      old_word = {16'd0, coef_word(offset % N, 1'b0)};
      new_word = {16'd0, ~old_word[47:0]};
      check_coef(3, offset % N, old_word[47:0]);
      reg_write(3, CH_COEF_HI, {16'd0, new_word[47:32]});
      write_with_reset(3, CH_COEF + 16'(offset % N), new_word[31:0], offset, 0.37, 1'b0, 1'b1, status);
      wait_ring_cycles(RING_QUIET_CYCLES + 1);
      reg_read(3, CH_COEF + 16'(offset % N), data);
      reg_read(3, CH_COEF_HI, high);
      note_staging(3, high[15:0]);
      check_whole("COEF word after a ring reset", offset, status, {16'd0, high[15:0], data}, old_word, new_word);
      reset_cases++;
    end
    $display("%0.1f ns: %0d coefficient writes crossed by a ring reset", $realtime, reset_cases);
    report_outcomes();
  endtask

  // BLANK against its floor

  task automatic check_blanking(input int step);
    int half;
    int cycles;
    int blanked;
    int integrated;
    int invalid;
    logic [31:0] counts;
    half = param(step, 1) == 0 ? 1 : int'(param(step, 1));
    cycles = param(step, 3) == 0 ? 1 : int'(param(step, 3));
    blanked = int'(param(step, 2) & 32'hFF);
    if (blanked < BLANK_FLOOR) blanked = BLANK_FLOOR;
    if (blanked > half) blanked = half;
    integrated = half - blanked;
    for (int index = 0; index < 2 * cycles && index < MAX_HALVES; index++) begin
      expect_number($sformatf("step %0d: frames with fe_blank high at the start of half %0d", step, index),
                    half_blanked[index], blanked);
      checks++;
      if (half_blanked_again[index]) fail($sformatf("step %0d: fe_blank rose again inside half %0d", step, index));
    end
    counts = {16'(integrated * cycles), 16'(integrated * cycles)};
    expect_equal($sformatf("step %0d: COUNT0 with %0d of %0d spectra blanked per half", step, blanked, half),
                 dump_counts[0], counts);
    expect_equal($sformatf("step %0d: COUNT1 with %0d of %0d spectra blanked per half", step, blanked, half),
                 dump_counts[1], counts);
    if (integrated == 0) begin
      invalid = 0;
      foreach (dump_words[i]) if (dump_words[i] === INVALID_WORD) invalid++;
      expect_number($sformatf("step %0d: invalid Stokes words with every spectrum blanked", step), invalid, 2 * N);
    end
    $display("%0.1f ns: step %0d: DIODE_HALF %0d, BLANK written %0d, %0d spectra blanked and %0d integrated per half",
             $realtime, step, half, param(step, 2), blanked, integrated);
  endtask

  task automatic run_blank();
    logic [31:0] upper;
    int value;
    int stored;
    power_on();
    check_ids();
    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after reset");

    // every value around the floor and the largest, with the unlisted bits set
    for (int index = 0; index <= 8; index++) begin
      value = index == 8 ? 255 : index;
      stored = value < BLANK_FLOOR ? BLANK_FLOOR : value;
      upper = mix(run_seed, 81, index, 0) | 32'h0000_0100;
      reg_write(0, TOP_BLANK, {upper[31:8], 8'(value)});
      reg_check(0, TOP_BLANK, 32'(stored), 32'hFFFF_FFFF, $sformatf("BLANK written as %0d", value));
    end

    // a core reset returns the floor
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(FRAME_START_EDGE + 4);
    reg_check(0, TOP_BLANK, 32'(BLANK_FLOOR), 32'hFFFF_FFFF, "BLANK after a core reset");

    // a half longer than the floor, then one that the floor blanks whole
    load_memories();
    for (int step = 0; step < dump_steps; step++) begin
      integrate(step);
      check_blanking(step);
    end
  endtask

  // sequence

  bit cases_loaded = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (cases_loaded);
    if (test_name == "workload") begin
      if (errors == 0) run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "ring") begin
      if (errors == 0) run_ring();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "r1") begin
      if (errors == 0) run_r1();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "r3") begin
      if (errors == 0) run_r3();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "r4") begin
      if (errors == 0) run_r4();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "r5") begin
      if (errors == 0) run_r5();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "r6") begin
      if (errors == 0) run_r6();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "cases") begin
      if (errors == 0) run_cases();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (test_name == "blank") begin
      if (errors == 0) run_blank();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (cases_loaded);
    if (!(test_name inside {"workload", "ring", "r1", "r3", "r4", "r5", "r6", "cases", "blank"})) begin
      fail($sformatf("no run named %s", test_name));
      run_finished = 1'b1;
    end
  end


  initial begin
    for (int s = 0; s < 4; s++) begin
      adc_data[s] = 16'd0;
      adc_valid[s] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) diode_history[i] = 1'b0;
    for (int i = 0; i < 6; i++) outcome_status[i] = 0;
    forget_staging();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_folder));
    ring_phase = 1.0 + real'(mix(run_seed, 3, 5, 7) % 2900) / 100.0;
    if (test_name == "") test_name = "workload";
    $display("%0.1f ns: run %s, seed %0d, FFT_LEN %0d, clk %0.2f ns, ring_clk %0.2f ns at phase %0.2f ns", $realtime,
             test_name, run_seed, N, clk_period, ring_period, ring_phase);
    load_cases();
    cases_loaded = 1'b1;
    wait (run_finished);
    wait_cycles(2 * N);
    checks++;
    if (captured.size() != 0 || words_allowed != 0) begin
      fail($sformatf("%0d Stokes words left over, %0d still expected", captured.size(), words_allowed));
    end
    $display("%0.1f ns: %0d checks, %0d failed", $realtime, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(60_000_000.0);
    fail("watchdog: the run did not finish in 60 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
