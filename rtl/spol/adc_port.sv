module adc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc0_data,
  input  logic        adc0_valid,
  input  logic [15:0] adc1_data,
  input  logic        adc1_valid,
  input  logic [15:0] adc2_data,
  input  logic        adc2_valid,
  input  logic [15:0] adc3_data,
  input  logic        adc3_valid,
  output logic [16:0] stream0,
  output logic [16:0] stream1,
  output logic [16:0] stream2,
  output logic [16:0] stream3
);

  // {valid, data} of each stream, straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream0 <= '0;
      stream1 <= '0;
      stream2 <= '0;
      stream3 <= '0;
    end else begin
      stream0 <= {adc0_valid, adc0_data};
      stream1 <= {adc1_valid, adc1_data};
      stream2 <= {adc2_valid, adc2_data};
      stream3 <= {adc3_valid, adc3_data};
    end
  end

endmodule
