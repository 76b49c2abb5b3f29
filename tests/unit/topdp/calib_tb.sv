module calib_tb #(
  parameter int N = 64
);

  localparam int CASES = 7;
  localparam int LATE = CASES;
  localparam int LATE_READ_WORD = 5;
  localparam int BINS = 2 * N;
  localparam int DEPTH = 8;
  localparam int TIMEOUT = 40000;

  logic         clk;
  logic         rst_n;
  logic         dump_start;
  logic [31:0]  threshold;
  logic         dump_active;
  logic         dump_done;
  logic [1:0]   dump_rd;
  logic [7:0]   dump_addr;
  logic [255:0] dump_sums [2];
  logic [15:0]  n_on [2];
  logic [15:0]  n_off [2];
  logic         leak_req;
  logic         leak_we;
  logic [8:0]   leak_addr;
  logic [63:0]  leak_wdata;
  logic         leak_resp_valid;
  logic         leak_refused;
  logic [63:0]  leak_rdata;
  logic         credit;
  logic         issue;
  logic         word_valid;
  logic [63:0]  word;

  logic [95:0]  params   [CASES + 1];
  logic [255:0] sums     [(CASES + 1) * BINS];
  logic [63:0]  leak     [(CASES + 1) * BINS];
  logic [63:0]  expected [(CASES + 1) * BINS];

  string folder;
  string label;
  int passed;
  int failed;
  int corrupt;
  int current;
  int received;
  int reads;
  int reserved;
  int occupied;
  int ready_percent;
  int cycle;
  int start_cycle;
  int done_cycle;
  int last_issue;
  int last_word;

  logic [8:0] read_pipe [2][3];

  calib #(.FFT_LEN(N)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .dump_start     (dump_start),
    .threshold      (threshold),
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

  initial clk = 1'b0;
  always #4 clk = ~clk;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] want);
    if (seen === want) begin
      passed++;
    end else begin
      failed++;
      $error("case %0d%s cycle %0d: %s expected %h, seen %h", current, label, cycle, what, want, seen);
    end
  endtask

  // the accumulators: three cycles from a read to its data, held until the next read
  always @(posedge clk) begin
    for (int band = 0; band < 2; band++) begin
      read_pipe[band][0] <= {dump_rd[band], dump_addr};
      read_pipe[band][1] <= read_pipe[band][0];
      read_pipe[band][2] <= read_pipe[band][1];
      if (read_pipe[band][1][8]) begin
        dump_sums[band] <= sums[current * BINS + band * N + int'(read_pipe[band][1][7:0])];
      end
    end
  end

  // the output buffer: credit while occupied and reserved places leave room
  assign credit = occupied + reserved < DEPTH;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (issue && !credit) begin
        failed++;
        $error("case %0d cycle %0d: issue without credit", current, cycle);
      end
      if (dump_rd != 2'b00) begin
        reads++;
      end
      if (issue) begin
        reserved++;
        last_issue = cycle;
      end
      if (word_valid) begin
        reserved--;
        occupied++;
        if (received < BINS) begin
          check($sformatf("word %0d", received), word, expected[current * BINS + received]);
        end
        received++;
        last_word = cycle;
      end
      if (occupied > 0 && $urandom_range(99) < ready_percent) begin
        occupied--;
      end
      if (dump_done) begin
        done_cycle = cycle;
      end
    end
  end

  task automatic leak_access(input logic write, input logic [8:0] address, input logic [63:0] data,
                             input logic refused, input logic check_data);
    @(negedge clk);
    leak_req   = 1'b1;
    leak_we    = write;
    leak_addr  = address;
    leak_wdata = data;
    @(negedge clk);
    leak_req = 1'b0;
    repeat (2) @(negedge clk);
    check("leak response", 64'(leak_resp_valid), 64'd1);
    check("leak refusal", 64'(leak_refused), 64'(refused));
    if (check_data) begin
      check("leak read data", leak_rdata, data);
    end
  endtask

  task automatic run_case(input int index);
    logic [63:0] first_word;
    current = index;
    {threshold, n_on[0], n_off[0], n_on[1], n_off[1]} = params[index];

    // leakage words, the first one of the dump written in the dump's first cycle
    for (int band = 0; band < 2; band++) begin
      for (int f = 0; f < N; f++) begin
        leak_access(1'b1, 9'(256 * band + f), leak[index * BINS + band * N + f], 1'b0, 1'b0);
      end
    end
    first_word = leak[index * BINS];
    leak_access(1'b1, 9'd0, ~first_word, 1'b0, 1'b0);
    leak_access(1'b0, 9'd0, ~first_word, 1'b0, 1'b1);
    leak_access(1'b0, 9'(256 + N - 1), leak[index * BINS + BINS - 1], 1'b0, 1'b1);

    received    = 0;
    reads       = 0;
    done_cycle  = 0;
    @(negedge clk);
    dump_start  = 1'b1;
    leak_req    = 1'b1;
    leak_we     = 1'b1;
    leak_addr   = '0;
    leak_wdata  = first_word;
    start_cycle = cycle;
    @(negedge clk);
    dump_start = 1'b0;
    leak_req   = 1'b0;
    repeat (2) @(negedge clk);
    check("write at the dump start accepted", {62'd0, leak_resp_valid, leak_refused}, 64'b10);

    // a ring access during the dump is refused
    repeat (40) @(negedge clk);
    leak_access(1'b0, 9'd5, '0, 1'b1, 1'b0);

    while (done_cycle == 0 && cycle < start_cycle + TIMEOUT) begin
      @(negedge clk);
    end
    check("dump_done after the last issue", 64'(done_cycle > last_issue), 64'd1);
    check("dump_active after dump_done", 64'(dump_active), 64'd0);
    while (received < BINS && cycle < start_cycle + TIMEOUT) begin
      @(negedge clk);
    end
    repeat (30) @(negedge clk);
    check("words", 64'(received), 64'(BINS));
    check("accumulator reads", 64'(reads), 64'(BINS));
    check("reservations returned", 64'(reserved), 64'd0);
    $display("case %0d: dump_done %0d cycles after dump_start, last word %0d cycles after it",
             index, done_cycle - start_cycle, last_word - start_cycle);
    leak_access(1'b0, 9'(256 + 8), leak[index * BINS + N + 8], 1'b0, 1'b1);
    while (occupied > 0) begin
      @(negedge clk);
    end
  endtask

  // A LEAK read accepted in one of the first cycles after dump_done. The last bin's
  // word has zero leakage terms and the word read has large ones, so a read that
  // replaces the solve's leakage terms shows in the last Stokes word.
  task automatic late_read_case(input int offset);
    int waited;
    current = LATE;
    label = $sformatf(" (LEAK read at dump_done + %0d)", offset);
    {threshold, n_on[0], n_off[0], n_on[1], n_off[1]} = params[LATE];
    for (int band = 0; band < 2; band++) begin
      for (int f = 0; f < N; f++) begin
        leak_access(1'b1, 9'(256 * band + f), leak[LATE * BINS + band * N + f], 1'b0, 1'b0);
      end
    end

    received   = 0;
    reads      = 0;
    done_cycle = 0;
    @(negedge clk);
    dump_start  = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    dump_start = 1'b0;

    waited = 0;
    while (dump_done !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check("dump_done seen", 64'(dump_done), 64'd1);
    // leak_access raises leak_req at the next falling edge
    repeat (offset - 1) @(negedge clk);
    leak_access(1'b0, 9'(LATE_READ_WORD), leak[LATE * BINS + LATE_READ_WORD], 1'b0, 1'b1);

    while (received < BINS && cycle < start_cycle + TIMEOUT) begin
      @(negedge clk);
    end
    repeat (30) @(negedge clk);
    check("words", 64'(received), 64'(BINS));
    check("accumulator reads", 64'(reads), 64'(BINS));
    $display("case %0d%s: dump_done %0d cycles after dump_start, last word %0d cycles after it", current, label,
             done_cycle - start_cycle, last_word - start_cycle);
    while (occupied > 0) begin
      @(negedge clk);
    end
    label = "";
  endtask

  initial begin
    passed        = 0;
    failed        = 0;
    cycle         = 0;
    current       = 0;
    reserved      = 0;
    occupied      = 0;
    corrupt       = 0;
    ready_percent = 100;
    void'($value$plusargs("corrupt=%d", corrupt));
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/calib_params.hex"}, params);
    $readmemh({folder, "/calib_sums.hex"}, sums);
    $readmemh({folder, "/calib_leak.hex"}, leak);
    $readmemh({folder, "/calib_expected.hex"}, expected);
    $readmemh({folder, "/calib_late_params.hex"}, params, LATE);
    $readmemh({folder, "/calib_late_sums.hex"}, sums, LATE * BINS);
    $readmemh({folder, "/calib_late_leak.hex"}, leak, LATE * BINS);
    $readmemh({folder, "/calib_late_expected.hex"}, expected, LATE * BINS);
    if (corrupt != 0) begin
      expected[BINS + 17] = expected[BINS + 17] ^ 64'h1;
    end
    dump_sums[0] = '0;
    dump_sums[1] = '0;
    dump_start   = 1'b0;
    leak_req     = 1'b0;
    leak_we      = 1'b0;
    leak_addr    = '0;
    leak_wdata   = '0;
    rst_n        = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < CASES; index++) begin
      // readout fully ready, then stalls of every length
      ready_percent = (index == 0) ? 100 : (index == 3) ? 2 : 35;
      run_case(index);
    end
    ready_percent = 100;
    for (int offset = 1; offset <= 3; offset++) begin
      late_read_case(offset);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
