`timescale 1ns / 1ps

module window_tb;

  localparam int N = spol_pkg::FFT_LEN;

  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime RING_PERIOD = 32.0;
  localparam realtime CORE_RESET_LENGTH = 128.0;
  localparam realtime RING_RESET_LENGTH = 256.0;
  localparam int RING_QUIET_CYCLES = 4;
  localparam int HOPS = 5;
  localparam int ANSWER_TIMEOUT = 200;
  localparam int ERROR_PRINTS = 40;
  localparam realtime WATCHDOG = 200_000_000.0;

  // where each reset falls against the edge that it aims at
  localparam realtime SETUP_OFFSET = 0.25;
  localparam realtime HOLD_OFFSET = 0.25;
  localparam realtime RING_EDGE_AFTER_LOAD = 0.03;
  localparam realtime HELD_RESET_AFTER_LOAD = 0.06;

  localparam int ST_DONE = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_RESET = 3;
  localparam int LOST = -1;

  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_LEAK_HI = 16'h000C;
  localparam logic [15:0] TOP_LEAK = 16'h1000;
  localparam logic [15:0] CH_COEF_HI = 16'h0003;
  localparam logic [15:0] CH_COEF = 16'h0100;

  // the partition whose coefficients are written: u_chan1, hop 2
  localparam int COEF_HOP = 2;
  localparam string COEF_PART = "u_chan1.";

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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
    .adc0_data    (16'd0),
    .adc0_valid   (1'b1),
    .adc1_data    (16'd0),
    .adc1_valid   (1'b1),
    .adc2_data    (16'd0),
    .adc2_valid   (1'b1),
    .adc3_data    (16'd0),
    .adc3_valid   (1'b1),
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

  // monitors on the coefficient and leakage macros, their clock gates and the nodes' held responses
  bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_window_watch #(
    .AW(8), .DW(48), .DIN_HOLD(1.2464)
  ) u_window_watch (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_addr     (A_ADDR),
    .a_din      (A_DIN),
    .clk        (sram_1p_256x48.clk),
    .gate_enable(sram_1p_256x48.u_gate.u_gate.enable)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_window_watch #(
    .AW(9), .DW(64), .DIN_HOLD(1.2178)
  ) u_window_watch (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_addr     (A_ADDR),
    .a_din      (A_DIN),
    .clk        (sram_1p_512x64.clk),
    .gate_enable(sram_1p_512x64.u_gate.u_gate.enable)
  );

  bind ring_core_side held_window_watch u_window_watch (
    .clk         (clk),
    .request     (request),
    .resp_valid  (resp_valid),
    .resp_refused(resp_refused),
    .resp_rdata  (resp_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $error("%0.3f ns: %s", $realtime, message);
  endtask

  // clocks: clk rises at 4 + 8k; ring_clk can be held low to place one rising edge
  realtime ring_phase = 1.3;
  realtime ring_hold_until = 0.0;
  realtime ring_rise = -1.0e9;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      ring_rise = $realtime;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
      if (ring_hold_until > $realtime) #(ring_hold_until - $realtime);
    end
  end

  // ring master

  bit awaiting = 1'b0;
  bit answered = 1'b0;
  logic [63:0] answer;
  realtime sent_time;
  event packet_started;
  logic [7:0] tx_bytes [8];
  int tx_count = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_tx_frame === 1'b1) begin
      if (tx_count < 8) tx_bytes[tx_count] = ring_tx_data;
      tx_count++;
      if (tx_count == 8) begin
        if (awaiting && !answered) begin
          answer = {tx_bytes[0], tx_bytes[1], tx_bytes[2], tx_bytes[3], tx_bytes[4], tx_bytes[5], tx_bytes[6],
                    tx_bytes[7]};
          answered = 1'b1;
        end else begin
          fail("a packet leaves ring_tx with no request waiting");
        end
      end
    end else begin
      tx_count = 0;
    end
  end

  task automatic send_packet(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      #1;
      ring_rx_data = packet[63-8*i-:8];
      ring_rx_frame = 1'b1;
      if (i == 0) begin
        sent_time = $realtime;
        ->packet_started;
      end
    end
    @(negedge ring_clk);
    #1;
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
  endtask

  task automatic transact(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data);
    logic [63:0] packet;
    int waited;
    packet = {1'b0, 7'(hop), write, 7'd0, address, data};
    answered = 1'b0;
    awaiting = 1'b1;
    send_packet(packet);
    waited = 0;
    while (!answered && waited < ANSWER_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    awaiting = 1'b0;
    read_data = 'x;
    if (!answered) begin
      status = LOST;
      fail($sformatf("no answer to %s of %h at hop %0d", write ? "a write" : "a read", address, hop));
      return;
    end
    status = answer[50:48];
    read_data = answer[31:0];
    if (answer[63:56] !== 8'h80 || answer[55] !== write || answer[47:32] !== address) begin
      fail($sformatf("request %h at hop %0d answered by %h", packet, hop, answer));
    end
  endtask

  // an access that must complete; busy and reset answers are tried again
  task automatic access(input int hop, input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      transact(hop, write, address, data, status, read_data);
      if (status == ST_DONE) return;
      if (status != ST_BUSY && status != ST_RESET) break;
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("%s of %h at hop %0d did not complete", write ? "write" : "read", address, hop));
  endtask

  // the memory under test: COEF of u_chan1 or LEAK of the top
  bit leak_memory;
  int words;
  int width;

  function automatic int memory_hop();
    return leak_memory ? 0 : COEF_HOP;
  endfunction

  function automatic logic [15:0] word_address(input int index);
    return (leak_memory ? TOP_LEAK : CH_COEF) + 16'(index);
  endfunction

  function automatic logic [15:0] upper_address();
    return leak_memory ? TOP_LEAK_HI : CH_COEF_HI;
  endfunction

  function automatic logic [63:0] width_mask();
    return leak_memory ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_FFFF_FFFF_FFFF;
  endfunction

  task automatic stage_upper(input logic [63:0] word);
    logic [31:0] unused;
    access(memory_hop(), 1'b1, upper_address(), word[63:32], unused);
  endtask

  task automatic read_word(input int index, output logic [63:0] word);
    logic [31:0] lower;
    logic [31:0] upper;
    access(memory_hop(), 1'b0, word_address(index), 32'd0, lower);
    access(memory_hop(), 1'b0, upper_address(), 32'd0, upper);
    word = {upper, lower} & width_mask();
  endtask

  task automatic write_word(input int index, input logic [63:0] word);
    logic [31:0] unused;
    stage_upper(word);
    access(memory_hop(), 1'b1, word_address(index), word[31:0], unused);
  endtask

  task automatic apply_core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
    #(RING_RESET_LENGTH - CORE_RESET_LENGTH);
    ring_rst_n = 1'b1;
    repeat (RING_QUIET_CYCLES + 2) @(negedge ring_clk);
  endtask

  function automatic logic [63:0] new_word(input int index);
    return (64'hB1E5_5ED0_0000_0000 | (64'(index) << 20) | 64'h0000_0000_000A_5A5A) & width_mask();
  endfunction

  // every word of the memory over the ring: the target old or new, all others as loaded
  task automatic check_memory(input string where, input int target, input logic [63:0] written,
                              input int status);
    logic [63:0] seen;
    logic [63:0] old;
    int changed;
    changed = 0;
    for (int index = 0; index < words; index++) begin
      read_word(index, seen);
      old = window_watch_pkg::pattern(width, index);
      if (index == target) begin
        if (status == ST_DONE && seen !== written) begin
          fail($sformatf("%s: the write answered done, word %0d reads %h, written %h", where, index, seen, written));
        end else if (seen !== old && seen !== written) begin
          fail($sformatf("%s: the write answered %0d, word %0d reads %h, neither the old %h nor the new %h", where,
                         status, index, seen, old, written));
        end else begin
          $display("window: %s: write answered %0d, word %0d holds the %s value", where, status, index,
                   (seen === written) ? "new" : "old");
        end
      end else if (seen !== old) begin
        changed++;
        fail($sformatf("%s: word %0d reads %h, was %h and was not written", where, index, seen, old));
      end
    end
    $display("window: %s: %0d words read back, %0d others changed", where, words, changed);
  endtask

  // edge times measured from the first byte of a write, on the undisturbed write, and
  // an error added to them that must make every case miss its window
  realtime write_delay;
  realtime load_delay;
  realtime aim_error = 0.0;

  task automatic measure_write(input int index);
    logic [63:0] written;
    logic [63:0] seen;
    int status;
    logic [31:0] unused;
    written = new_word(index);
    stage_upper(written);
    window_watch_pkg::write_edge = -1.0;
    window_watch_pkg::load_edge = -1.0;
    transact(memory_hop(), 1'b1, word_address(index), written[31:0], status, unused);
    if (status != ST_DONE) fail($sformatf("the undisturbed write answered %0d", status));
    write_delay = window_watch_pkg::write_edge - sent_time;
    load_delay = window_watch_pkg::load_edge - sent_time;
    $display("window: undisturbed write of word %0d: request registers load %0.3f ns and the macro writes %0.3f ns after the first byte",
             index, load_delay, write_delay);
    if (window_watch_pkg::write_addr != index || window_watch_pkg::load_addr != index || write_delay <= 0.0 ||
        load_delay <= 0.0 || write_delay - load_delay != CLK_PERIOD) begin
      fail($sformatf("the undisturbed write of word %0d: load edge at %0.3f ns (word %0d), write edge at %0.3f ns (word %0d)",
                     index, window_watch_pkg::load_edge, window_watch_pkg::load_addr, window_watch_pkg::write_edge,
                     window_watch_pkg::write_addr));
    end
    read_word(index, seen);
    if (seen !== written) fail($sformatf("the undisturbed write of word %0d reads %h, written %h", index, seen, written));
  endtask

  // a write whose request meets a core reset at 'offset' from the edge that the case aims at
  task automatic window_case(input string name, input int index);
    logic [63:0] written;
    int status;
    logic [31:0] unused;
    realtime edge_time;
    realtime reset_time;
    string where;
    where = $sformatf("%s, %s", leak_memory ? "LEAK" : "COEF", name);
    window_watch_pkg::load_serial++;
    #1;
    written = new_word(index);
    stage_upper(written);
    window_watch_pkg::write_edge = -1.0;
    window_watch_pkg::load_edge = -1.0;
    window_watch_pkg::gate_rise = -1.0;
    fork
      transact(memory_hop(), 1'b1, word_address(index), written[31:0], status, unused);
      begin
        @(packet_started);
        case (name)
          "write edge setup": begin
            edge_time = sent_time + write_delay + aim_error;
            reset_time = edge_time - SETUP_OFFSET;
          end
          "write edge hold": begin
            edge_time = sent_time + write_delay + aim_error;
            reset_time = edge_time + HOLD_OFFSET;
          end
          default: begin
            edge_time = sent_time + load_delay + aim_error;
            reset_time = edge_time - SETUP_OFFSET;
          end
        endcase
        #(reset_time - $realtime);

        // the edge must be where the undisturbed write had it
        case (name)
          "write edge setup": begin
            if (window_watch_pkg::load_edge != edge_time - CLK_PERIOD || window_watch_pkg::load_addr != index ||
                window_watch_pkg::men !== 1'b1) begin
              fail($sformatf("%s: the reset missed its window, the request registers loaded word %0d at %0.3f ns, not at %0.3f ns",
                             where, window_watch_pkg::load_addr, window_watch_pkg::load_edge, edge_time - CLK_PERIOD));
            end
          end
          "write edge hold": begin
            if (window_watch_pkg::write_edge != edge_time || window_watch_pkg::write_addr != index) begin
              fail($sformatf("%s: the reset missed its window, the macro wrote word %0d at %0.3f ns, not at %0.3f ns",
                             where, window_watch_pkg::write_addr, window_watch_pkg::write_edge, edge_time));
            end
          end
          default: begin
            if (window_watch_pkg::gate_rise != edge_time - CLK_PERIOD || window_watch_pkg::gate_enable !== 1'b1 ||
                window_watch_pkg::load_edge >= 0.0) begin
              fail($sformatf("%s: the reset missed its window, the gate enable rose at %0.3f ns, not at %0.3f ns",
                             where, window_watch_pkg::gate_rise, edge_time - CLK_PERIOD));
            end
          end
        endcase
        $display("window: %s: rst_n falls at %0.3f ns, %0.3f ns from the edge at %0.3f ns", where, reset_time,
                 reset_time - edge_time, edge_time);
        apply_core_reset();
      end
    join
    wait (rst_n === 1'b1);
    repeat (2 * RING_QUIET_CYCLES) @(negedge ring_clk);
    check_memory(where, index, written, status);
  endtask

  // a read answered from the held response, with rst_n just after the edge at which it loads
  task automatic held_case();
    int status;
    logic [31:0] data;
    logic [31:0] id;
    realtime request_delay;
    realtime load_delay;
    realtime load_time;
    id = {16'h5350, 16'(N)};
    window_watch_pkg::held_part = "";

    transact(0, 1'b0, TOP_ID, 32'd0, status, data);
    if (status != ST_DONE || data !== id) fail($sformatf("the undisturbed read of ID answered %0d with %h", status, data));
    request_delay = window_watch_pkg::request_rise - sent_time;
    load_delay = window_watch_pkg::held_load - sent_time;
    $display("window: undisturbed read of ID: request seen %0.3f ns and held response loaded %0.3f ns after the first byte",
             request_delay, load_delay);
    repeat (4) @(negedge ring_clk);

    fork
      transact(0, 1'b0, TOP_ID, 32'd0, status, data);
      begin
        @(packet_started);
        load_time = sent_time + load_delay + aim_error;
        #(sent_time + request_delay + 0.01 - $realtime);
        if (window_watch_pkg::request_rise != sent_time + request_delay) begin
          fail($sformatf("held response: the request reached the core side at %0.3f ns, not at %0.3f ns",
                         window_watch_pkg::request_rise, sent_time + request_delay));
        end

        // ring_clk is held low until just after the load, so that an acknowledge raised
        // at that edge is sampled however short it is
        ring_hold_until = load_time + RING_EDGE_AFTER_LOAD;
        #(load_time + HELD_RESET_AFTER_LOAD - $realtime);
        if (window_watch_pkg::held_load != load_time || ring_rise != load_time + RING_EDGE_AFTER_LOAD) begin
          fail($sformatf("held response: the reset missed its window, loaded at %0.3f ns, ring_clk rose at %0.3f ns, aimed at %0.3f and %0.3f ns",
                         window_watch_pkg::held_load, ring_rise, load_time, load_time + RING_EDGE_AFTER_LOAD));
        end
        $display("window: held response: loaded at %0.3f ns, ring_clk rises %0.3f ns and rst_n falls %0.3f ns after it",
                 load_time, ring_rise - load_time, $realtime - load_time);
        apply_core_reset();
      end
    join
    if (status == ST_DONE && data !== id) begin
      fail($sformatf("held response: a read of ID answered done with %h, not %h", data, id));
    end else if (status != ST_DONE && status != ST_RESET) begin
      fail($sformatf("held response: a read of ID answered %0d", status));
    end else begin
      $display("window: held response: the read answered %0d with %h", status, data);
    end
    wait (rst_n === 1'b1);
    repeat (2 * RING_QUIET_CYCLES) @(negedge ring_clk);
    access(0, 1'b0, TOP_ID, 32'd0, data);
    if (data !== id) fail($sformatf("held response: ID reads %h after the reset", data));
  endtask

  initial begin
    #(WATCHDOG);
    fail("watchdog");
    $display("WINDOW FAIL");
    $finish;
  end

  initial begin
    string memory;
    if (!$value$plusargs("memory=%s", memory)) memory = "coef";
    void'($value$plusargs("aim_error=%f", aim_error));
    #0;
    leak_memory = memory == "leak";
    words = leak_memory ? 512 : 256;
    width = leak_memory ? 64 : 48;
    $display("window: %s, ring_clk phase %0.2f ns", memory, ring_phase);

    power_up();
    if (memory == "held") begin
      held_case();
    end else begin
      window_watch_pkg::target_width = width;
      window_watch_pkg::target_part = leak_memory ? "" : COEF_PART;
      window_watch_pkg::load_serial++;
      #1;
      measure_write(11);
      window_case("write edge setup", 37);
      window_case("write edge hold", 38);
      window_case("load edge setup", 39);
    end

    $display("window: %0d violations, %0d words damaged, %0d held responses damaged", window_watch_pkg::violations,
             window_watch_pkg::damaged_words, window_watch_pkg::held_damages);
    $display("window: %0d errors", errors);
    if (errors == 0) $display("WINDOW PASS");
    else $display("WINDOW FAIL");
    $finish;
  end

endmodule
