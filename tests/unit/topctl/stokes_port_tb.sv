module stokes_port_tb;

  parameter int DEPTH = 6;
  parameter int SOLVE_LATENCY = 22;
  parameter int WORDS = 3000;

  localparam int BIN_INTERVAL = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        issue;
  logic        credit;
  logic        word_valid;
  logic [63:0] word;
  logic        stokes_valid;
  logic [63:0] stokes_data;
  logic        stokes_ready = 1'b0;

  always #4 clk = ~clk;

  stokes_port #(.DEPTH(DEPTH)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue       (issue),
    .credit      (credit),
    .word_valid  (word_valid),
    .word        (word),
    .stokes_valid(stokes_valid),
    .stokes_data (stokes_data),
    .stokes_ready(stokes_ready)
  );

  function automatic logic [63:0] word_of(input int number);
    logic [31:0] mixed;
    mixed = number * 32'h9E37_79B9;
    return {mixed, ~mixed ^ 32'(number)};
  endfunction

  // solve stand-in: a fixed pipeline from issue to word
  logic [SOLVE_LATENCY-1:0] valid_pipe;
  int                       number_pipe [SOLVE_LATENCY];
  int                       issued;
  bit                       solving;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SOLVE_LATENCY-2:0], issue};
      number_pipe[0] <= issued;
      for (int i = 1; i < SOLVE_LATENCY; i++) begin
        number_pipe[i] <= number_pipe[i-1];
      end
    end
  end

  assign word_valid = valid_pipe[SOLVE_LATENCY-1];
  assign word       = word_of(number_pipe[SOLVE_LATENCY-1]);

  // issue on credit in every fourth cycle, as the solve does
  int phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0;
    end else begin
      phase <= (phase + 1) % BIN_INTERVAL;
      if (issue) begin
        issued <= issued + 1;
      end
    end
  end

  assign issue = solving && phase == 0 && credit && issued < WORDS;

  // readout and checks
  int          received;
  int          errors;
  int          first_take;
  int          last_take;
  int          cycle;
  logic        held_valid;
  logic [63:0] held_data;
  int          ready_mode;

  task automatic fail(input string what);
    errors++;
    $error("stokes_port_tb: %s at cycle %0d", what, cycle);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (stokes_valid !== 1'b0) begin
        fail("stokes_valid in reset");
      end
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (stokes_valid !== 1'b1 || stokes_data !== held_data)) begin
        fail("word withdrawn or changed before its transfer");
      end
      if (stokes_valid && stokes_ready) begin
        if (stokes_data !== word_of(received)) begin
          fail($sformatf("word %0d is %h, expected %h", received, stokes_data, word_of(received)));
        end
        if (received == 0) begin
          first_take = cycle;
        end
        last_take = cycle;
        received++;
      end
      if (issued - received > DEPTH) begin
        fail($sformatf("%0d words in flight", issued - received));
      end
      held_valid <= stokes_valid & ~stokes_ready;
      held_data  <= stokes_data;
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: stokes_ready <= 1'b1;
      1: stokes_ready <= ($urandom_range(0, 1) == 1);
      2: stokes_ready <= ($urandom_range(0, 199) >= 150) ? ~stokes_ready : stokes_ready;
      3: stokes_ready <= ($urandom_range(0, 9) == 0);
      default: stokes_ready <= 1'b0;
    endcase
  end

  task automatic run_dump(input int mode, input int count, output int cycles_taken);
    int target;
    ready_mode = mode;
    target     = received + count;
    solving    = 1'b1;
    while (received < target) begin
      @(posedge clk);
    end
    cycles_taken = last_take - first_take;
  endtask

  initial begin
    int taken;
    errors     = 0;
    received   = 0;
    issued     = 0;
    cycle      = 0;
    solving    = 1'b0;
    ready_mode = 4;
    held_valid = 1'b0;
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // ready held high: one word every four cycles after the first
    run_dump(0, 512, taken);
    $display("stokes_port_tb: depth %0d solve latency %0d, 512 words with ready high in %0d cycles", DEPTH, SOLVE_LATENCY, taken);
    if (taken != BIN_INTERVAL * 511) begin
      fail($sformatf("ready high took %0d cycles, expected %0d", taken, BIN_INTERVAL * 511));
    end

    // random, bursty and sparse ready, and long stalls
    run_dump(1, 600, taken);
    run_dump(2, 600, taken);
    run_dump(3, 300, taken);
    ready_mode = 4;
    repeat (300) @(posedge clk);
    run_dump(1, 300, taken);

    // reset with words in flight: nothing offered until new words arrive
    solving = 1'b0;
    ready_mode = 4;
    repeat (50) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (stokes_valid !== 1'b0) begin
      fail("stokes_valid after reset");
    end
    rst_n = 1'b1;
    repeat (SOLVE_LATENCY + 4) @(negedge clk);
    if (stokes_valid !== 1'b0 || credit !== 1'b1) begin
      fail("port not empty after reset");
    end

    $display("stokes_port_tb: %0d words checked", received);
    if (errors == 0 && received >= 2312) begin
      $display("stokes_port_tb: PASS");
    end else begin
      $error("stokes_port_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("stokes_port_tb: watchdog");
    $finish;
  end

endmodule
