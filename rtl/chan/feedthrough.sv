module feedthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] ft_s_in,
  output logic [17:0] ft_s_out,
  input  logic [17:0] ft_b_in,
  output logic [17:0] ft_b_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_s_out <= '0;
      ft_b_out <= '0;
    end else begin
      ft_s_out <= ft_s_in;
      ft_b_out <= ft_b_in;
    end
  end

endmodule
