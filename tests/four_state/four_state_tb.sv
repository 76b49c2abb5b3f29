`timescale 1ns / 1ps

module four_state_tb;

  localparam int N = spol_pkg::FFT_LEN;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT = 200;
  localparam int DUMP_FRAMES_LIMIT = 40;
  localparam int PARTITIONS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [15:0] adc_data [4];
  logic        adc_valid [4];
  logic [63:0] stokes_data;
  logic        stokes_valid;
  logic        fe_diode_on;
  logic        fe_blank;
  logic [7:0]  ring_rx_data = 8'd0;
  logic        ring_rx_frame = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;
  logic [34:0] scan_out;

  spol dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid[0]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
    .stokes_data  (stokes_data),
    .stokes_valid (stokes_valid),
    .stokes_ready (1'b1),
    .fe_diode_on  (fe_diode_on),
    .fe_blank     (fe_blank),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_rx_data (ring_rx_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_tx_data (ring_tx_data),
    .ring_tx_frame(ring_tx_frame),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (35'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  longint checked = 0;
  longint words = 0;
  int unknowns = 0;
  int unsigned random_state = 32'h3C6E_F372;
  bit judging = 1'b0;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    forever begin
      #4.0;
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #16.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // control outputs of the block and of every partition, from the first edge in reset on

  logic [PARTITIONS-1:0] b_valid;
  logic [PARTITIONS-1:0] b_first;

  assign b_valid = {dut.u_chan3.b_valid, dut.u_chan2.b_valid, dut.u_chan1.b_valid, dut.u_chan0.b_valid};
  assign b_first = {dut.u_chan3.b_first, dut.u_chan2.b_first, dut.u_chan1.b_first, dut.u_chan0.b_first};

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) $error("cycle %0d: %s is %s", cycle, name, value);
  endtask

  always @(negedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown(stokes_valid)) unknown("stokes_valid", $sformatf("%b", stokes_valid));
      if ($isunknown(fe_diode_on)) unknown("fe_diode_on", $sformatf("%b", fe_diode_on));
      if ($isunknown(fe_blank)) unknown("fe_blank", $sformatf("%b", fe_blank));
      if ($isunknown(b_valid)) unknown("b_valid of u_chan3..u_chan0", $sformatf("%b", b_valid));
      if ($isunknown(b_first)) unknown("b_first of u_chan3..u_chan0", $sformatf("%b", b_first));
      if (stokes_valid === 1'b1) words++;
    end
    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'(random_word());
      adc_valid[k] = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (judging && $isunknown(ring_tx_frame)) unknown("ring_tx_frame", $sformatf("%b", ring_tx_frame));
  end

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] packet;
    logic [63:0] answer;
    int waited;
    packet = {1'b0, 7'(hop), 8'h80, address, data};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_rx_data = packet[63 - 8 * i -: 8];
      ring_rx_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
    waited = 0;
    while (ring_tx_frame !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    answer = 64'd0;
    for (int i = 0; i < 8; i++) begin
      answer = {answer[55:0], ring_tx_data};
      @(negedge ring_clk);
    end
    if (answer[63:48] !== 16'h8081) begin
      errors++;
      $error("write of %h to register %h at hop %0d was answered by %h", data, address, hop, answer);
    end
  endtask

  initial begin
    int frames;
    for (int k = 0; k < 4; k++) begin
      adc_data[k] = 16'd0;
      adc_valid[k] = 1'b0;
    end

    // both resets at their minimum lengths, from registers that hold unknown values
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge clk);
    judging = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * 32.0);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);

    // partitions running and one integration with its dump, on memories that were never written
    ring_write(0, 16'h0002, 32'd8);
    ring_write(0, 16'h0004, 32'd1);
    for (int hop = 1; hop <= PARTITIONS; hop++) ring_write(hop, 16'h0001, 32'h0000_0001);
    ring_write(0, 16'h0001, 32'h0000_0001);
    frames = 0;
    while (words < 2 * N && frames < DUMP_FRAMES_LIMIT) begin
      repeat (N) @(negedge clk);
      frames++;
    end
    repeat (N) @(negedge clk);
    if (words != 2 * N) begin
      errors++;
      $error("%0d Stokes words were sent within %0d frames, not the %0d of one dump", words, DUMP_FRAMES_LIMIT,
             2 * N);
    end
    $display("four-state: %0d cycles judged, %0d Stokes words seen, %0d unknown control outputs", checked, words,
             unknowns);
    if (errors == 0 && unknowns == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
