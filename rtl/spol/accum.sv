module accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bin_valid,
  input  logic               bin_integrate,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic               bin_half,
  input  logic               bin_last_spectrum,
  input  logic [7:0]         bin_addr,
  input  logic [15:0]        prod_xx,
  input  logic [15:0]        prod_yy,
  input  logic signed [16:0] prod_xyr,
  input  logic signed [16:0] prod_xyi,
  input  logic               dump_rd,
  input  logic [7:0]         dump_addr,
  input  logic               dump_clear,
  output logic [255:0]       dump_sums,
  output logic [15:0]        n_on,
  output logic [15:0]        n_off,
  output logic               overflow,
  output logic               spectrum_done,
  output logic               integration_done
);

  localparam int STAGES = 3;

  logic       accumulate;
  logic       whole;
  logic       whole_held;
  logic [1:0] fresh;
  logic       overwrite;
  logic       read;

  logic       write_pipe     [STAGES];
  logic       overwrite_pipe [STAGES];
  logic [8:0] address_pipe   [STAGES];
  logic       done_pipe      [STAGES+1];

  logic        [31:0] xx_sum;
  logic        [31:0] yy_sum;
  logic signed [31:0] xyr_sum;
  logic signed [31:0] xyi_sum;
  logic        [31:0] xx_a;
  logic        [31:0] xx_b;
  logic        [31:0] yy_a;
  logic        [31:0] yy_b;
  logic        [31:0] xyr_a;
  logic        [31:0] xyr_b;
  logic        [31:0] xyi_a;
  logic        [31:0] xyi_b;
  logic        [3:0]  saturated;

  logic       a_en;
  logic       a_we;
  logic [8:0] a_addr;
  logic       b_en;
  logic       b_we;
  logic [8:0] b_addr;

  // spectrum bookkeeping at the correlator output
  assign accumulate = bin_valid & bin_integrate;
  assign whole      = accumulate & (bin_first | whole_held);
  assign overwrite  = fresh[bin_half];
  assign read       = accumulate & ~overwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_held    <= 1'b0;
      fresh         <= 2'b11;
      n_on          <= '0;
      n_off         <= '0;
      spectrum_done <= 1'b0;
    end else begin
      whole_held    <= whole;
      spectrum_done <= bin_last & whole;
      if (dump_clear) begin
        fresh <= 2'b11;
        n_on  <= '0;
        n_off <= '0;
      end else if (bin_last && whole) begin
        fresh[bin_half] <= 1'b0;
        if (bin_half && n_on != 16'hFFFF) begin
          n_on <= n_on + 1'b1;
        end
        if (!bin_half && n_off != 16'hFFFF) begin
          n_off <= n_off + 1'b1;
        end
      end
    end
  end

  // request, macro and capture cycles of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        write_pipe[i]     <= 1'b0;
        overwrite_pipe[i] <= 1'b0;
        address_pipe[i]   <= '0;
      end
      for (int i = 0; i <= STAGES; i++) begin
        done_pipe[i] <= 1'b0;
      end
    end else begin
      write_pipe[0]     <= accumulate;
      overwrite_pipe[0] <= overwrite;
      address_pipe[0]   <= {bin_half, bin_addr};
      done_pipe[0]      <= bin_last & bin_last_spectrum;
      for (int i = 1; i < STAGES; i++) begin
        write_pipe[i]     <= write_pipe[i-1];
        overwrite_pipe[i] <= overwrite_pipe[i-1];
        address_pipe[i]   <= address_pipe[i-1];
      end
      for (int i = 1; i <= STAGES; i++) begin
        done_pipe[i] <= done_pipe[i-1];
      end
    end
  end

  // the last write of the integration is in the macro one cycle after its request
  assign integration_done = done_pipe[STAGES];

  // saturating sums
  always_comb begin
    logic [32:0]        xx_wide;
    logic [32:0]        yy_wide;
    logic signed [32:0] xyr_wide;
    logic signed [32:0] xyi_wide;

    xx_wide  = {1'b0, xx_a} + 33'(prod_xx);
    yy_wide  = {1'b0, yy_a} + 33'(prod_yy);
    xyr_wide = 33'(signed'(xyr_a)) + 33'(prod_xyr);
    xyi_wide = 33'(signed'(xyi_a)) + 33'(prod_xyi);

    saturated[0] = xx_wide[32];
    saturated[1] = yy_wide[32];
    saturated[2] = xyr_wide[32] != xyr_wide[31];
    saturated[3] = xyi_wide[32] != xyi_wide[31];

    if (overwrite_pipe[STAGES-1]) begin
      xx_sum  = 32'(prod_xx);
      yy_sum  = 32'(prod_yy);
      xyr_sum = 32'(prod_xyr);
      xyi_sum = 32'(prod_xyi);
    end else begin
      xx_sum  = saturated[0] ? 32'hFFFF_FFFF : xx_wide[31:0];
      yy_sum  = saturated[1] ? 32'hFFFF_FFFF : yy_wide[31:0];
      xyr_sum = saturated[2] ? {xyr_wide[32], {31{~xyr_wide[32]}}} : xyr_wide[31:0];
      xyi_sum = saturated[3] ? {xyi_wide[32], {31{~xyi_wide[32]}}} : xyi_wide[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write_pipe[STAGES-1] & ~overwrite_pipe[STAGES-1] & (|saturated);
    end
  end

  // in a dump port a reads the on half and port b the off half, otherwise a reads and b writes
  assign a_en   = read | dump_rd;
  assign a_we   = 1'b0;
  assign a_addr = dump_rd ? {1'b1, dump_addr} : {bin_half, bin_addr};
  assign b_en   = write_pipe[STAGES-1] | dump_rd;
  assign b_we   = ~dump_rd;
  assign b_addr = dump_rd ? {1'b0, dump_addr} : address_pipe[STAGES-1];

  sram_2p_512x32 u_xx (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_din    ('0),
    .a_dout   (xx_a),
    .b_en     (b_en),
    .b_we     (b_we),
    .b_addr   (b_addr),
    .b_din    (xx_sum),
    .b_dout   (xx_b)
  );

  sram_2p_512x32 u_yy (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_din    ('0),
    .a_dout   (yy_a),
    .b_en     (b_en),
    .b_we     (b_we),
    .b_addr   (b_addr),
    .b_din    (yy_sum),
    .b_dout   (yy_b)
  );

  sram_2p_512x32 u_xyr (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_din    ('0),
    .a_dout   (xyr_a),
    .b_en     (b_en),
    .b_we     (b_we),
    .b_addr   (b_addr),
    .b_din    (xyr_sum),
    .b_dout   (xyr_b)
  );

  sram_2p_512x32 u_xyi (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_din    ('0),
    .a_dout   (xyi_a),
    .b_en     (b_en),
    .b_we     (b_we),
    .b_addr   (b_addr),
    .b_din    (xyi_sum),
    .b_dout   (xyi_b)
  );

  assign dump_sums = {xx_a, xx_b, yy_a, yy_b, xyr_a, xyr_b, xyi_a, xyi_b};

endmodule
