module xcorr #(
  parameter int FFT_LEN = spol_pkg::FFT_LEN
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        x_data,
  input  logic               x_valid,
  input  logic               x_first,
  input  logic [15:0]        y_data,
  input  logic               y_valid,
  input  logic               y_first,
  input  logic               tag_half,
  input  logic               tag_integrate,
  input  logic               tag_last,
  output logic               bin_valid,
  output logic               bin_integrate,
  output logic               bin_first,
  output logic               bin_last,
  output logic               bin_half,
  output logic               bin_last_spectrum,
  output logic [7:0]         bin_addr,
  output logic [15:0]        prod_xx,
  output logic [15:0]        prod_yy,
  output logic signed [16:0] prod_xyr,
  output logic signed [16:0] prod_xyi,
  output logic               mismatch
);

  localparam int POSITION_BITS = $clog2(FFT_LEN);

  logic [POSITION_BITS-1:0] next_position;
  logic [POSITION_BITS-1:0] position;
  logic [2:0]               tags;
  logic [2:0]               tags_held;

  logic        accumulate;
  logic [1:0]  accumulate_held;
  logic [15:0] x_delay [2];
  logic [15:0] y_delay [2];

  logic signed [7:0] x_real;
  logic signed [7:0] x_imag;
  logic signed [7:0] y_real;
  logic signed [7:0] y_imag;

  logic signed [15:0] x_real_square;
  logic signed [15:0] x_imag_square;
  logic signed [15:0] y_real_square;
  logic signed [15:0] y_imag_square;
  logic signed [15:0] real_real;
  logic signed [15:0] imag_imag;
  logic signed [15:0] imag_real;
  logic signed [15:0] real_imag;

  // bin position and spectrum tags, both taken from the X partition's first bin. The tags
  // last one spectrum period, so bins that no first bin announced are never integrated.
  assign position = x_first ? '0 : next_position;
  assign tags     = x_first ? {tag_half, tag_integrate, tag_last} : tags_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      tags_held     <= '0;
    end else begin
      next_position <= position + 1'b1;
      tags_held     <= bin_last ? '0 : tags;
    end
  end

  assign bin_valid         = x_valid & y_valid;
  assign bin_integrate     = tags[1];
  assign bin_first         = position == '0;
  assign bin_last          = position == POSITION_BITS'(FFT_LEN - 1);
  assign bin_half          = tags[2];
  assign bin_last_spectrum = tags[0];
  assign bin_addr          = 8'(position);

  // the accumulator read takes three cycles, so the samples wait two and the products one.
  // The data registers load only for bins that are accumulated.
  assign accumulate = bin_valid & bin_integrate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_held <= '0;
      x_delay[0]      <= '0;
      x_delay[1]      <= '0;
      y_delay[0]      <= '0;
      y_delay[1]      <= '0;
    end else begin
      accumulate_held <= {accumulate_held[0], accumulate};
      if (accumulate) begin
        x_delay[0] <= x_data;
        y_delay[0] <= y_data;
      end
      if (accumulate_held[0]) begin
        x_delay[1] <= x_delay[0];
        y_delay[1] <= y_delay[0];
      end
    end
  end

  assign x_real = x_delay[1][15:8];
  assign x_imag = x_delay[1][7:0];
  assign y_real = y_delay[1][15:8];
  assign y_imag = y_delay[1][7:0];

  assign x_real_square = x_real * x_real;
  assign x_imag_square = x_imag * x_imag;
  assign y_real_square = y_real * y_real;
  assign y_imag_square = y_imag * y_imag;
  assign real_real     = x_real * y_real;
  assign imag_imag     = x_imag * y_imag;
  assign imag_real     = x_imag * y_real;
  assign real_imag     = x_real * y_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_xx  <= '0;
      prod_yy  <= '0;
      prod_xyr <= '0;
      prod_xyi <= '0;
    end else if (accumulate_held[1]) begin
      prod_xx  <= 16'(x_real_square) + 16'(x_imag_square);
      prod_yy  <= 16'(y_real_square) + 16'(y_imag_square);
      prod_xyr <= 17'(real_real) + 17'(imag_imag);
      prod_xyi <= 17'(imag_real) - 17'(real_imag);
    end
  end

  // the two partitions of a sub-band disagree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= (x_valid ^ y_valid) | (x_first ^ y_first);
    end
  end

endmodule
