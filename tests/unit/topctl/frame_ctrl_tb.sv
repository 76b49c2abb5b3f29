module frame_ctrl_tb;

  parameter int FFT_LEN = 64;
  parameter int LATENCY = 84;
  parameter int SOLVE_EXTRA = 27;

  localparam int N = FFT_LEN;
  localparam int E0 = spol_pkg::FRAME_START_EDGE;
  localparam int ACCUM_DELAY0 = N + 9;
  localparam int ACCUM_DELAY1 = N + 12;
  localparam int SOLVE_DELAY = 8 * N + SOLVE_EXTRA;

  logic        clk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        rst_n;
  logic        enable = 1'b0;
  logic [15:0] diode_half = 16'd8;
  logic [7:0]  blank = 8'd4;
  logic [15:0] cycles = 16'd1;
  logic [31:0] threshold = 32'd0;
  logic        sync;
  logic        fe_diode_on;
  logic        fe_blank;
  logic        first;
  logic        tag_half;
  logic        tag_integrate;
  logic        tag_last;
  logic        integration_done0 = 1'b0;
  logic        integration_done1 = 1'b0;
  logic        dump_start;
  logic        dump_done = 1'b0;
  logic [31:0] dump_threshold;
  logic        integrating;
  logic        dump_active = 1'b0;

  always #4 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_sync(rst_n)
  );

  frame_ctrl #(.FFT_LEN(N)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .diode_half       (diode_half),
    .blank            (blank),
    .cycles           (cycles),
    .threshold        (threshold),
    .sync             (sync),
    .fe_diode_on      (fe_diode_on),
    .fe_blank         (fe_blank),
    .first            (first),
    .tag_half         (tag_half),
    .tag_integrate    (tag_integrate),
    .tag_last         (tag_last),
    .integration_done0(integration_done0),
    .integration_done1(integration_done1),
    .dump_start       (dump_start),
    .dump_done        (dump_done),
    .dump_active      (dump_active),
    .dump_threshold   (dump_threshold),
    .integrating      (integrating)
  );

  // stand-in for the legs and partitions: first follows sync by LATENCY cycles
  logic [LATENCY-1:0] first_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[LATENCY-2:0], sync};
    end
  end

  assign first = first_pipe[LATENCY-1];

  // reference schedule, one entry per frame: {integrated, on, blank, last}
  logic [3:0]  frame_state [int];
  int          edge_number;
  int          errors;
  int          spectra_seen;
  int          integrations_started;
  int          dumps_done;
  int          last_frame_of_previous;
  int          pause_frames [$];
  bit          ref_in;
  bit          ref_busy;
  bit          ref_dumping;
  int          ref_q;
  int          ref_half;
  int          ref_blank;
  int          ref_cycles;
  logic [31:0] ref_threshold;
  int          done0_edge;
  int          done1_edge;
  int          dump_start_edge;
  int          dump_done_edge;
  bit          done0_seen;
  bit          done1_seen;
  int          expected_dump_start;

  task automatic fail(input string what);
    errors++;
    $error("frame_ctrl_tb: %s at edge %0d", what, edge_number);
  endtask

  function automatic logic [3:0] frame_of(input int j);
    if (frame_state.exists(j)) begin
      return frame_state[j];
    end
    return 4'b0010;
  endfunction

  task automatic clear_reference();
    frame_state.delete();
    edge_number         = 0;
    spectra_seen        = 0;
    ref_in              = 1'b0;
    ref_busy            = 1'b0;
    ref_dumping         = 1'b0;
    ref_q               = 0;
    done0_edge          = -1;
    done1_edge          = -1;
    dump_start_edge     = -1;
    dump_done_edge      = -1;
    done0_seen          = 1'b0;
    done1_seen          = 1'b0;
    expected_dump_start = -1;
    last_frame_of_previous = -1;
  endtask

  // one decision per frame, at the edge before its sample 0
  task automatic decide_frame(input int j);
    bit on;
    bit integrated;
    bit last;
    if (ref_in && ref_q != 2 * ref_half * ref_cycles - 1) begin
      ref_q++;
    end else if (!ref_busy && enable) begin
      ref_in        = 1'b1;
      ref_busy      = 1'b1;
      ref_q         = 0;
      ref_half      = (diode_half == 0) ? 1 : int'(diode_half);
      ref_blank     = int'(blank);
      ref_cycles    = (cycles == 0) ? 1 : int'(cycles);
      ref_threshold = threshold;
      integrations_started++;
      if (last_frame_of_previous >= 0) begin
        pause_frames.push_back(j - last_frame_of_previous - 1);
      end
    end else begin
      ref_in = 1'b0;
    end
    on         = ref_in && (ref_q % (2 * ref_half)) < ref_half;
    integrated = ref_in && (ref_q % ref_half) >= ref_blank;
    last       = ref_in && ref_q == 2 * ref_half * ref_cycles - 1;
    if (last) begin
      last_frame_of_previous = j;
    end
    frame_state[j] = {integrated, on, ~integrated, last};
  endtask

  always @(posedge clk) begin
    int j;
    logic [3:0] expected;
    if (!rst_pin_n) begin
      clear_reference();
      integration_done0 <= 1'b0;
      integration_done1 <= 1'b0;
      dump_done         <= 1'b0;
      dump_active       <= 1'b0;
    end else begin
      edge_number++;

      // sync travels with sample 0 in the adc registers
      if (sync !== ((edge_number - 1 >= E0) && ((edge_number - 1 - E0) % N == 0))) begin
        fail($sformatf("sync %b", sync));
      end

      // front-end outputs hold frame j's state at every edge E(j, n)
      j = (edge_number >= E0) ? (edge_number - E0) / N : -1;
      expected = frame_of(j);
      if (fe_diode_on !== expected[2] || fe_blank !== expected[1]) begin
        fail($sformatf("frame %0d diode %b blank %b, expected %b %b", j, fe_diode_on, fe_blank, expected[2], expected[1]));
      end

      // tags with the correlator's first bin
      if (first) begin
        expected = frame_of(spectra_seen);
        if ({tag_integrate, tag_half, tag_last} !== {expected[3], expected[2], expected[0]}) begin
          fail($sformatf("tag of spectrum %0d %b%b%b, expected %b%b%b", spectra_seen, tag_integrate, tag_half, tag_last, expected[3], expected[2], expected[0]));
        end
        if (tag_last) begin
          done0_edge = edge_number + ACCUM_DELAY0;
          done1_edge = edge_number + ACCUM_DELAY1;
        end
        spectra_seen++;
      end

      // accumulator and solve stand-ins
      integration_done0 <= edge_number == done0_edge;
      integration_done1 <= edge_number == done1_edge;
      if (edge_number == done0_edge) begin
        done0_seen = 1'b1;
      end
      if (edge_number == done1_edge) begin
        done1_seen = 1'b1;
      end
      if (done0_seen && done1_seen) begin
        expected_dump_start = edge_number + 3;
        done0_seen = 1'b0;
        done1_seen = 1'b0;
      end

      if (integrating !== (ref_busy && !ref_dumping)) begin
        fail($sformatf("integrating %b", integrating));
      end
      if (dump_start !== (edge_number == expected_dump_start)) begin
        fail($sformatf("dump_start %b", dump_start));
      end
      if (dump_start) begin
        dump_done_edge = edge_number + SOLVE_DELAY;
        ref_dumping = 1'b1;
        if (dump_threshold !== ref_threshold) begin
          fail($sformatf("dump threshold %h, expected %h", dump_threshold, ref_threshold));
        end
      end
      dump_done <= edge_number == dump_done_edge;
      if (dump_start) begin
        dump_active <= 1'b1;
      end else if (dump_done) begin
        dump_active <= 1'b0;
      end

      // the reference moves with the design's registers
      if (edge_number >= E0 - 1 && (edge_number + 1 - E0) % N == 0) begin
        decide_frame((edge_number + 1 - E0) / N);
      end
      if (dump_done) begin
        ref_busy    = 1'b0;
        ref_dumping = 1'b0;
        dumps_done++;
      end
    end
  end

  task automatic wait_frames(input int count);
    repeat (count * N) @(posedge clk);
  endtask

  task automatic wait_dumps(input int count);
    int target;
    target = dumps_done + count;
    while (dumps_done < target) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_pin_n = 1'b1;
  endtask

  initial begin
    errors = 0;
    integrations_started = 0;
    dumps_done = 0;
    clear_reference();
    repeat (5) @(negedge clk);
    rst_pin_n = 1'b1;

    // idle frames, then integrations back to back
    wait_frames(4);
    @(negedge clk);
    diode_half = 16'd8;
    blank      = 8'd4;
    cycles     = 16'd2;
    threshold  = 32'h0000_1234;
    enable     = 1'b1;
    wait_frames(5);

    // settings written mid-integration apply to the next one
    @(negedge clk);
    diode_half = 16'd6;
    cycles     = 16'd1;
    threshold  = 32'h00AB_0000;
    wait_dumps(2);

    // blanking longer than a half, and zero settings acting as one
    @(negedge clk);
    blank = 8'd10;
    wait_dumps(1);
    @(negedge clk);
    diode_half = 16'd0;
    cycles     = 16'd0;
    blank      = 8'd4;
    wait_dumps(2);

    // enable cleared mid-integration: it finishes with its dump
    @(negedge clk);
    diode_half = 16'd7;
    cycles     = 16'd3;
    wait_frames(10);
    @(negedge clk);
    enable = 1'b0;
    wait_dumps(1);
    wait_frames(30);
    if (integrating || dump_active) begin
      fail("integration after enable was cleared");
    end

    // core reset in mid-integration restarts the frame timing
    @(negedge clk);
    enable = 1'b1;
    wait_frames(9);
    core_reset(16);
    wait_frames(3);
    diode_half = 16'd5;
    cycles     = 16'd2;
    wait_dumps(2);
    wait_frames(2);

    $display("frame_ctrl_tb: N %0d latency %0d, %0d integrations, %0d dumps", N, LATENCY, integrations_started, dumps_done);
    foreach (pause_frames[i]) begin
      $display("frame_ctrl_tb: pause %0d frames", pause_frames[i]);
    end
    if (errors == 0 && dumps_done >= 8) begin
      $display("frame_ctrl_tb: PASS");
    end else begin
      $error("frame_ctrl_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("frame_ctrl_tb: watchdog");
    $finish;
  end

endmodule
