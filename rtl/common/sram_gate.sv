module sram_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic scan_en,
  output logic gclk,
  output logic request_rst_n
);

  logic request_d1;
  logic request_d2;

  // The core reset asserts at any time. It reaches the request registers only
  // at the falling edge, so that no macro pin and no gate enable changes near
  // a rising edge, and a request that it catches is dropped before its macro edge.
  always_ff @(negedge clk) begin
    request_rst_n <= rst_n;
  end

  // the gate stays open for the register, macro and capture edges of a request
  always_ff @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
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
