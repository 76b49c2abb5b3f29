module fft_bf2i #(
  parameter int DELAY = 128
) (
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        in_first,
  input  logic [23:0] in_data,
  input  logic [25:0] delay_out,
  output logic [25:0] delay_in,
  output logic        out_first,
  output logic [25:0] out_data
);

  localparam int COUNT_BITS = $clog2(2 * DELAY);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] phase;
  logic                  second_half;

  logic signed [12:0] in_re;
  logic signed [12:0] in_im;
  logic signed [12:0] held_re;
  logic signed [12:0] held_im;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] difference_re;
  logic signed [12:0] difference_im;

  // block position
  assign phase = in_first ? '0 : count;
  assign second_half = phase[COUNT_BITS-1];

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= phase + 1'b1;
    end
  end

  // butterfly
  assign in_re = 13'(signed'(in_data[23:12]));
  assign in_im = 13'(signed'(in_data[11:0]));
  assign held_re = delay_out[25:13];
  assign held_im = delay_out[12:0];

  assign sum_re = held_re + in_re;
  assign sum_im = held_im + in_im;
  assign difference_re = held_re - in_re;
  assign difference_im = held_im - in_im;

  // first half fills the delay, second half returns the differences through it
  assign delay_in = second_half ? {difference_re, difference_im} : {in_re, in_im};

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_first <= 1'b0;
    end else begin
      out_data  <= second_half ? {sum_re, sum_im} : delay_out;
      out_first <= (phase == COUNT_BITS'(DELAY));
    end
  end

endmodule
