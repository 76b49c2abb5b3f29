module fft #(
  parameter int FFT_LEN = 256
) (
  input  logic        clk,
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mem_run,
  input  logic        in_first,
  input  logic [23:0] in_data,
  output logic [23:0] out_data
);

  localparam int LOG2_LEN = $clog2(FFT_LEN);
  localparam int RADIX4_STAGES = LOG2_LEN / 2;
  localparam bit RADIX2_STAGE = (LOG2_LEN % 2) == 1;

  logic [23:0] stage_data [RADIX4_STAGES+1];
  logic        stage_first [RADIX4_STAGES+1];

  assign stage_data[0] = in_data;
  assign stage_first[0] = in_first;

  for (genvar s = 0; s < RADIX4_STAGES; s++) begin : g_stage
    localparam int LENGTH = FFT_LEN >> (2 * s);

    logic [25:0] first_delay_in;
    logic [25:0] first_delay_out;
    logic [25:0] first_data;
    logic        first_first;
    logic [25:0] second_delay_in;
    logic [25:0] second_delay_out;
    logic [23:0] second_data;
    logic        second_first;
    logic        second_early_first;

    // first butterfly, its delay in the sram for the first stage
    if (s == 0) begin : g_sram
      fft_sram_delay #(
        .WIDTH(26),
        .DEPTH(LENGTH / 2)
      ) u_delay (
        .clk      (clk),
        .dp_clk   (dp_clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .mem_run  (mem_run),
        .in_data  (first_delay_in),
        .out_data (first_delay_out)
      );
    end else begin : g_flops
      fft_delay #(
        .WIDTH(26),
        .DEPTH(LENGTH / 2)
      ) u_delay (
        .dp_clk  (dp_clk),
        .rst_n   (rst_n),
        .in_data (first_delay_in),
        .out_data(first_delay_out)
      );
    end

    fft_bf2i #(
      .DELAY(LENGTH / 2)
    ) u_bf2i (
      .dp_clk   (dp_clk),
      .rst_n    (rst_n),
      .in_first (stage_first[s]),
      .in_data  (stage_data[s]),
      .delay_out(first_delay_out),
      .delay_in (first_delay_in),
      .out_first(first_first),
      .out_data (first_data)
    );

    // second butterfly
    fft_delay #(
      .WIDTH(26),
      .DEPTH(LENGTH / 4)
    ) u_delay (
      .dp_clk  (dp_clk),
      .rst_n   (rst_n),
      .in_data (second_delay_in),
      .out_data(second_delay_out)
    );

    fft_bf2ii #(
      .DELAY   (LENGTH / 4),
      .IN_WIDTH(13),
      .ROTATE  (1'b1)
    ) u_bf2ii (
      .dp_clk     (dp_clk),
      .rst_n      (rst_n),
      .in_first   (first_first),
      .in_data    (first_data),
      .delay_out  (second_delay_out),
      .delay_in   (second_delay_in),
      .early_first(second_early_first),
      .out_first  (second_first),
      .out_data   (second_data)
    );

    // twiddle, none after a 4-point stage
    if (LENGTH > 4) begin : g_twiddle
      fft_twiddle #(
        .LENGTH(LENGTH)
      ) u_twiddle (
        .dp_clk     (dp_clk),
        .rst_n      (rst_n),
        .early_first(second_early_first),
        .in_data    (second_data),
        .out_first  (stage_first[s+1]),
        .out_data   (stage_data[s+1])
      );
    end else begin : g_last
      assign stage_first[s+1] = second_first;
      assign stage_data[s+1] = second_data;
    end
  end

  // closing radix-2 stage
  if (RADIX2_STAGE) begin : g_radix2
    logic [23:0] delay_in;
    logic [23:0] delay_out;

    fft_delay #(
      .WIDTH(24),
      .DEPTH(1)
    ) u_delay (
      .dp_clk  (dp_clk),
      .rst_n   (rst_n),
      .in_data (delay_in),
      .out_data(delay_out)
    );

    fft_bf2ii #(
      .DELAY   (1),
      .IN_WIDTH(12),
      .ROTATE  (1'b0)
    ) u_bf2 (
      .dp_clk     (dp_clk),
      .rst_n      (rst_n),
      .in_first   (stage_first[RADIX4_STAGES]),
      .in_data    (stage_data[RADIX4_STAGES]),
      .delay_out  (delay_out),
      .delay_in   (delay_in),
      .early_first(),
      .out_first  (),
      .out_data   (out_data)
    );
  end else begin : g_output
    assign out_data = stage_data[RADIX4_STAGES];
  end

endmodule
