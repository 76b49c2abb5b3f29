module calib_round #(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      field
);

  logic signed [WIDTH-1:0] rounded;

  // half up to Q8.8, then the symmetric range so that 16'h8000 stays free
  assign rounded = (value + WIDTH'(8)) >>> 4;
  assign field   = (rounded > WIDTH'(32767)) ? 16'sd32767 : (rounded < -WIDTH'(32767)) ? -16'sd32767 : rounded[15:0];

endmodule
