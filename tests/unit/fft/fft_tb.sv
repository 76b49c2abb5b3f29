`timescale 1ns / 1ps

module fft_tb #(
  parameter int FFT_LEN = 256
);

  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 8.0;

  logic        clk;
  logic        dp_clk;
  logic        rst_n;
  logic        run;
  logic        in_first;
  logic [23:0] in_data;
  logic [23:0] out_data;

  logic [25:0] stimulus [MAX_CYCLES];
  logic [24:0] expected [MAX_CYCLES];
  logic [31:0] parameters [2];

  string folder;
  int    cycles;
  int    cycle;
  int    checked;
  int    errors;
  int    first_error_cycle;

  fft #(
    .FFT_LEN(FFT_LEN)
  ) dut (
    .clk      (clk),
    .dp_clk   (dp_clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .mem_run  (run),
    .in_first (in_first),
    .in_data  (in_data),
    .out_data (out_data)
  );

  // datapath clock through the kit's gate, as in the partition
  clock_gate u_dp_gate (
    .clk    (clk),
    .enable (run),
    .scan_en(1'b0),
    .gclk   (dp_clk)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    parameters[0] = '0;
    parameters[1] = '0;
    $readmemh({folder, "/parameters.hex"}, parameters);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    cycles = int'(parameters[1]);
    if (cycles == 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "no usable stimulus in %s", folder);
    end
    if (fft_pkg::latency(FFT_LEN) != int'(parameters[0])) begin
      $error("fft_pkg::latency(%0d) is %0d, the model gives %0d", FFT_LEN, fft_pkg::latency(FFT_LEN), parameters[0]);
    end

    rst_n = 1'b0;
    run = 1'b1;
    in_first = 1'b0;
    in_data = '0;
    checked = 0;
    errors = 0;
    first_error_cycle = -1;

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // one stimulus line per clk cycle, applied and checked while clk is low
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (expected[cycle][24]) begin
        checked++;
        if (out_data !== expected[cycle][23:0]) begin
          errors++;
          if (first_error_cycle < 0) begin
            first_error_cycle = cycle;
          end
          if (errors <= 10) begin
            $error("cycle %0d: out_data %h, expected %h", cycle, out_data, expected[cycle][23:0]);
          end
        end
      end
      run = stimulus[cycle][25];
      in_first = stimulus[cycle][24];
      in_data = stimulus[cycle][23:0];
    end

    $display("FFT_LEN %0d: latency %0d, %0d cycles, %0d bins checked, %0d mismatches",
             FFT_LEN, fft_pkg::latency(FFT_LEN), cycles, checked, errors);
    if (checked == 0) begin
      $error("no bin was checked");
    end
    if (errors == 0 && checked > 0) begin
      $display("FFT UNIT PASS");
    end else begin
      $display("FFT UNIT FAIL");
    end
    $finish;
  end

endmodule
