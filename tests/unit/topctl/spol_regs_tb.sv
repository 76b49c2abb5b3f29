module spol_regs_tb;

  localparam int N = spol_pkg::FFT_LEN;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [15:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        resp_valid;
  logic        resp_refused;
  logic [31:0] resp_rdata;
  logic        enable;
  logic [15:0] diode_half;
  logic [7:0]  blank;
  logic [15:0] cycles;
  logic [31:0] threshold;
  logic        integrating = 1'b0;
  logic        dumping = 1'b0;
  logic        overflow0 = 1'b0;
  logic        overflow1 = 1'b0;
  logic        mismatch0 = 1'b0;
  logic        mismatch1 = 1'b0;
  logic        dump_start = 1'b0;
  logic        dump_done = 1'b0;
  logic [15:0] n_on0 = '0;
  logic [15:0] n_off0 = '0;
  logic [15:0] n_on1 = '0;
  logic [15:0] n_off1 = '0;
  logic        leak_req;
  logic        leak_we;
  logic [8:0]  leak_addr;
  logic [63:0] leak_wdata;
  logic        leak_resp_valid = 1'b0;
  logic        leak_refused = 1'b0;
  logic [63:0] leak_rdata = '0;

  always #4 clk = ~clk;

  spol_regs dut (.*);

  // solve stand-in for the leakage memory
  logic [63:0] leak_memory [512];
  bit          solve_dumping;

  initial begin
    forever begin
      @(posedge clk);
      if (leak_req) begin
        automatic bit          refuse = solve_dumping;
        automatic bit          is_write = leak_we;
        automatic logic [8:0]  address = leak_addr;
        automatic logic [63:0] data = leak_wdata;
        repeat ($urandom_range(0, 6)) @(posedge clk);
        if (!refuse && is_write) begin
          leak_memory[address] = data;
        end
        leak_resp_valid <= 1'b1;
        leak_refused    <= refuse;
        leak_rdata      <= (!refuse && !is_write) ? leak_memory[address] : 64'hDEAD_DEAD_DEAD_DEAD;
        @(posedge clk);
        leak_resp_valid <= 1'b0;
        leak_refused    <= 1'b0;
      end
    end
  end

  int errors;

  task automatic fail(input string what);
    errors++;
    $error("spol_regs_tb: %s", what);
  endtask

  // ring node core side: one access at a time
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit refused, output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_wdata = data;
    @(negedge clk);
    req_valid = 1'b0;
    wait_cycles = 0;
    while (!resp_valid) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 50) begin
        fail($sformatf("no response to %04h", address));
        break;
      end
    end
    refused   = resp_refused;
    read_data = resp_rdata;
    @(negedge clk);
    if (resp_valid) begin
      fail("response longer than one cycle");
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit          refused;
    logic [31:0] ignored;
    access(1'b1, address, data, refused, ignored);
    if (refused) begin
      fail($sformatf("write %04h refused", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    bit          refused;
    logic [31:0] value;
    access(1'b0, address, '0, refused, value);
    if (refused || value !== expected) begin
      fail($sformatf("read %04h gave %h%s, expected %h", address, value, refused ? " refused" : "", expected));
    end
  endtask

  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  initial begin
    bit          refused;
    logic [31:0] value;
    logic [15:0] unmapped [5];
    errors = 0;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset values
    expect_read(16'h0000, {16'h5350, 16'(N)});
    expect_read(16'h0001, 32'd0);
    expect_read(16'h0002, 32'd16);
    expect_read(16'h0003, 32'd6);
    expect_read(16'h0004, 32'd1);
    expect_read(16'h0005, 32'd0);
    expect_read(16'h0006, 32'd0);
    expect_read(16'h0007, 32'd0);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h0009, 32'd0);
    expect_read(16'h000A, 32'd0);
    expect_read(16'h000B, 32'd0);
    expect_read(16'h000C, 32'd0);

    // settings and their unlisted bits
    write_register(16'h0001, 32'hFFFF_FFFF);
    expect_read(16'h0001, 32'd1);
    write_register(16'h0002, 32'hFFFF_0007);
    expect_read(16'h0002, 32'h0000_0007);
    write_register(16'h0004, 32'h1234_0000);
    expect_read(16'h0004, 32'd0);
    write_register(16'h0005, 32'hCAFE_F00D);
    expect_read(16'h0005, 32'hCAFE_F00D);
    if (enable !== 1'b1 || diode_half !== 16'd7 || cycles !== 16'd0 || threshold !== 32'hCAFE_F00D) begin
      fail("settings outputs");
    end
    for (int value_written = 0; value_written < 8; value_written++) begin
      write_register(16'h0003, 32'hFFFF_FF00 | value_written);
      expect_read(16'h0003, (value_written < 6) ? 32'd6 : value_written);
    end
    write_register(16'h0003, 32'h0000_01FF);
    expect_read(16'h0003, 32'h0000_00FF);
    if (blank !== 8'hFF) begin
      fail("blank output");
    end

    // read-only and unmapped addresses
    unmapped = '{16'h000D, 16'h0FFF, 16'h1200, 16'h8001, 16'hFFFF};
    write_register(16'h0000, 32'hFFFF_FFFF);
    write_register(16'h0009, 32'hFFFF_FFFF);
    write_register(16'h000B, 32'hFFFF_FFFF);
    expect_read(16'h0000, {16'h5350, 16'(N)});
    expect_read(16'h0009, 32'd0);
    expect_read(16'h000B, 32'd0);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'h5555_5555);
      expect_read(unmapped[i], 32'd0);
    end

    // status
    integrating = 1'b1;
    expect_read(16'h0006, 32'h0000_0001);
    integrating = 1'b0;
    dumping = 1'b1;
    expect_read(16'h0006, 32'h0000_0002);
    dumping = 1'b0;
    pulse(overflow1);
    expect_read(16'h0006, 32'h0000_0008);
    pulse(overflow0);
    expect_read(16'h0006, 32'h0000_000C);
    write_register(16'h0006, 32'd0);
    expect_read(16'h0006, 32'h0000_0000);

    // an event in the cycle of a clearing write is lost
    @(negedge clk);
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr  = 16'h0006;
    overflow0 = 1'b1;
    mismatch0 = 1'b1;
    @(negedge clk);
    req_valid = 1'b0;
    overflow0 = 1'b0;
    mismatch0 = 1'b0;
    @(negedge clk);
    expect_read(16'h0006, 32'h0000_0000);
    expect_read(16'h0007, 32'd1);
    @(negedge clk);
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr  = 16'h0007;
    mismatch0 = 1'b1;
    @(negedge clk);
    req_valid = 1'b0;
    mismatch0 = 1'b0;
    @(negedge clk);
    expect_read(16'h0007, 32'd0);

    // mismatch counts and their saturation
    repeat (5) pulse(mismatch0);
    repeat (3) pulse(mismatch1);
    expect_read(16'h0007, 32'd5);
    expect_read(16'h0008, 32'd3);
    dut.mismatch_count1 = 32'hFFFF_FFFE;
    repeat (3) pulse(mismatch1);
    expect_read(16'h0008, 32'hFFFF_FFFF);
    write_register(16'h0008, 32'h1234_5678);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h0007, 32'd5);

    // counts latched at the dump start, dumps counted at its end
    n_on0  = 16'd12;
    n_off0 = 16'd11;
    n_on1  = 16'd10;
    n_off1 = 16'd9;
    pulse(dump_start);
    n_on0  = 16'd99;
    n_off1 = 16'd98;
    pulse(dump_done);
    expect_read(16'h0009, {16'd12, 16'd11});
    expect_read(16'h000A, {16'd10, 16'd9});
    expect_read(16'h000B, 32'd1);
    dut.dump_count = 16'hFFFF;
    pulse(dump_done);
    expect_read(16'h000B, 32'd0);

    // leakage window
    write_register(16'h000C, 32'hA1A2_A3A4);
    write_register(16'h1005, 32'hB1B2_B3B4);
    write_register(16'h000C, 32'hC1C2_C3C4);
    write_register(16'h11FF, 32'hD1D2_D3D4);
    if (leak_memory[5] !== 64'hA1A2_A3A4_B1B2_B3B4 || leak_memory[511] !== 64'hC1C2_C3C4_D1D2_D3D4) begin
      fail("leakage words written");
    end
    expect_read(16'h000C, 32'hC1C2_C3C4);
    expect_read(16'h1005, 32'hB1B2_B3B4);
    expect_read(16'h000C, 32'hA1A2_A3A4);
    expect_read(16'h11FF, 32'hD1D2_D3D4);
    expect_read(16'h000C, 32'hC1C2_C3C4);

    // refused during a dump, counted and saturating
    solve_dumping = 1'b1;
    access(1'b1, 16'h1005, 32'h0, refused, value);
    if (!refused || leak_memory[5] !== 64'hA1A2_A3A4_B1B2_B3B4) begin
      fail("leakage write during a dump");
    end
    access(1'b0, 16'h1005, 32'h0, refused, value);
    if (!refused) begin
      fail("leakage read during a dump");
    end
    expect_read(16'h000C, 32'hC1C2_C3C4);
    expect_read(16'h0006, 32'h0000_0200);
    repeat (260) access(1'b0, 16'h1000, 32'h0, refused, value);
    expect_read(16'h0006, 32'h0000_FF00);
    write_register(16'h0006, 32'd0);
    expect_read(16'h0006, 32'h0000_0000);
    solve_dumping = 1'b0;
    expect_read(16'h1005, 32'hB1B2_B3B4);

    // core reset returns the registers, not the memory
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_read(16'h0003, 32'd6);
    expect_read(16'h0007, 32'd0);
    expect_read(16'h000C, 32'd0);
    expect_read(16'h1005, 32'hB1B2_B3B4);

    if (errors == 0) begin
      $display("spol_regs_tb: PASS");
    end else begin
      $error("spol_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("spol_regs_tb: watchdog");
    $finish;
  end

endmodule
