module calib_align (
  input  logic signed [16:0] mantissa_a,
  input  logic signed [9:0]  exponent_a,
  input  logic signed [16:0] mantissa_b,
  input  logic signed [9:0]  exponent_b,
  output logic signed [16:0] aligned_a,
  output logic signed [16:0] aligned_b,
  output logic signed [9:0]  exponent
);

  logic signed [9:0] shift_a;
  logic signed [9:0] shift_b;

  assign exponent = (exponent_a > exponent_b) ? exponent_a : exponent_b;
  assign shift_a  = exponent - exponent_a;
  assign shift_b  = exponent - exponent_b;

  // a shift past the mantissa leaves only its sign
  assign aligned_a = mantissa_a >>> ((shift_a > 10'sd16) ? 5'd17 : 5'(shift_a));
  assign aligned_b = mantissa_b >>> ((shift_b > 10'sd16) ? 5'd17 : 5'(shift_b));

endmodule
