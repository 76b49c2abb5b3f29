`timescale 1ns / 1ps

module chan_smoke_tb;

  parameter int N = 64;

  localparam int MAX_FRAMES = 32;
  localparam int SHIFT_FRAME = 4;
  localparam int STOP_FRAME = 11;
  localparam int RING_TIMEOUT = 2000;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COEF_HI = 16'h0003;
  localparam logic [15:0] ADDR_COEF = 16'h0100;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] s_data = '0;
  logic        s_valid = 1'b0;
  logic        s_sync = 1'b0;
  logic [15:0] b_data;
  logic        b_valid;
  logic        b_first;
  logic [7:0]  rx_data = '0;
  logic        rx_frame = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_frame;
  logic [17:0] ft_s_out;
  logic [17:0] ft_b_out;
  logic [6:0]  scan_out;

  logic [47:0] coefficients [256];
  logic [16:0] stream [MAX_FRAMES * 256];
  logic [15:0] expected [MAX_FRAMES * 256];
  logic [15:0] expected_other [MAX_FRAMES * 256];
  logic        expected_valid [MAX_FRAMES];
  logic [31:0] params [6];
  string       folder;
  int          frames;
  int          shift;
  int          other_shift;
  int          shift_issued = -1;
  int          shift_done = -1;
  int          latency;
  int          damaged;
  int          errors = 0;

  int          cycle = 0;
  int          sync_cycle [MAX_FRAMES * 4];
  int          frames_sent = 0;
  bit          streaming = 1'b0;
  bit          finished = 1'b0;
  int          stop_issued_frame = -1;

  logic [15:0] seen_bins [MAX_FRAMES * 4][256];
  logic        seen_valid [MAX_FRAMES * 4];
  int          spectra_seen = 0;
  int          first_cycle [MAX_FRAMES * 4];

  always #4 clk = ~clk;

  // ring clock at an unrelated phase
  initial begin
    #5.3;
    forever #16 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  chan #(
    .FFT_LEN(N)
  ) u_dut (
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
    .ft_s_in      (18'h2A5A5),
    .ft_s_out     (ft_s_out),
    .ft_b_in      (18'h15A5A),
    .ft_b_out     (ft_b_out),
    .ring_rx_data (rx_data),
    .ring_rx_frame(rx_frame),
    .ring_tx_data (tx_data),
    .ring_tx_frame(tx_frame),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // one request in flight, answered on tx
  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             input logic [2:0] want_status, output logic [31:0] rdata);
    logic [7:0] request [8];
    logic [7:0] response [8];
    int         waited;
    request = '{8'h00, {write, 7'd0}, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      #1;
      rx_frame = 1'b1;
      rx_data = request[i];
    end
    @(posedge ring_clk);
    #1;
    rx_frame = 1'b0;
    rx_data = '0;
    waited = 0;
    while (tx_frame !== 1'b1) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        $error("no response to the access of %h", addr);
        errors++;
        rdata = '0;
        return;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (tx_frame !== 1'b1) begin
        $error("response to %h ends after %0d bytes", addr, i);
        errors++;
      end
      response[i] = tx_data;
      @(posedge ring_clk);
    end
    if (response[0] !== 8'h80 || response[1] !== {write, 4'd0, want_status} || response[2] !== addr[15:8] || response[3] !== addr[7:0]) begin
      $error("access of %h answered %h %h %h %h, expected status %0d", addr, response[0], response[1], response[2], response[3], want_status);
      errors++;
    end
    rdata = {response[4], response[5], response[6], response[7]};
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read_check(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] rdata;
    ring_access(1'b0, addr, '0, STATUS_DONE, rdata);
    if ((rdata & mask) !== (want & mask)) begin
      $error("register %h reads %h, expected %h under mask %h", addr, rdata, want, mask);
      errors++;
    end
  endtask

  // stream: file frames from the start, then empty frames
  initial begin
    wait (streaming);
    while (!finished) begin
      for (int p = 0; p < N; p++) begin
        @(posedge clk);
        if (p == 0) begin
          sync_cycle[frames_sent] = cycle;
        end
        s_sync <= (p == 0);
        if (frames_sent < frames) begin
          {s_valid, s_data} <= stream[frames_sent * N + p];
        end else begin
          {s_valid, s_data} <= {1'b1, 16'h0000};
        end
      end
      frames_sent++;
    end
  end

  // spectra at the output, b_first starting each one
  initial begin
    int position;
    position = -1;
    forever begin
      @(posedge clk);
      if (b_first === 1'b1) begin
        if (position >= 0 && position != N) begin
          $error("b_first after %0d bins, expected %0d", position, N);
          errors++;
        end
        first_cycle[spectra_seen] = cycle - 1;
        seen_valid[spectra_seen] = b_valid;
        spectra_seen++;
        position = 0;
      end
      if (position >= 0 && position < N) begin
        if (b_valid !== seen_valid[spectra_seen-1]) begin
          $error("b_valid changes inside spectrum %0d", spectra_seen - 1);
          errors++;
        end
        seen_bins[spectra_seen-1][position] = b_data;
      end
      if (position >= 0) begin
        position++;
      end
    end
  end

  initial begin
    logic [31:0] rdata;
    int          checked;
    int          restarted;
    logic        matches_first;
    logic        matches_other;
    logic        take_other;
    logic        other_seen;
    logic [15:0] want;
    int          stopped_at;
    int          restart_issued;
    int          restart_done;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/coefficients.hex"}, coefficients);
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/expected_other.hex"}, expected_other);
    $readmemh({folder, "/expected_valid.hex"}, expected_valid);
    $readmemh({folder, "/params.hex"}, params);
    if ($isunknown(params[0]) || params[0] != N) begin
      $fatal(1, "vectors are for %0d points, the bench for %0d", params[0], N);
    end
    frames = params[1];
    shift = params[2];
    other_shift = params[3];
    latency = params[4];
    damaged = params[5];

    // both resets, longer than their minimum length
    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    ring_read_check(ADDR_ID, {16'h4348, 16'(N)}, '1);

    // coefficients through the ring
    for (int p = 0; p < N; p++) begin
      ring_access(1'b1, ADDR_COEF_HI, {16'd0, coefficients[p][47:32]}, STATUS_DONE, rdata);
      ring_access(1'b1, ADDR_COEF + 16'(p), coefficients[p][31:0], STATUS_DONE, rdata);
    end
    ring_access(1'b1, ADDR_COEF_HI, 32'd0, STATUS_DONE, rdata);
    ring_read_check(ADDR_COEF + 16'd5, coefficients[5][31:0], '1);
    ring_read_check(ADDR_COEF_HI, {16'd0, coefficients[5][47:32]}, '1);

    // run, then a coefficient write that must be refused
    ring_access(1'b1, ADDR_CTRL, 32'(shift << 4) | 32'd1, STATUS_DONE, rdata);
    ring_read_check(ADDR_CTRL, 32'(shift << 4) | 32'd1, '1);
    streaming = 1'b1;
    wait (frames_sent >= 1);
    ring_access(1'b1, ADDR_COEF + 16'd3, 32'hDEAD_BEEF, STATUS_REFUSED, rdata);
    ring_read_check(ADDR_STATUS, 32'h0000_0101, 32'h0000_FF01);

    // new shift, taken at a frame boundary in between
    wait (frames_sent >= SHIFT_FRAME);
    shift_issued = frames_sent;
    ring_access(1'b1, ADDR_CTRL, 32'(other_shift << 4) | 32'd1, STATUS_DONE, rdata);
    shift_done = frames_sent;

    // stop
    wait (frames_sent >= STOP_FRAME);
    stop_issued_frame = frames_sent;
    ring_access(1'b1, ADDR_CTRL, 32'(other_shift << 4), STATUS_DONE, rdata);
    stopped_at = frames_sent;
    wait (frames_sent >= stopped_at + 6);
    ring_read_check(ADDR_STATUS, {8'd0, 8'(damaged), 8'd1, 8'd0}, 32'h00FF_FF01);

    // the coefficient memory is open again
    ring_access(1'b1, ADDR_COEF + 16'd3, 32'h1234_5678, STATUS_DONE, rdata);
    ring_read_check(ADDR_COEF + 16'd3, 32'h1234_5678, '1);

    // restart on empty frames, and clear the counts
    restart_issued = frames_sent;
    ring_access(1'b1, ADDR_CTRL, 32'(other_shift << 4) | 32'd1, STATUS_DONE, rdata);
    restart_done = frames_sent;
    ring_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, STATUS_DONE, rdata);
    ring_read_check(ADDR_STATUS, 32'h0000_0001, 32'h00FF_FF01);
    wait (frames_sent >= restart_done + 8 && frames_sent >= frames + 8);
    finished = 1'b1;
    repeat (N + 2) @(posedge clk);

    if (ft_s_out !== 18'h2A5A5 || ft_b_out !== 18'h15A5A || scan_out !== '0) begin
      $error("feedthrough %h %h, scan_out %h", ft_s_out, ft_b_out, scan_out);
      errors++;
    end

    // spectra against the model
    checked = 0;
    restarted = 0;
    other_seen = 1'b0;
    if (spectra_seen < stopped_at + 4) begin
      $error("only %0d spectra seen", spectra_seen);
      errors++;
    end
    if (first_cycle[0] - sync_cycle[0] != latency) begin
      $error("s_sync to b_first takes %0d cycles, expected %0d", first_cycle[0] - sync_cycle[0], latency);
      errors++;
    end
    $display("s_sync to b_first: %0d cycles", first_cycle[0] - sync_cycle[0]);
    // the last spectrum may be cut off by the end of the run
    for (int k = 0; k < spectra_seen - 1; k++) begin
      if (first_cycle[k] - sync_cycle[k] != latency) begin
        $error("spectrum %0d starts %0d cycles after its s_sync", k, first_cycle[k] - sync_cycle[k]);
        errors++;
      end
      if (k < stop_issued_frame) begin
        if (seen_valid[k] !== expected_valid[k]) begin
          $error("spectrum %0d b_valid %b, expected %b", k, seen_valid[k], expected_valid[k]);
          errors++;
        end
      end else if (k >= stopped_at + 1 && k < restart_issued + 3) begin
        if (seen_valid[k] !== 1'b0) begin
          $error("spectrum %0d valid after the stop", k);
          errors++;
        end
      end else if (k >= restart_done + 4) begin
        if (seen_valid[k] !== 1'b1) begin
          $error("spectrum %0d invalid after the restart", k);
          errors++;
        end
      end
      if (seen_valid[k] === 1'b1 && k >= frames + 3) begin
        restarted++;
        for (int a = 0; a < N; a++) begin
          if (seen_bins[k][a] !== 16'h0000) begin
            $error("spectrum %0d position %0d: %h from empty frames", k, a, seen_bins[k][a]);
            errors++;
          end
        end
      end
      if (seen_valid[k] === 1'b1 && k < frames && expected_valid[k]) begin
        checked++;
        matches_first = 1'b1;
        matches_other = 1'b1;
        for (int a = 0; a < N; a++) begin
          matches_first &= seen_bins[k][a] === expected[k * N + a];
          matches_other &= seen_bins[k][a] === expected_other[k * N + a];
        end
        // the new shift starts with the first frame after the write, somewhere in between
        if (k <= shift_issued) begin
          take_other = 1'b0;
        end else if (k > shift_done) begin
          take_other = 1'b1;
        end else begin
          take_other = matches_other & ~matches_first;
        end
        if (take_other && !matches_other || !take_other && !matches_first) begin
          errors++;
          for (int a = 0; a < N; a++) begin
            want = take_other ? expected_other[k * N + a] : expected[k * N + a];
            if (seen_bins[k][a] !== want) begin
              $error("spectrum %0d position %0d: %h, expected %h", k, a, seen_bins[k][a], want);
            end
          end
        end
        if (!take_other && other_seen) begin
          $error("spectrum %0d uses the old shift after a spectrum with the new one", k);
          errors++;
        end
        other_seen |= take_other;
      end
    end
    if (!other_seen) begin
      $error("no spectrum with the new shift");
      errors++;
    end
    if (checked < 3 || restarted < 3) begin
      $error("only %0d spectra compared and %0d after the restart", checked, restarted);
      errors++;
    end
    $display("chan_smoke_tb: %0d spectra seen, %0d compared, %0d after the restart, %0d errors", spectra_seen, checked, restarted, errors);
    if (errors == 0) begin
      $display("PASS chan_smoke_tb");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
