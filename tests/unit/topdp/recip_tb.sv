module recip_tb;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [15:0] divisor;
  logic [17:0] triple;
  logic        done;
  logic [15:0] reciprocal;
  logic [15:0] expected;
  int          errors;
  int          corrupt;

  calib_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .divisor   (divisor),
    .triple    (triple),
    .done      (done),
    .reciprocal(reciprocal)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // every normalized divisor, one start every eight cycles as in the solve
  initial begin
    errors  = 0;
    corrupt = 0;
    void'($value$plusargs("corrupt=%d", corrupt));
    rst_n   = 1'b0;
    start   = 1'b0;
    divisor = '0;
    triple  = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int m = 32768; m < 65536; m++) begin
      @(negedge clk);
      start   = 1'b1;
      divisor = 16'(m);
      triple  = 18'(3 * m);
      @(negedge clk);
      start   = 1'b0;
      divisor = 16'hxxxx;
      triple  = 18'hxxxxx;
      repeat (6) @(negedge clk);
      expected = 16'(32'h7FFF_FFFF / m);
      if (corrupt != 0 && m == 40000) begin
        expected = expected + 1'b1;
      end
      if (done !== 1'b1 || reciprocal !== expected) begin
        errors++;
        if (errors <= 10) begin
          $error("reciprocal of %0d: expected %0d, seen %0d (done %b)", m, expected, reciprocal, done);
        end
      end
    end
    $display("%0d passed, %0d failed", 32768 - errors, errors);
    $finish;
  end

endmodule
