module sram_port #(
  parameter int AW = 8,
  parameter int DW = 32
) (
  input  logic          gclk,
  input  logic          rst_n,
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
  logic          read_done;

  // request registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      en_q   <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= '0;
      din_q  <= '0;
    end else begin
      en_q   <= en;
      we_q   <= we;
      addr_q <= addr;
      din_q  <= din;
    end
  end

  // test_mode keeps scan values away from the array
  assign mem_men  = en_q & ~test_mode;
  assign mem_wen  = we_q;
  assign mem_ren  = ~we_q;
  assign mem_addr = addr_q;
  assign mem_din  = din_q;

  // read capture at the macro pins
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      dout      <= '0;
    end else begin
      read_done <= mem_men & ~we_q;
      if (read_done) begin
        dout <= mem_dout;
      end
    end
  end

endmodule
