module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        ring_rst_n_raw,
  input  logic        test_mode,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  output logic [7:0]  tx_data,
  output logic        tx_frame,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_refused,
  input  logic [31:0] resp_rdata
);

  logic        req;
  logic        ack;
  logic        request_sync;
  logic        ack_sync;
  logic        ring_active;
  logic        core_active;
  logic        held_refused;
  logic [31:0] held_rdata;

  // crossings into clk
  sync_2ff u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (request_sync)
  );

  sync_2ff u_sync_ring_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_rst_n_raw),
    .q    (ring_active)
  );

  // crossings into ring_clk
  sync_2ff u_sync_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  sync_2ff u_sync_core_reset (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_rst_n_raw),
    .q    (core_active)
  );

  ring_link u_link (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .tx_data     (tx_data),
    .tx_frame    (tx_frame),
    .core_active (core_active),
    .ack         (ack_sync),
    .req         (req),
    .held_write  (req_write),
    .held_addr   (req_addr),
    .held_wdata  (req_wdata),
    .held_refused(held_refused),
    .held_rdata  (held_rdata)
  );

  ring_core_side u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request_sync),
    .ring_active (ring_active),
    .ack         (ack),
    .req_valid   (req_valid),
    .resp_valid  (resp_valid),
    .resp_refused(resp_refused),
    .resp_rdata  (resp_rdata),
    .held_refused(held_refused),
    .held_rdata  (held_rdata)
  );

endmodule
