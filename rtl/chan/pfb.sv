module pfb (
  input  logic        clk,
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_read,
  input  logic [7:0]  in_branch,
  input  logic        in_first,
  input  logic [15:0] in_data,
  input  logic        coef_en,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [47:0] coef_wdata,
  output logic [47:0] coef_rdata,
  output logic        out_first,
  output logic [23:0] out_data
);

  localparam int TAPS = 4;

  logic [2:0]        read_d;
  logic [7:0]        branch_d [3];
  logic [15:0]       sample_d [3];
  logic [4:0]        first_d;
  logic [31:0]       history_near;
  logic [15:0]       history_far;
  logic [15:0]       window [TAPS];
  logic signed [11:0] tap [TAPS];
  logic signed [7:0]  window_i [TAPS];
  logic signed [7:0]  window_q [TAPS];
  logic signed [19:0] product_i [TAPS];
  logic signed [19:0] product_q [TAPS];
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  // alignment with the three-cycle memory read
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d   <= '0;
      first_d  <= '0;
      for (int i = 0; i < 3; i++) begin
        branch_d[i] <= '0;
        sample_d[i] <= '0;
      end
    end else begin
      read_d      <= {read_d[1:0], in_read};
      first_d     <= {first_d[3:0], in_first};
      branch_d[0] <= in_branch;
      sample_d[0] <= in_data;
      for (int i = 1; i < 3; i++) begin
        branch_d[i] <= branch_d[i-1];
        sample_d[i] <= sample_d[i-1];
      end
    end
  end

  // history: read at the branch, rewritten three cycles later through port b
  sram_2p_256x32 u_history_near (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (in_read),
    .a_we     (1'b0),
    .a_addr   (in_branch),
    .a_din    ('0),
    .a_dout   (history_near),
    .b_en     (read_d[2]),
    .b_we     (1'b1),
    .b_addr   (branch_d[2]),
    .b_din    ({sample_d[2], history_near[31:16]}),
    .b_dout   ()
  );

  sram_2p_256x16 u_history_far (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (in_read),
    .a_we     (1'b0),
    .a_addr   (in_branch),
    .a_din    ('0),
    .a_dout   (history_far),
    .b_en     (read_d[2]),
    .b_we     (1'b1),
    .b_addr   (branch_d[2]),
    .b_din    (history_near[15:0]),
    .b_dout   ()
  );

  // coefficients: the ring gets the port only while no frame runs
  sram_1p_256x48 u_coefficients (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (in_read | coef_en),
    .a_we     (coef_we & ~in_read),
    .a_addr   (in_read ? in_branch : coef_addr),
    .a_din    (coef_wdata),
    .a_dout   (coef_rdata)
  );

  // products
  assign window[0] = sample_d[2];
  assign window[1] = history_near[31:16];
  assign window[2] = history_near[15:0];
  assign window[3] = history_far;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign tap[t]      = coef_rdata[12*t +: 12];
    assign window_i[t] = window[t][15:8];
    assign window_q[t] = window[t][7:0];
  end

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product_i[t] <= '0;
        product_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product_i[t] <= tap[t] * window_i[t];
        product_q[t] <= tap[t] * window_q[t];
      end
    end
  end

  // sum, round and scale by 2^-10
  assign sum_i = 22'(product_i[0]) + 22'(product_i[1]) + 22'(product_i[2]) + 22'(product_i[3]) + 22'sd512;
  assign sum_q = 22'(product_q[0]) + 22'(product_q[1]) + 22'(product_q[2]) + 22'(product_q[3]) + 22'sd512;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {sum_i[21:10], sum_q[21:10]};
    end
  end

  assign out_first = first_d[4];

endmodule
