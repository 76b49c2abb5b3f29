`timescale 1ns / 1ps

module requant_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] in_data = '0;
  logic [2:0]  shift = '0;
  logic [15:0] out_data;

  logic [26:0] stimulus [MAX_CYCLES];
  logic [15:0] expected [MAX_CYCLES];
  logic [31:0] counts [1];
  string       folder;
  int          cycles;
  int          errors;

  always #4 clk = ~clk;

  requant u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_data (in_data),
    .shift   (shift),
    .out_data(out_data)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    cycles = counts[0];
    errors = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {shift, in_data} <= stimulus[cycle];
      @(posedge clk);
      #1;
      if (out_data !== expected[cycle]) begin
        $error("cycle %0d: in %h shift %0d, out %h, expected %h", cycle, stimulus[cycle][23:0], stimulus[cycle][26:24], out_data, expected[cycle]);
        errors++;
      end
    end

    $display("requant_tb: %0d outputs checked, %0d errors", cycles, errors);
    if (errors == 0) begin
      $display("PASS requant_tb");
    end
    $finish;
  end

endmodule
