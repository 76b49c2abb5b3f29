module sram_port #(
  parameter int AW = 8,
  parameter int DW = 32
) (
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          request_rst_n,
  input  logic          test_mode,
  input  logic          en,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] din,
  output logic [DW-1:0] dout,
  output logic          mem_men,
  output logic          mem_wen,
  output logic          mem_ren,
  output logic [AW-1:0] mem_addr,
  output logic [DW-1:0] mem_din,
  input  logic [DW-1:0] mem_dout
);

  logic          en_q;
  logic          we_q;
  logic [AW-1:0] addr_q;
  logic [DW-1:0] din_q;

  // request registers, which drive the macro pins, so that only the enable is
  // cleared, and that by the gate's falling-edge copy of the reset
  always_ff @(posedge gclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= en;
    end
  end

  always_ff @(posedge gclk) begin
    we_q   <= we;
    addr_q <= addr;
    din_q  <= din;
  end

  // test_mode keeps scan values away from the array
  assign mem_men  = en_q & ~test_mode;
  assign mem_wen  = we_q;
  assign mem_ren  = ~we_q;
  assign mem_addr = addr_q;
  assign mem_din  = din_q;

  // read capture at the macro pins with no logic ahead of it, since the read
  // leaves only about 0.3 ns of the cycle; the macro holds its output between
  // reads, so capturing on every gated edge keeps the last read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= mem_dout;
    end
  end

endmodule
