module calib_convert (
  input  logic signed [33:0] product,
  input  logic signed [9:0]  shift,
  output logic signed [20:0] wide
);

  localparam logic signed [20:0] WIDE_MAX = 21'sd1048575;
  localparam logic signed [20:0] WIDE_MIN = -21'sd1048576;

  logic signed [10:0] amount;
  logic [5:0]         distance;
  logic signed [54:0] scaled;
  logic               fits;

  // product * 2^shift as one right shift of product * 2^21, floored
  assign amount   = 11'sd21 - 11'(shift);
  assign distance = (amount > 11'sd55) ? 6'd55 : amount[5:0];
  assign scaled   = signed'({product, 21'b0}) >>> distance;
  assign fits     = (scaled[54:20] == '0) || (scaled[54:20] == '1);

  always_comb begin
    if (amount < 0) begin
      wide = (product == '0) ? '0 : (product[33] ? WIDE_MIN : WIDE_MAX);
    end else if (!fits) begin
      wide = product[33] ? WIDE_MIN : WIDE_MAX;
    end else begin
      wide = scaled[20:0];
    end
  end

endmodule
