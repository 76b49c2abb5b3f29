module fft_bf2ii #(
  parameter int DELAY    = 64,
  parameter int IN_WIDTH = 13,
  parameter bit ROTATE   = 1'b1
) (
  input  logic                    dp_clk,
  input  logic                    rst_n,
  input  logic                    in_first,
  input  logic [2*IN_WIDTH-1:0]   in_data,
  input  logic [2*IN_WIDTH-1:0]   delay_out,
  output logic [2*IN_WIDTH-1:0]   delay_in,
  output logic                    early_first,
  output logic                    out_first,
  output logic [23:0]             out_data
);

  localparam int COUNT_BITS = $clog2(4 * DELAY);
  localparam int SUM_WIDTH = IN_WIDTH + 2;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] phase;
  logic                  second_half;
  logic                  last_quarter;

  logic signed [IN_WIDTH-1:0]  in_re;
  logic signed [IN_WIDTH-1:0]  in_im;
  logic signed [IN_WIDTH-1:0]  held_re;
  logic signed [IN_WIDTH-1:0]  held_im;
  logic signed [SUM_WIDTH-1:0] operand_re;
  logic signed [SUM_WIDTH-1:0] operand_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] difference_re;
  logic signed [SUM_WIDTH-1:0] difference_im;
  logic signed [11:0]          scaled_sum_re;
  logic signed [11:0]          scaled_sum_im;
  logic signed [11:0]          scaled_difference_re;
  logic signed [11:0]          scaled_difference_im;

  function automatic logic signed [11:0] halve(logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] rounded;
    rounded = (value + SUM_WIDTH'(1)) >>> 1;
    if (rounded > SUM_WIDTH'(2047)) begin
      return 12'sd2047;
    end
    if (rounded < -SUM_WIDTH'(2048)) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  // block position
  assign phase = in_first ? '0 : count;
  assign second_half = phase[COUNT_BITS-2];
  assign last_quarter = ROTATE & phase[COUNT_BITS-1] & second_half;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= phase + 1'b1;
    end
  end

  // -j on the last quarter of the block
  assign in_re = in_data[2*IN_WIDTH-1:IN_WIDTH];
  assign in_im = in_data[IN_WIDTH-1:0];
  assign held_re = delay_out[2*IN_WIDTH-1:IN_WIDTH];
  assign held_im = delay_out[IN_WIDTH-1:0];

  assign operand_re = last_quarter ? SUM_WIDTH'(in_im) : SUM_WIDTH'(in_re);
  assign operand_im = last_quarter ? -SUM_WIDTH'(in_re) : SUM_WIDTH'(in_im);

  // butterfly, halved and saturated
  assign sum_re = SUM_WIDTH'(held_re) + operand_re;
  assign sum_im = SUM_WIDTH'(held_im) + operand_im;
  assign difference_re = SUM_WIDTH'(held_re) - operand_re;
  assign difference_im = SUM_WIDTH'(held_im) - operand_im;

  assign scaled_sum_re = halve(sum_re);
  assign scaled_sum_im = halve(sum_im);
  assign scaled_difference_re = halve(difference_re);
  assign scaled_difference_im = halve(difference_im);

  // the difference is halved before the delay, so the delay holds at most the input width
  assign delay_in = second_half ?
                    {IN_WIDTH'(scaled_difference_re), IN_WIDTH'(scaled_difference_im)} :
                    in_data;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data    <= '0;
      early_first <= 1'b0;
      out_first   <= 1'b0;
    end else begin
      out_data    <= second_half ? {scaled_sum_re, scaled_sum_im} : {held_re[11:0], held_im[11:0]};
      early_first <= (phase == COUNT_BITS'(DELAY - 1));
      out_first   <= (phase == COUNT_BITS'(DELAY));
    end
  end

endmodule
