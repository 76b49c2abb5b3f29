`timescale 1ns / 1ps

module pfb_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_read = 1'b0;
  logic [7:0]  in_branch = '0;
  logic        in_first = 1'b0;
  logic [15:0] in_data = '0;
  logic        coef_en = 1'b0;
  logic        coef_we = 1'b0;
  logic [7:0]  coef_addr = '0;
  logic [47:0] coef_wdata = '0;
  logic [47:0] coef_rdata;
  logic        out_first;
  logic [23:0] out_data;

  logic [26:0] stimulus [MAX_CYCLES];
  logic [25:0] expected [MAX_CYCLES];
  logic [47:0] coefficients [256];
  logic [55:0] updates [256];
  logic [31:0] counts [2];
  string       folder;
  int          cycles;
  int          update_index;
  int          checked;
  int          errors;
  int          source;

  always #4 clk = ~clk;

  pfb u_dut (
    .clk       (clk),
    .dp_clk    (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .in_read   (in_read),
    .in_branch (in_branch),
    .in_first  (in_first),
    .in_data   (in_data),
    .coef_en   (coef_en),
    .coef_we   (coef_we),
    .coef_addr (coef_addr),
    .coef_wdata(coef_wdata),
    .coef_rdata(coef_rdata),
    .out_first (out_first),
    .out_data  (out_data)
  );

  task automatic coefficient_read(input logic [7:0] addr);
    coef_en   <= 1'b1;
    coef_we   <= 1'b0;
    coef_addr <= addr;
    @(posedge clk);
    coef_en <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (coef_rdata !== coefficients[addr]) begin
      $error("coefficient %0d read back as %h, expected %h", addr, coef_rdata, coefficients[addr]);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/coefficients.hex"}, coefficients);
    $readmemh({folder, "/updates.hex"}, updates);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    cycles = counts[0];
    errors = 0;
    checked = 0;
    update_index = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // coefficient load through the ring port
    for (int address = 0; address < 256; address++) begin
      coef_en    <= 1'b1;
      coef_we    <= 1'b1;
      coef_addr  <= address[7:0];
      coef_wdata <= coefficients[address];
      @(posedge clk);
    end
    coef_en <= 1'b0;
    @(posedge clk);
    for (int address = 0; address < 256; address += 37) begin
      coefficient_read(address[7:0]);
    end

    // stream with the output compared LATENCY cycles later
    for (int cycle = 0; cycle < cycles + LATENCY - 1; cycle++) begin
      if (cycle < cycles) begin
        {in_read, in_first, in_branch, in_data} <= stimulus[cycle][25:0];
        if (stimulus[cycle][26]) begin
          coef_en    <= 1'b1;
          coef_we    <= 1'b1;
          coef_addr  <= updates[update_index][55:48];
          coef_wdata <= updates[update_index][47:0];
          update_index++;
        end else begin
          coef_en <= 1'b0;
        end
      end else begin
        in_read <= 1'b0;
        in_first <= 1'b0;
        coef_en <= 1'b0;
      end
      @(posedge clk);
      #1;
      // the output of input cycle c is seen in cycle c + LATENCY
      source = cycle + 1 - LATENCY;
      if (source >= 0) begin
        if (out_first !== expected[source][24]) begin
          $error("cycle %0d: out_first %b, expected %b", source, out_first, expected[source][24]);
          errors++;
        end
        if (expected[source][25]) begin
          checked++;
          if (out_data !== expected[source][23:0]) begin
            $error("cycle %0d: out_data %h, expected %h", source, out_data, expected[source][23:0]);
            errors++;
          end
        end
      end
    end

    if (update_index != counts[1]) begin
      $error("%0d coefficient updates issued, %0d expected", update_index, counts[1]);
      errors++;
    end
    if (checked == 0) begin
      $error("no output was checked");
      errors++;
    end
    $display("pfb_tb: %0d outputs checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS pfb_tb");
    end
    $finish;
  end

endmodule
