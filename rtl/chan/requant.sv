module requant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] in_data,
  input  logic [2:0]  shift,
  output logic [15:0] out_data
);

  // (v + 2^(s-1)) >>> s is computed as ((2v >>> s) + 1) >>> 1, which puts the
  // shifter ahead of a short increment instead of behind a full adder
  function automatic logic [7:0] reduce(logic signed [11:0] value, logic [2:0] amount);
    logic signed [12:0] shifted;
    logic signed [12:0] rounded;
    shifted = {value, 1'b0};
    shifted = shifted >>> amount;
    rounded = (shifted + 13'sd1) >>> 1;
    if (rounded > 13'sd127) begin
      return 8'sd127;
    end
    if (rounded < -13'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {reduce(in_data[23:12], shift), reduce(in_data[11:0], shift)};
    end
  end

endmodule
