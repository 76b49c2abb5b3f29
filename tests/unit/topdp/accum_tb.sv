module accum_tb #(
  parameter int N = 64
);

  localparam int RECORDS = 65536;

  localparam logic [7:0] OP_DRIVE = 8'd1;
  localparam logic [7:0] OP_POKE  = 8'd2;
  localparam logic [7:0] OP_DUMP  = 8'd3;
  localparam logic [7:0] OP_CLEAR = 8'd4;
  localparam logic [7:0] OP_CHECK = 8'd5;
  localparam logic [7:0] OP_END   = 8'd6;

  logic               clk;
  logic               rst_n;
  logic [15:0]        x_data;
  logic               x_valid;
  logic               x_first;
  logic [15:0]        y_data;
  logic               y_valid;
  logic               y_first;
  logic               tag_half;
  logic               tag_integrate;
  logic               tag_last;
  logic               bin_valid;
  logic               bin_integrate;
  logic               bin_first;
  logic               bin_last;
  logic               bin_half;
  logic               bin_last_spectrum;
  logic [7:0]         bin_addr;
  logic [15:0]        prod_xx;
  logic [15:0]        prod_yy;
  logic signed [16:0] prod_xyr;
  logic signed [16:0] prod_xyi;
  logic               mismatch;
  logic               dump_rd;
  logic [7:0]         dump_addr;
  logic               dump_clear;
  logic [255:0]       dump_sums;
  logic [15:0]        n_on;
  logic [15:0]        n_off;
  logic               overflow;
  logic               spectrum_done;
  logic               integration_done;

  logic [287:0] records [RECORDS];
  string        folder;
  int           passed;
  int           failed;
  int           corrupt;
  int           cycle;

  xcorr #(.FFT_LEN(N)) u_xcorr (
    .clk              (clk),
    .rst_n            (rst_n),
    .x_data           (x_data),
    .x_valid          (x_valid),
    .x_first          (x_first),
    .y_data           (y_data),
    .y_valid          (y_valid),
    .y_first          (y_first),
    .tag_half         (tag_half),
    .tag_integrate    (tag_integrate),
    .tag_last         (tag_last),
    .bin_valid        (bin_valid),
    .bin_integrate    (bin_integrate),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_half         (bin_half),
    .bin_last_spectrum(bin_last_spectrum),
    .bin_addr         (bin_addr),
    .prod_xx          (prod_xx),
    .prod_yy          (prod_yy),
    .prod_xyr         (prod_xyr),
    .prod_xyi         (prod_xyi),
    .mismatch         (mismatch)
  );

  accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .bin_valid        (bin_valid),
    .bin_integrate    (bin_integrate),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_half         (bin_half),
    .bin_last_spectrum(bin_last_spectrum),
    .bin_addr         (bin_addr),
    .prod_xx          (prod_xx),
    .prod_yy          (prod_yy),
    .prod_xyr         (prod_xyr),
    .prod_xyi         (prod_xyi),
    .dump_rd          (dump_rd),
    .dump_addr        (dump_addr),
    .dump_clear       (dump_clear),
    .dump_sums        (dump_sums),
    .n_on             (n_on),
    .n_off            (n_off),
    .overflow         (overflow),
    .spectrum_done    (spectrum_done),
    .integration_done (integration_done)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s expected %0h, seen %0h", cycle, what, expected, seen);
    end
  endtask

  task automatic idle_inputs();
    x_data        = '0;
    x_valid       = 1'b0;
    x_first       = 1'b0;
    y_data        = '0;
    y_valid       = 1'b0;
    y_first       = 1'b0;
    tag_half      = 1'b0;
    tag_integrate = 1'b0;
    tag_last      = 1'b0;
    dump_rd       = 1'b0;
    dump_addr     = '0;
    dump_clear    = 1'b0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    #1;
    idle_inputs();
  endtask

  task automatic check_pulses(input logic [3:0] expected);
    #2;
    check("mismatch", 64'(mismatch), 64'(expected[0]));
    check("overflow", 64'(overflow), 64'(expected[1]));
    check("spectrum_done", 64'(spectrum_done), 64'(expected[2]));
    check("integration_done", 64'(integration_done), 64'(expected[3]));
  endtask

  task automatic poke(input logic [287:0] entry);
    logic [8:0] address;
    address = {entry[136], entry[135:128]};
    u_accum.u_xx.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]  = entry[127:96];
    u_accum.u_yy.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]  = entry[95:64];
    u_accum.u_xyr.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = entry[63:32];
    u_accum.u_xyi.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = entry[31:0];
  endtask

  task automatic dump(input logic [287:0] entry);
    logic [7:0] mask;
    mask = entry[263:256];
    next_cycle();
    dump_rd   = 1'b1;
    dump_addr = entry[271:264];
    check_pulses('0);
    repeat (3) begin
      next_cycle();
      check_pulses('0);
    end
    for (int k = 0; k < 8; k++) begin
      if (mask[7-k]) begin
        check($sformatf("position %0d word %0d", entry[271:264], k), 64'(dump_sums[255-32*k -: 32]),
              64'(entry[255-32*k -: 32]));
      end
    end
  endtask

  initial begin
    passed  = 0;
    failed  = 0;
    cycle   = 0;
    corrupt = 0;
    void'($value$plusargs("corrupt=%d", corrupt));
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/accum_program.hex"}, records);
    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < RECORDS; index++) begin
      logic [287:0] entry;
      entry = records[index];
      if (corrupt != 0 && entry[287:280] == OP_CHECK) begin
        entry[0] = ~entry[0];
        corrupt  = 0;
      end
      case (entry[287:280])
        OP_DRIVE: begin
          next_cycle();
          {tag_last, tag_integrate, tag_half, y_first, y_valid, x_first, x_valid} = entry[38:32];
          x_data = entry[31:16];
          y_data = entry[15:0];
          check_pulses(entry[51:48]);
        end
        OP_POKE: begin
          poke(entry);
        end
        OP_DUMP: begin
          dump(entry);
        end
        OP_CLEAR: begin
          next_cycle();
          dump_clear = 1'b1;
          check_pulses('0);
          next_cycle();
          check_pulses('0);
        end
        OP_CHECK: begin
          check("n_off", 64'(n_off), 64'(entry[15:0]));
          check("n_on", 64'(n_on), 64'(entry[31:16]));
        end
        OP_END: begin
          break;
        end
        default: begin
          $error("record %0d: unknown operation %0h", index, entry[287:280]);
          failed++;
          break;
        end
      endcase
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
