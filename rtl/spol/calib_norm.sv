module calib_norm #(
  parameter int WIDTH = 49
) (
  input  logic signed [WIDTH-1:0] value_a,
  input  logic signed [WIDTH-1:0] value_b,
  output logic signed [16:0]      mantissa_a,
  output logic signed [16:0]      mantissa_b,
  output logic signed [9:0]       exponent
);

  localparam int LENGTH_BITS = $clog2(WIDTH + 1);

  logic [WIDTH-1:0]       folded;
  logic [LENGTH_BITS-1:0] length;

  logic signed [WIDTH+15:0] shifted_a;
  logic signed [WIDTH+15:0] shifted_b;

  // significant bits of the larger value, sign bits left out
  assign folded = (value_a ^ {WIDTH{value_a[WIDTH-1]}}) | (value_b ^ {WIDTH{value_b[WIDTH-1]}});

  always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (folded[i]) begin
        length = LENGTH_BITS'(i + 1);
      end
    end
  end

  assign shifted_a  = signed'({value_a, 16'b0}) >>> length;
  assign shifted_b  = signed'({value_b, 16'b0}) >>> length;
  assign mantissa_a = shifted_a[16:0];
  assign mantissa_b = shifted_b[16:0];
  assign exponent   = 10'(length) - 10'sd16;

endmodule
