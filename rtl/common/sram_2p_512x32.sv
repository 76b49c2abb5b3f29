module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout
);

  logic        gclk;
  logic        request_rst_n;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_mem_addr;
  logic [31:0] a_mem_din;
  logic [31:0] a_mem_dout;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_mem_addr;
  logic [31:0] b_mem_din;
  logic [31:0] b_mem_dout;

  sram_gate u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (a_en | b_en),
    .scan_en      (scan_en),
    .gclk         (gclk),
    .request_rst_n(request_rst_n)
  );

  sram_port #(.AW(9), .DW(32)) u_port_a (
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

  sram_port #(.AW(9), .DW(32)) u_port_b (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .request_rst_n(request_rst_n),
    .test_mode    (test_mode),
    .en           (b_en),
    .we           (b_we),
    .addr         (b_addr),
    .din          (b_din),
    .dout         (b_dout),
    .mem_men      (b_men),
    .mem_wen      (b_wen),
    .mem_ren      (b_ren),
    .mem_addr     (b_mem_addr),
    .mem_din      (b_mem_din),
    .mem_dout     (b_mem_dout)
  );

  // bist inputs tied off, delay trim at 1 as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK      (gclk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_mem_addr),
    .A_DIN      (a_mem_din),
    .A_DLY      (1'b1),
    .A_DOUT     (a_mem_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (gclk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (b_mem_addr),
    .B_DIN      (b_mem_din),
    .B_DLY      (1'b1),
    .B_DOUT     (b_mem_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

endmodule
