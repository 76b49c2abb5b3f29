module fft_delay #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 64
) (
  input  logic             dp_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] taps [DEPTH];

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        taps[i] <= '0;
      end
    end else begin
      taps[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        taps[i] <= taps[i-1];
      end
    end
  end

  assign out_data = taps[DEPTH-1];

endmodule
