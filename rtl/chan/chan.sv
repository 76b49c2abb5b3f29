module chan #(
  parameter int FFT_LEN = spol_pkg::FFT_LEN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] s_data,
  input  logic        s_valid,
  input  logic        s_sync,
  output logic [15:0] b_data,
  output logic        b_valid,
  output logic        b_first,
  input  logic [17:0] ft_s_in,
  output logic [17:0] ft_s_out,
  input  logic [17:0] ft_b_in,
  output logic [17:0] ft_b_out,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  localparam int PFB_LATENCY = 5;
  localparam int PIPE_LATENCY = PFB_LATENCY + fft_pkg::latency(FFT_LEN);

  logic        core_rst_n;
  logic        ring_rst_n_sync;
  logic [15:0] s_data_q;
  logic        s_valid_q;
  logic        s_sync_q;
  logic        dp_clk;
  logic        dp_enable;
  logic [7:0]  branch;
  logic        frame_read;
  logic        coef_busy;
  logic        running;
  logic        damaged;
  logic [2:0]  spectrum_shift;
  logic        ctrl_run;
  logic [2:0]  ctrl_shift;
  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [47:0] coef_wdata;
  logic [47:0] coef_rdata;
  logic        filter_first;
  logic [23:0] filter_data;
  logic [23:0] fft_data;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_refused;
  logic [31:0] resp_rdata;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  // stream input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_data_q  <= '0;
      s_valid_q <= 1'b0;
      s_sync_q  <= 1'b0;
    end else begin
      s_data_q  <= s_data;
      s_valid_q <= s_valid;
      s_sync_q  <= s_sync;
    end
  end

  feedthrough u_feedthrough (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .ft_s_in (ft_s_in),
    .ft_s_out(ft_s_out),
    .ft_b_in (ft_b_in),
    .ft_b_out(ft_b_out)
  );

  // run control and output frame timing
  chan_ctrl #(
    .FFT_LEN     (FFT_LEN),
    .PIPE_LATENCY(PIPE_LATENCY)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_sync       (s_sync_q),
    .in_valid      (s_valid_q),
    .ctrl_run      (ctrl_run),
    .ctrl_shift    (ctrl_shift),
    .branch        (branch),
    .frame_read    (frame_read),
    .dp_enable     (dp_enable),
    .coef_busy     (coef_busy),
    .running       (running),
    .damaged       (damaged),
    .spectrum_shift(spectrum_shift),
    .b_valid       (b_valid),
    .b_first       (b_first)
  );

  clock_gate u_dp_gate (
    .clk    (clk),
    .enable (dp_enable),
    .scan_en(scan_en),
    .gclk   (dp_clk)
  );

  // datapath
  pfb u_pfb (
    .clk       (clk),
    .dp_clk    (dp_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_read   (frame_read),
    .in_branch (branch),
    .in_first  (s_sync_q),
    .in_data   (s_data_q),
    .coef_en   (coef_en),
    .coef_we   (coef_we),
    .coef_addr (coef_addr),
    .coef_wdata(coef_wdata),
    .coef_rdata(coef_rdata),
    .out_first (filter_first),
    .out_data  (filter_data)
  );

  fft #(
    .FFT_LEN(FFT_LEN)
  ) u_fft (
    .clk      (clk),
    .dp_clk   (dp_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .mem_run  (dp_enable),
    .in_first (filter_first),
    .in_data  (filter_data),
    .out_data (fft_data)
  );

  requant u_requant (
    .clk     (dp_clk),
    .rst_n   (core_rst_n),
    .in_data (fft_data),
    .shift   (spectrum_shift),
    .out_data(b_data)
  );

  // registers
  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_rst_n_raw(rst_n),
    .ring_rst_n_raw(ring_rst_n),
    .test_mode     (test_mode),
    .rx_data       (ring_rx_data),
    .rx_frame      (ring_rx_frame),
    .tx_data       (ring_tx_data),
    .tx_frame      (ring_tx_frame),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_refused  (resp_refused),
    .resp_rdata    (resp_rdata)
  );

  chan_regs #(
    .FFT_LEN(FFT_LEN)
  ) u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .resp_valid  (resp_valid),
    .resp_refused(resp_refused),
    .resp_rdata  (resp_rdata),
    .running     (running),
    .coef_busy   (coef_busy),
    .damaged     (damaged),
    .ctrl_run    (ctrl_run),
    .ctrl_shift  (ctrl_shift),
    .coef_en     (coef_en),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
