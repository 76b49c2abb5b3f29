module sram_1p_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [47:0] a_din,
  output logic [47:0] a_dout
);

  logic        gclk;
  logic        request_rst_n;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_mem_addr;
  logic [47:0] a_mem_din;
  logic [47:0] a_mem_dout;

  sram_gate u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (a_en),
    .scan_en      (scan_en),
    .gclk         (gclk),
    .request_rst_n(request_rst_n)
  );

  sram_port #(.AW(8), .DW(48)) u_port_a (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .request_rst_n(request_rst_n),
    .test_mode    (test_mode),
    .en           (a_en),
    .we           (a_we),
    .addr         (a_addr),
    .din          (a_din),
    .dout         (a_dout),
    .mem_men      (a_men),
    .mem_wen      (a_wen),
    .mem_ren      (a_ren),
    .mem_addr     (a_mem_addr),
    .mem_din      (a_mem_din),
    .mem_dout     (a_mem_dout)
  );

  // bist inputs tied off, delay trim at 1 as the datasheet asks
  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK      (gclk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_mem_addr),
    .A_DIN      (a_mem_din),
    .A_DLY      (1'b1),
    .A_DOUT     (a_mem_dout),
    .A_BM       ({48{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

endmodule
