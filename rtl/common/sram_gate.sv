module sram_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic scan_en,
  output logic gclk
);

  logic request_d1;
  logic request_d2;

  // the gate stays open for the register, macro and capture edges of a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_d1 <= 1'b0;
      request_d2 <= 1'b0;
    end else begin
      request_d1 <= request;
      request_d2 <= request_d1;
    end
  end

  clock_gate u_gate (
    .clk    (clk),
    .enable (request | request_d1 | request_d2),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

endmodule
