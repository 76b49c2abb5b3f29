`timescale 1ns/1ps

module ring_tb;

  localparam int NODES          = 5;
  localparam int SERIALS        = 65536;
  localparam int TIMEOUT        = 80;
  localparam int TRAFFIC_MAX    = 1024;
  localparam int FORWARD_CYCLES = 2;

  localparam realtime CLK_HALF    = 4.0;
  localparam realtime CORE_RESET  = 128.0;
  localparam realtime RING_RESET  = 256.0;
  localparam realtime CORE_WINDOW = 128.0;
  localparam realtime DRIVE_DELAY = 1.0;
  // reset edges fall this far after a clk step of the sweep, never on a clock edge
  localparam realtime RESET_SKEW  = 1.3;

  localparam int NONE    = 0;
  localparam int DONE    = 1;
  localparam int BUSY    = 2;
  localparam int RESET   = 3;
  localparam int REFUSED = 4;
  localparam int LOST    = 5;
  localparam int PENDING = 6;

  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_pin_n = 1'b0;
  logic ring_pin_n = 1'b0;

  real     ring_phase;
  real     ring_period;
  int      seed;
  int      sweep_step;
  bit      slow;
  string   cases;
  int      errors = 0;
  int      checks = 0;
  longint  ring_cycle = 0;

  // run settings and clocks
  initial begin
    if (!$value$plusargs("ring_phase=%f", ring_phase)) begin
      ring_phase = 5.3;
    end
    // a period a little off 32 ns lets the two clocks drift through every phase
    if (!$value$plusargs("ring_period=%f", ring_period)) begin
      ring_period = 32.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("sweep_step=%d", sweep_step)) begin
      sweep_step = 1;
    end
    slow = $test$plusargs("slow");
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ring/traffic.hex";
    end
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // ring of five nodes, each with its level's reset synchronizers and a register stub
  logic [7:0]  master_data = '0;
  logic        master_frame = 1'b0;
  wire  [7:0]  link_data [NODES+1];
  wire         link_frame [NODES+1];
  wire         node_rst_n [NODES];
  wire         node_ring_rst_n [NODES];
  wire         req_valid [NODES];
  wire         req_write [NODES];
  wire  [15:0] req_addr [NODES];
  wire  [31:0] req_wdata [NODES];
  wire         resp_valid [NODES];
  wire         resp_refused [NODES];
  wire  [31:0] resp_rdata [NODES];
  wire         performed [NODES];

  assign link_data[0]  = master_data;
  assign link_frame[0] = master_frame;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    reset_sync u_core_reset (
      .clk       (clk),
      .rst_n     (core_pin_n),
      .test_mode (1'b0),
      .rst_n_sync(node_rst_n[node])
    );

    reset_sync u_ring_reset (
      .clk       (ring_clk),
      .rst_n     (ring_pin_n),
      .test_mode (1'b0),
      .rst_n_sync(node_ring_rst_n[node])
    );

    ring_node u_node (
      .ring_clk      (ring_clk),
      .ring_rst_n    (node_ring_rst_n[node]),
      .clk           (clk),
      .rst_n         (node_rst_n[node]),
      .core_rst_n_raw(core_pin_n),
      .ring_rst_n_raw(ring_pin_n),
      .test_mode     (1'b0),
      .rx_data       (link_data[node]),
      .rx_frame      (link_frame[node]),
      .tx_data       (link_data[node+1]),
      .tx_frame      (link_frame[node+1]),
      .req_valid     (req_valid[node]),
      .req_write     (req_write[node]),
      .req_addr      (req_addr[node]),
      .req_wdata     (req_wdata[node]),
      .resp_valid    (resp_valid[node]),
      .resp_refused  (resp_refused[node]),
      .resp_rdata    (resp_rdata[node])
    );

    ring_stub #(.NODE(node)) u_stub (
      .clk         (clk),
      .rst_n       (node_rst_n[node]),
      .seed        (32'(seed)),
      .slow        (slow),
      .req_valid   (req_valid[node]),
      .req_write   (req_write[node]),
      .req_addr    (req_addr[node]),
      .req_wdata   (req_wdata[node]),
      .resp_valid  (resp_valid[node]),
      .resp_refused(resp_refused[node]),
      .resp_rdata  (resp_rdata[node]),
      .performed   (performed[node])
    );

    always @(posedge clk) begin
      if (node_rst_n[node] === 1'b1 && $isunknown(req_valid[node])) begin
        fail($sformatf("node %0d: req_valid unknown out of reset", node));
      end
    end

    always @(posedge ring_clk) begin
      if (node_ring_rst_n[node] === 1'b1 && $isunknown({link_frame[node+1], link_data[node+1]})) begin
        fail($sformatf("node %0d: ring output unknown out of reset", node));
      end
    end

    always @(posedge clk) begin
      if (node_rst_n[node] && resp_valid[node]) begin
        note_access(node, req_write[node], req_addr[node], req_wdata[node], resp_refused[node], resp_rdata[node]);
      end
    end
  end

  // scoreboard, indexed by the serial in the upper half of every request's data
  logic [63:0] sent_packet [SERIALS];
  logic [63:0] expected_packet [SERIALS];
  bit          has_expected [SERIALS];
  bit          issued [SERIALS];
  int          allowed [SERIALS];
  int          outcome [SERIALS];
  int          presented [SERIALS];
  bit          presented_refused [SERIALS];
  logic [31:0] presented_rdata [SERIALS];
  longint      sent_cycle [SERIALS];
  realtime     sent_time [SERIALS];
  int          outstanding [$];
  int          next_serial = 1;

  function automatic int hop_of(input int serial);
    return int'(sent_packet[serial][62:56]);
  endfunction

  function automatic bit write_of(input int serial);
    return sent_packet[serial][55];
  endfunction

  function automatic logic [15:0] addr_of(input int serial);
    return sent_packet[serial][47:32];
  endfunction

  function automatic logic [31:0] data_of(input int serial);
    return sent_packet[serial][31:0];
  endfunction

  function automatic int mask(input int status);
    return 1 << status;
  endfunction

  function automatic int normal_status(input logic [15:0] addr);
    return (addr[15:12] == 4'hF) ? REFUSED : DONE;
  endfunction

  function automatic void note_access(input int node, input bit write, input logic [15:0] addr,
                                      input logic [31:0] wdata, input bit refused, input logic [31:0] rdata);
    int serial;
    serial = int'(wdata[31:16]);
    checks++;
    if (!issued[serial] || hop_of(serial) != node || write_of(serial) !== write
        || addr_of(serial) !== addr || data_of(serial) !== wdata) begin
      fail($sformatf("node %0d performed an access that was never sent whole: write %0d addr %h data %h",
                     node, write, addr, wdata));
      return;
    end
    presented[serial]++;
    if (presented[serial] > 1) begin
      fail($sformatf("serial %0d performed %0d times", serial, presented[serial]));
    end
    presented_refused[serial] = refused;
    presented_rdata[serial] = rdata;
  endfunction

  function automatic logic [63:0] make_packet(input int hop, input bit write, input logic [15:0] addr,
                                              input logic [31:0] data);
    return {1'b0, 7'(hop), write, 7'd0, addr, data};
  endfunction

  function automatic string status_name(input int status);
    case (status)
      NONE:    return "none";
      DONE:    return "done";
      BUSY:    return "busy";
      RESET:   return "reset";
      REFUSED: return "refused";
      LOST:    return "lost";
      default: return "pending";
    endcase
  endfunction

  // outcomes and the accesses performed under them, per phase
  int tally [7];
  int tally_performed [7];

  function automatic void report_tally(input string phase);
    string line;
    line = "";
    for (int status = NONE; status <= LOST; status++) begin
      line = {line, $sformatf(" %s %0d (%0d performed)", status_name(status), tally[status], tally_performed[status])};
      tally[status] = 0;
      tally_performed[status] = 0;
    end
    $display("%s:%s", phase, line);
  endfunction

  function automatic void check_outcome(input int serial);
    int status;
    status = outcome[serial];
    checks++;
    if (status <= LOST) begin
      tally[status]++;
      tally_performed[status] += presented[serial];
    end
    if ((allowed[serial] & mask(status)) == 0) begin
      fail($sformatf("serial %0d to hop %0d: outcome %s not allowed (mask %b)",
                     serial, hop_of(serial), status_name(status), allowed[serial]));
    end
    case (status)
      DONE: begin
        if (presented[serial] != 1 || presented_refused[serial]) begin
          fail($sformatf("serial %0d answered done but performed %0d times", serial, presented[serial]));
        end
      end
      REFUSED: begin
        if (presented[serial] != 1 || !presented_refused[serial]) begin
          fail($sformatf("serial %0d answered refused but the register did not refuse it", serial));
        end
      end
      BUSY, NONE: begin
        if (presented[serial] != 0) begin
          fail($sformatf("serial %0d answered %s but was performed", serial, status_name(status)));
        end
      end
      default: begin
        if (presented[serial] > 1) begin
          fail($sformatf("serial %0d performed more than once", serial));
        end
      end
    endcase
  endfunction

  // a response is the request's node and fields, with the status and, for a read, the data
  function automatic void check_response(input int serial, input logic [63:0] packet);
    logic [63:0] request;
    logic [2:0]  status;
    request = sent_packet[serial];
    checks++;
    if (has_expected[serial] && packet !== expected_packet[serial]) begin
      fail($sformatf("serial %0d: received %h, model gives %h", serial, packet, expected_packet[serial]));
    end
    if (hop_of(serial) >= NODES) begin
      if (packet !== (request - {8'(NODES), 56'd0})) begin
        fail($sformatf("serial %0d beyond the ring: received %h for %h", serial, packet, request));
      end
      outcome[serial] = NONE;
      return;
    end
    status = packet[50:48];
    if (packet[63:56] !== 8'h80 || packet[55] !== request[55] || packet[54:51] !== 4'd0
        || packet[47:32] !== request[47:32]) begin
      fail($sformatf("serial %0d: malformed response %h to %h", serial, packet, request));
    end
    if (status == 3'(DONE) && !write_of(serial)) begin
      if (packet[31:0] !== presented_rdata[serial]) begin
        fail($sformatf("serial %0d: read data %h, register gave %h", serial, packet[31:0], presented_rdata[serial]));
      end
    end else if (packet[31:0] !== request[31:0]) begin
      fail($sformatf("serial %0d: data %h not echoed in %h", serial, request[31:0], packet));
    end
    if ($isunknown(status) || status < 3'(DONE) || status > 3'(REFUSED)) begin
      fail($sformatf("serial %0d: status %0d", serial, status));
    end
    outcome[serial] = int'(status);
  endfunction

  // a packet that no node keeps, and a busy answer, pass every node in FORWARD_CYCLES,
  // and the receiver samples one cycle after the last node
  function automatic void check_latency(input int serial, input longint arrival);
    if (outcome[serial] == NONE || outcome[serial] == BUSY) begin
      checks++;
      if (arrival - sent_cycle[serial] != longint'(NODES * FORWARD_CYCLES + 1)) begin
        fail($sformatf("serial %0d passed the ring in %0d cycles", serial, arrival - sent_cycle[serial]));
      end
    end
  endfunction

  // receiver at the ring output
  logic [63:0] frame_bytes;
  int          frame_count = 0;
  logic [63:0] received [$];
  longint      received_cycle [$];
  longint      frame_start;

  always @(posedge ring_clk) begin
    if (!ring_pin_n) begin
      frame_count = 0;
    end else if (link_frame[NODES]) begin
      if (frame_count == 0) begin
        frame_start = ring_cycle;
      end
      frame_bytes = {frame_bytes[55:0], link_data[NODES]};
      frame_count++;
      if (frame_count == 9) begin
        fail("frame longer than eight bytes at the ring output");
      end
    end else if (frame_count != 0) begin
      if (frame_count != 8) begin
        fail($sformatf("frame of %0d bytes at the ring output", frame_count));
      end else begin
        received.push_back(frame_bytes);
        received_cycle.push_back(frame_start);
      end
      frame_count = 0;
    end
  end

  // match responses to requests in flight, and time them out
  always @(posedge ring_clk) begin
    while (received.size() > 0) begin
      logic [63:0] packet;
      longint      arrival;
      int          found;
      packet = received.pop_front();
      arrival = received_cycle.pop_front();
      found = -1;
      foreach (outstanding[index]) begin
        int serial;
        serial = outstanding[index];
        if (found < 0 && packet[47:32] == addr_of(serial) && packet[55] == write_of(serial)) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("packet %h matches no request in flight", packet));
      end else begin
        check_response(outstanding[found], packet);
        check_latency(outstanding[found], arrival);
        outstanding.delete(found);
      end
    end
    for (int index = outstanding.size() - 1; index >= 0; index--) begin
      int serial;
      serial = outstanding[index];
      if (ring_cycle - sent_cycle[serial] > longint'(TIMEOUT)) begin
        outcome[serial] = LOST;
        outstanding.delete(index);
      end
    end
  end

  // ring master
  bit master_busy = 1'b0;

  task automatic send_packet(input logic [63:0] packet, input int serial);
    while (master_busy) begin
      @(posedge ring_clk);
    end
    master_busy = 1'b1;
    for (int index = 0; index < 8; index++) begin
      @(posedge ring_clk);
      if (index == 0) begin
        sent_cycle[serial] = ring_cycle;
        sent_time[serial] = $realtime;
        issued[serial] = 1'b1;
        outcome[serial] = PENDING;
        outstanding.push_back(serial);
      end
      master_data <= #(DRIVE_DELAY) packet[63 - 8 * index -: 8];
      master_frame <= #(DRIVE_DELAY) 1'b1;
    end
    @(posedge ring_clk);
    master_data <= #(DRIVE_DELAY) '0;
    master_frame <= #(DRIVE_DELAY) 1'b0;
    master_busy = 1'b0;
  endtask

  function automatic int new_request(input int hop, input bit write, input logic [15:0] addr, input int status_mask);
    int serial;
    serial = next_serial;
    next_serial++;
    if (next_serial >= SERIALS) begin
      $fatal(1, "out of serials");
    end
    sent_packet[serial] = make_packet(hop, write, addr, {16'(serial), 16'($urandom)});
    allowed[serial] = status_mask;
    presented[serial] = 0;
    return serial;
  endfunction

  task automatic wait_answered(input int serial);
    while (outcome[serial] == PENDING) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_quiet;
    while (outstanding.size() != 0 || master_busy) begin
      @(posedge ring_clk);
    end
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic access(input int hop, input bit write, input logic [15:0] addr, output int serial);
    serial = new_request(hop, write, addr, mask(hop >= NODES ? NONE : normal_status(addr)));
    send_packet(sent_packet[serial], serial);
    wait_answered(serial);
    check_outcome(serial);
  endtask

  // every node answers a read, so nothing is left locked up
  task automatic check_alive;
    int serial;
    for (int hop = 0; hop < NODES; hop++) begin
      access(hop, 1'b0, 16'(hop * 7 + 1), serial);
    end
  endtask

  task automatic settle(input int first_serial);
    wait_quiet();
    for (int serial = first_serial; serial < next_serial; serial++) begin
      if (issued[serial]) begin
        check_outcome(serial);
      end
    end
  endtask

  // power-up with both resets at their minimum length, from a random start
  task automatic power_up;
    #(0.9);
    core_pin_n = 1'b0;
    ring_pin_n = 1'b0;
    fork
      #(CORE_RESET) core_pin_n = 1'b1;
      #(RING_RESET) ring_pin_n = 1'b1;
    join
    repeat (4) @(posedge ring_clk);
  endtask

  // model traffic, one request in flight, next request as soon as the answer is out
  logic [127:0] traffic [TRAFFIC_MAX];

  task automatic run_traffic;
    int count;
    $readmemh(cases, traffic);
    count = int'(traffic[0]);
    if (count <= 0 || count >= TRAFFIC_MAX) begin
      $fatal(1, "no traffic in %s", cases);
    end
    for (int line = 1; line <= count; line++) begin
      logic [63:0] packet;
      int          serial;
      packet = traffic[line][127:64];
      serial = int'(packet[31:16]);
      if (issued[serial]) begin
        $fatal(1, "traffic line %0d reuses serial %0d", line, serial);
      end
      sent_packet[serial] = packet;
      expected_packet[serial] = traffic[line][63:0];
      has_expected[serial] = 1'b1;
      presented[serial] = 0;
      allowed[serial] = mask(hop_of(serial) >= NODES ? NONE : normal_status(addr_of(serial)));
      if (serial >= next_serial) begin
        next_serial = serial + 1;
      end
      repeat ($urandom_range(0, 1) * $urandom_range(1, 3)) @(posedge ring_clk);
      send_packet(packet, serial);
      wait_answered(serial);
      check_outcome(serial);
    end
    report_tally($sformatf("traffic, %0d requests", count));
  endtask

  // a second request to a node before the first is answered is busy, or dropped while
  // the node sends its own response
  task automatic run_busy;
    int first;
    int second;
    for (int hop = 0; hop < NODES; hop++) begin
      for (int delay = 0; delay <= 30; delay++) begin
        int start;
        start = next_serial;
        first = new_request(hop, 1'b1, 16'd20, mask(DONE));
        second = new_request(hop, delay % 2 == 1, 16'd21,
                             delay == 0 ? mask(BUSY) : (mask(BUSY) | mask(DONE) | mask(LOST)));
        fork
          send_packet(sent_packet[first], first);
          begin
            #1;
            repeat (delay) @(posedge ring_clk);
            send_packet(sent_packet[second], second);
          end
        join
        settle(start);
        check_alive();
      end
    end
    report_tally("busy");
  endtask

  // a packet passing a node that is sending its own response may be dropped, never garbled
  task automatic run_collision;
    int first;
    int second;
    for (int delay = 0; delay <= 40; delay++) begin
      int start;
      start = next_serial;
      first = new_request(1, 1'b1, 16'd30, mask(DONE) | mask(LOST));
      second = new_request(3, 1'b1, 16'd31, mask(DONE) | mask(LOST));
      fork
        send_packet(sent_packet[first], first);
        begin
          #1;
          repeat (delay) @(posedge ring_clk);
          send_packet(sent_packet[second], second);
        end
      join
      settle(start);
      check_alive();
    end
    report_tally("collision");
  endtask

  // resets at their minimum length, started at every clk cycle of a write transfer
  realtime core_rise;
  realtime ring_rise;

  task automatic pulse(input int kind, input realtime start_delay);
    #(start_delay);
    if (kind != KIND_RING) begin
      core_pin_n = 1'b0;
    end
    if (kind != KIND_CORE) begin
      ring_pin_n = 1'b0;
      foreach (outstanding[index]) begin
        outcome[outstanding[index]] = LOST;
      end
      outstanding.delete();
    end
    fork
      if (kind != KIND_RING) begin
        #(CORE_RESET);
        core_pin_n = 1'b1;
        core_rise = $realtime;
      end
      if (kind != KIND_CORE) begin
        #(RING_RESET);
        ring_pin_n = 1'b1;
        ring_rise = $realtime;
      end
    join
  endtask

  task automatic reset_case(input int kind, input int target, input int offset);
    int      start;
    int      first;
    int      after;
    int      edges;
    int      first_mask;
    realtime reach;
    start = next_serial;
    case (kind)
      KIND_CORE: first_mask = mask(DONE) | mask(RESET);
      KIND_RING: first_mask = mask(DONE) | mask(LOST);
      default:   first_mask = mask(DONE) | mask(RESET) | mask(LOST);
    endcase
    first = new_request(target, 1'b1, 16'(40 + target), first_mask);
    @(posedge ring_clk);
    fork
      send_packet(sent_packet[first], first);
      pulse(kind, offset * 2 * CLK_HALF + RESET_SKEW);
    join

    // an access in the first ring cycle after the reset ends, or at the third
    if (kind != KIND_CORE && offset % 2 == 1) begin
      repeat (2) @(posedge ring_clk);
    end
    if (kind == KIND_CORE) begin
      while (outstanding.size() != 0) begin
        @(posedge ring_clk);
      end
    end
    after = new_request(target, 1'b1, 16'(50 + target), 0);
    send_packet(sent_packet[after], after);
    if (kind == KIND_CORE) begin
      reach = sent_time[after] + (1 + 2 * target) * ring_period;
      allowed[after] = (reach - core_rise <= CORE_WINDOW) ? (mask(DONE) | mask(RESET)) : mask(DONE);
    end else begin
      edges = int'($floor((sent_time[after] - ring_rise) / ring_period)) + 1;
      allowed[after] = (edges <= 2) ? mask(LOST) : mask(DONE);
      // a slow access can outlive the ring reset, and the node is then still busy with it
      if (slow && edges > 2) begin
        allowed[after] |= mask(BUSY);
      end
    end
    settle(start);
    check_alive();
  endtask

  int    reset_targets [3] = '{0, 2, 4};
  string kind_names [3] = '{"rst_n", "ring_rst_n", "both resets"};

  task automatic run_resets;
    int last_offset;
    last_offset = 4 * 46;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      foreach (reset_targets[index]) begin
        for (int offset = 0; offset <= last_offset; offset += sweep_step) begin
          reset_case(kind, reset_targets[index], offset);
        end
      end
      report_tally(kind_names[kind]);
    end
  endtask

  // watchdog
  initial begin
    #(50ms);
    $fatal(1, "watchdog: the run did not finish");
  end

  initial begin
    void'($urandom(seed));
    power_up();
    run_traffic();
    run_busy();
    run_collision();
    run_resets();
    settle(1);
    if (errors != 0) begin
      $fatal(1, "FAIL ring unit: %0d errors in %0d checks", errors, checks);
    end
    $display("PASS ring unit: %0d checks", checks);
    $finish;
  end

endmodule
