module calib #(
  parameter int FFT_LEN = spol_pkg::FFT_LEN
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         dump_start,
  input  logic [31:0]  threshold,
  output logic         dump_active,
  output logic         dump_done,
  output logic [1:0]   dump_rd,
  output logic [7:0]   dump_addr,
  input  logic [255:0] dump_sums0,
  input  logic [255:0] dump_sums1,
  input  logic [15:0]  n_on0,
  input  logic [15:0]  n_off0,
  input  logic [15:0]  n_on1,
  input  logic [15:0]  n_off1,
  input  logic         leak_req,
  input  logic         leak_we,
  input  logic [8:0]   leak_addr,
  input  logic [63:0]  leak_wdata,
  output logic         leak_resp_valid,
  output logic         leak_refused,
  output logic [63:0]  leak_rdata,
  input  logic         credit,
  output logic         issue,
  output logic         word_valid,
  output logic [63:0]  word
);

  localparam int POSITION_BITS = $clog2(FFT_LEN);
  localparam int WORD_CYCLE = 27;
  localparam int SETUP_CYCLES = 9;
  localparam int LEAK_FIRST_READ = 10;
  localparam int LEAK_SECOND_READ = 19;
  localparam logic [15:0] INVALID = 16'h8000;

  // dump sequencing
  logic [3:0]               phase;
  logic                     running;
  logic                     band;
  logic [POSITION_BITS-1:0] frequency;
  logic                     setup_due;
  logic                     slot;
  logic                     setup;
  logic                     last_bin;
  logic [4:0]               drain;
  // packed, so that every tool names the stages by the same index
  logic [WORD_CYCLE:1]      bin_pipe;
  logic [SETUP_CYCLES:1]    setup_pipe;
  logic                     busy;
  logic                     gclk;

  logic                     slot_band;
  logic [8:0]               slot_leak_addr;

  assign slot     = running & phase[0];
  assign setup    = slot & setup_due;
  assign issue    = slot & ~setup_due & credit;
  assign last_bin = frequency == POSITION_BITS'(FFT_LEN - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 4'b0001;
      running   <= 1'b0;
      band      <= 1'b0;
      frequency <= '0;
      setup_due <= 1'b0;
      drain     <= '0;
    end else begin
      phase <= dump_start ? 4'b0001 : {phase[2:0], phase[3]};
      if (dump_start) begin
        running   <= 1'b1;
        band      <= 1'b0;
        frequency <= '0;
        setup_due <= 1'b1;
      end else if (setup) begin
        setup_due <= 1'b0;
      end else if (issue) begin
        frequency <= frequency + 1'b1;
        if (last_bin) begin
          band      <= 1'b1;
          setup_due <= ~band;
          running   <= ~band;
        end
      end
      if (issue && last_bin && band) begin
        drain <= 5'(LEAK_SECOND_READ);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  // the accumulators are free after the last operand capture, the leakage memory after the second read
  assign dump_done = drain == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
    end else if (dump_start) begin
      dump_active <= 1'b1;
    end else if (dump_done) begin
      dump_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= WORD_CYCLE; i++) begin
        bin_pipe[i] <= 1'b0;
      end
      for (int i = 1; i <= SETUP_CYCLES; i++) begin
        setup_pipe[i] <= 1'b0;
      end
    end else begin
      bin_pipe[1]   <= issue;
      setup_pipe[1] <= setup;
      for (int i = 2; i <= WORD_CYCLE; i++) begin
        bin_pipe[i] <= bin_pipe[i-1];
      end
      for (int i = 2; i <= SETUP_CYCLES; i++) begin
        setup_pipe[i] <= setup_pipe[i-1];
      end
    end
  end

  always_comb begin
    busy = running | dump_start;
    for (int i = 1; i < WORD_CYCLE; i++) begin
      busy = busy | bin_pipe[i];
    end
    for (int i = 1; i < SETUP_CYCLES; i++) begin
      busy = busy | setup_pipe[i];
    end
  end

  assign word_valid = bin_pipe[WORD_CYCLE];

  // accumulator reads, bin f of a sub-band at output position bitrev(f)
  always_comb begin
    dump_addr = '0;
    for (int i = 0; i < POSITION_BITS; i++) begin
      dump_addr[i] = frequency[POSITION_BITS-1-i];
    end
  end

  assign dump_rd = {issue & band, issue & ~band};

  // solve arithmetic, clocked only while a dump or its pipeline runs
  clock_gate u_gate (
    .clk    (clk),
    .enable (busy),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  logic        capture_band;
  logic [8:0]  leak_addr_held [4];
  logic [63:0] leak_dout;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_band         <= 1'b0;
      slot_leak_addr    <= '0;
      capture_band      <= 1'b0;
      leak_addr_held[0] <= '0;
      leak_addr_held[1] <= '0;
      leak_addr_held[2] <= '0;
      leak_addr_held[3] <= '0;
    end else begin
      if (slot) begin
        slot_band      <= band;
        slot_leak_addr <= {band, 8'(frequency)};
      end
      if (phase[2]) begin
        capture_band <= slot_band;
      end
      if (phase[3]) begin
        leak_addr_held[0] <= slot_leak_addr;
        leak_addr_held[1] <= leak_addr_held[0];
        leak_addr_held[2] <= leak_addr_held[1];
        leak_addr_held[3] <= leak_addr_held[2];
      end
    end
  end

  // operands of the count products, one pair a cycle (XX, YY, Re XY, Im XY)
  logic [255:0]       sums;
  logic [15:0]        count_on;
  logic [15:0]        count_off;
  logic signed [32:0] on_word;
  logic signed [32:0] off_word;
  logic [15:0]        on_count;
  logic [15:0]        off_count;

  logic signed [49:0] difference;
  logic signed [48:0] product_off;
  logic [47:0]        threshold_product;
  logic               count_ok;

  assign sums      = capture_band ? dump_sums1 : dump_sums0;
  assign count_on  = capture_band ? n_on1 : n_on0;
  assign count_off = capture_band ? n_off1 : n_off0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      on_word   <= '0;
      off_word  <= '0;
      on_count  <= '0;
      off_count <= '0;
    end else begin
      on_count  <= count_off;
      off_count <= count_on;
      unique case (1'b1)
        phase[3]: begin
          on_word  <= {1'b0, sums[255:224]};
          off_word <= {1'b0, sums[223:192]};
        end
        phase[0]: begin
          on_word  <= {1'b0, sums[191:160]};
          off_word <= {1'b0, sums[159:128]};
        end
        phase[1]: begin
          on_word  <= {sums[127], sums[127:96]};
          off_word <= {sums[95], sums[95:64]};
        end
        phase[2]: begin
          on_word  <= {sums[63], sums[63:32]};
          off_word <= {sums[31], sums[31:0]};
        end
        default: begin
        end
      endcase
      // threshold times n_on times n_off, in two passes of the same multipliers
      if (setup_pipe[3]) begin
        on_word  <= 33'(count_on);
        off_word <= '0;
      end
      if (setup_pipe[6]) begin
        on_word   <= {1'b0, threshold};
        off_word  <= {1'b0, threshold};
        on_count  <= difference[31:16];
        off_count <= difference[15:0];
      end
    end
  end

  // count products in two stages, low and high halves of each word
  logic [31:0]        on_low;
  logic signed [32:0] on_high;
  logic [31:0]        off_low;
  logic signed [32:0] off_high;
  logic signed [48:0] on_product;
  logic signed [48:0] off_product;
  logic [49:0]        threshold_sum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      on_low   <= '0;
      on_high  <= '0;
      off_low  <= '0;
      off_high <= '0;
    end else begin
      on_low   <= on_word[15:0] * on_count;
      on_high  <= signed'(on_word[32:16]) * signed'({1'b0, on_count});
      off_low  <= off_word[15:0] * off_count;
      off_high <= signed'(off_word[32:16]) * signed'({1'b0, off_count});
    end
  end

  assign on_product    = (49'(on_high) <<< 16) + 49'(signed'({1'b0, on_low}));
  assign off_product   = (49'(off_high) <<< 16) + 49'(signed'({1'b0, off_low}));
  assign threshold_sum = 50'({on_high[15:0], 32'b0}) + 50'({on_low, 16'b0}) + 50'({off_high[31:0], 16'b0}) + 50'(off_low);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      difference        <= '0;
      product_off       <= '0;
      threshold_product <= '0;
      count_ok          <= 1'b0;
    end else begin
      difference  <= 50'(on_product) - 50'(off_product);
      product_off <= off_product;
      if (setup_pipe[6]) begin
        count_ok <= difference[31:0] != '0;
      end
      if (setup_pipe[8]) begin
        if (on_high[32:16] != '0 || threshold_sum >= 50'(48'hFFFF_FFFF_FFFF)) begin
          threshold_product <= 48'hFFFF_FFFF_FFFF;
        end else begin
          threshold_product <= threshold_sum[47:0];
        end
      end
    end
  end

  // threshold test on dXX then dYY
  logic above;
  logic above_held;
  logic [18:0] valid_pipe;

  assign above = difference > signed'({2'b00, threshold_product});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      above_held <= 1'b0;
      for (int i = 0; i <= 18; i++) begin
        valid_pipe[i] <= 1'b0;
      end
    end else begin
      above_held    <= above;
      valid_pipe[0] <= above_held & above & count_ok;
      for (int i = 1; i <= 18; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
      end
    end
  end

  // mantissas of dXX, dYY, dR, dI and of XXoff a, YYoff a, Roff a, Ioff a
  logic signed [16:0] diff_mantissa;
  logic [17:0]        diff_triple;
  logic signed [9:0]  diff_exponent;
  logic signed [16:0] off_mantissa;
  logic signed [9:0]  off_exponent;
  logic signed [16:0] diff_mantissa_next;
  logic signed [9:0]  diff_exponent_next;
  logic signed [16:0] off_mantissa_next;
  logic signed [9:0]  off_exponent_next;

  calib_norm #(.WIDTH(49)) u_norm_diff (
    .value_a   (difference[48:0]),
    .value_b   ('0),
    .mantissa_a(diff_mantissa_next),
    .mantissa_b(),
    .exponent  (diff_exponent_next)
  );

  calib_norm #(.WIDTH(49)) u_norm_off (
    .value_a   (product_off),
    .value_b   ('0),
    .mantissa_a(off_mantissa_next),
    .mantissa_b(),
    .exponent  (off_exponent_next)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      diff_mantissa <= '0;
      diff_triple   <= '0;
      diff_exponent <= '0;
      off_mantissa  <= '0;
      off_exponent  <= '0;
    end else begin
      diff_mantissa <= diff_mantissa_next;
      diff_triple   <= {2'b00, diff_mantissa_next[15:0]} + {1'b0, diff_mantissa_next[15:0], 1'b0};
      diff_exponent <= diff_exponent_next;
      off_mantissa  <= off_mantissa_next;
      off_exponent  <= off_exponent_next;
    end
  end

  // reciprocals of dXX and dYY, each taking eight cycles, so two dividers of each alternate
  logic [15:0] reciprocal_x [2];
  logic [15:0] reciprocal_y [2];
  logic [1:0]  done_x;
  logic [1:0]  done_y;
  logic        turn_x;
  logic        turn_y;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      turn_x <= 1'b0;
      turn_y <= 1'b0;
    end else begin
      if (phase[3]) begin
        turn_x <= ~turn_x;
      end
      if (phase[0]) begin
        turn_y <= ~turn_y;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_recip
    calib_recip u_recip_x (
      .clk       (gclk),
      .rst_n     (rst_n),
      .start     (phase[3] & (turn_x == 1'(i))),
      .divisor   (diff_mantissa[15:0]),
      .triple    (diff_triple),
      .done      (done_x[i]),
      .reciprocal(reciprocal_x[i])
    );

    calib_recip u_recip_y (
      .clk       (gclk),
      .rst_n     (rst_n),
      .start     (phase[0] & (turn_y == 1'(i))),
      .divisor   (diff_mantissa[15:0]),
      .triple    (diff_triple),
      .done      (done_y[i]),
      .reciprocal(reciprocal_y[i])
    );
  end

  // gain, from the first leakage read of the bin
  logic signed [16:0] gain_mantissa_next;
  logic signed [9:0]  gain_exponent_next;

  calib_norm #(.WIDTH(17)) u_norm_gain (
    .value_a   (signed'({1'b0, leak_dout[15:0]})),
    .value_b   ('0),
    .mantissa_a(gain_mantissa_next),
    .mantissa_b(),
    .exponent  (gain_exponent_next)
  );

  // held mantissas and exponent sums
  logic signed [16:0] xx_off_mantissa;
  logic signed [9:0]  xx_off_exponent;
  logic signed [16:0] yy_off_mantissa;
  logic signed [9:0]  yy_off_exponent;
  logic signed [9:0]  dxx_exponent;
  logic signed [9:0]  dyy_exponent;
  logic signed [16:0] xyr_off_mantissa;
  logic signed [9:0]  xyr_off_exponent;
  logic signed [16:0] dxyr_mantissa;
  logic signed [9:0]  dxyr_exponent;
  logic signed [16:0] x_mantissa;
  logic signed [9:0]  x_exponent;
  logic signed [16:0] y_mantissa;
  logic signed [9:0]  y_exponent;
  logic signed [16:0] x_mantissa_held;
  logic signed [9:0]  x_exponent_held;
  logic signed [16:0] y_mantissa_held;
  logic signed [9:0]  y_exponent_held;
  logic signed [9:0]  cross_shift_held;
  logic signed [9:0]  gain_exponent;

  logic signed [16:0] off_real;
  logic signed [16:0] off_imag;
  logic signed [9:0]  off_pair_exponent;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;
  logic signed [9:0]  diff_pair_exponent;
  logic signed [16:0] off_real_next;
  logic signed [16:0] off_imag_next;
  logic signed [9:0]  off_pair_exponent_next;
  logic signed [16:0] diff_real_next;
  logic signed [16:0] diff_imag_next;
  logic signed [9:0]  diff_pair_exponent_next;

  calib_align u_align_off (
    .mantissa_a(xyr_off_mantissa),
    .exponent_a(xyr_off_exponent),
    .mantissa_b(off_mantissa),
    .exponent_b(off_exponent),
    .aligned_a (off_real_next),
    .aligned_b (off_imag_next),
    .exponent  (off_pair_exponent_next)
  );

  calib_align u_align_diff (
    .mantissa_a(dxyr_mantissa),
    .exponent_a(dxyr_exponent),
    .mantissa_b(diff_mantissa),
    .exponent_b(diff_exponent),
    .aligned_a (diff_real_next),
    .aligned_b (diff_imag_next),
    .exponent  (diff_pair_exponent_next)
  );

  // gain over dXX, gain over dYY and gain over dXX dYY, renormalized to 16 bits a cycle later.
  // gain_left holds the gain and then gain over dXX, gain_right takes 1/dXX and then 1/dYY.
  logic [15:0] gain_left;
  logic [15:0] gain_right;
  logic [31:0] gain_product;
  logic        gain_x_shift;
  logic        gain_y_shift;
  logic [15:0] gain_xy;
  logic        gain_xy_shift;
  logic [15:0] gain_renormalized;

  assign gain_renormalized = gain_product[31] ? gain_product[31:16] : gain_product[30:15];

  // shared multipliers, with operands loaded a cycle ahead so that no select sits in front of them
  logic signed [16:0] left_a;
  logic signed [16:0] right_a;
  logic signed [16:0] left_b;
  logic signed [16:0] right_b;
  logic signed [16:0] left_a_next;
  logic signed [16:0] right_a_next;
  logic signed [16:0] left_b_next;
  logic signed [16:0] right_b_next;
  logic signed [15:0] leak_left;
  logic        [31:0] leak_held;
  logic signed [15:0] leak_right;
  logic signed [33:0] product_a;
  logic signed [33:0] product_b;
  logic signed [31:0] product_leak;
  logic signed [16:0] cross_real_held;
  logic signed [16:0] cross_imag_held;

  assign left_a_next  = ({17{phase[2]}} & off_real_next) | ({17{phase[3]}} & off_imag)
                      | ({17{phase[0]}} & x_mantissa_held) | ({17{phase[1]}} & y_mantissa_held);
  assign right_a_next = ({17{phase[2]}} & diff_real_next) | ({17{phase[3]}} & diff_real)
                      | ({17{phase[0] | phase[1]}} & {1'b0, gain_renormalized});
  assign left_b_next  = ({17{phase[2]}} & off_imag_next) | ({17{phase[3]}} & off_real)
                      | ({17{phase[0]}} & cross_real_held) | ({17{phase[1]}} & cross_imag_held);
  assign right_b_next = ({17{phase[2]}} & diff_imag_next) | ({17{phase[3]}} & diff_imag)
                      | ({17{phase[0] | phase[1]}} & {1'b0, gain_xy});

  logic signed [34:0] cross_real;
  logic signed [34:0] cross_imag;
  logic signed [16:0] cross_real_mantissa;
  logic signed [16:0] cross_imag_mantissa;
  logic signed [9:0]  cross_exponent;
  logic signed [9:0]  cross_exponent_held;
  logic signed [16:0] cross_real_next;
  logic signed [16:0] cross_imag_next;
  logic signed [9:0]  cross_exponent_next;

  logic signed [9:0]  cross_shift_partial;
  logic signed [9:0]  cross_shift_gain;
  logic signed [9:0]  cross_shift;
  logic signed [9:0]  product_shift;
  logic signed [9:0]  y_shift;

  logic signed [20:0] wide_x;
  logic signed [20:0] wide_y;
  logic signed [20:0] wide_u;
  logic signed [20:0] wide_v;
  logic signed [21:0] wide_q;
  logic signed [15:0] stokes_i;
  logic signed [20:0] converted_a;
  logic signed [20:0] converted_b;

  logic signed [15:0] field_i;
  logic signed [15:0] field_q;
  logic signed [15:0] field_u;
  logic signed [15:0] field_v;
  logic signed [23:0] leak_term;

  calib_norm #(.WIDTH(35)) u_norm_cross (
    .value_a   (cross_real),
    .value_b   (cross_imag),
    .mantissa_a(cross_real_next),
    .mantissa_b(cross_imag_next),
    .exponent  (cross_exponent_next)
  );

  calib_convert u_convert_a (
    .product(product_a),
    .shift  (product_shift),
    .wide   (converted_a)
  );

  calib_convert u_convert_b (
    .product(product_b),
    .shift  (cross_shift),
    .wide   (converted_b)
  );

  assign leak_term = 24'(product_leak >>> 11);

  calib_round #(.WIDTH(24)) u_round_i (
    .value(24'(wide_x) + 24'(wide_y)),
    .field(field_i)
  );

  calib_round #(.WIDTH(24)) u_round_q (
    .value(24'(wide_q) - leak_term),
    .field(field_q)
  );

  calib_round #(.WIDTH(24)) u_round_u (
    .value(24'(wide_u) - leak_term),
    .field(field_u)
  );

  calib_round #(.WIDTH(24)) u_round_v (
    .value(24'(wide_v) - leak_term),
    .field(field_v)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xx_off_mantissa     <= '0;
      xx_off_exponent     <= '0;
      yy_off_mantissa     <= '0;
      yy_off_exponent     <= '0;
      dxx_exponent        <= '0;
      dyy_exponent        <= '0;
      xyr_off_mantissa    <= '0;
      xyr_off_exponent    <= '0;
      dxyr_mantissa       <= '0;
      dxyr_exponent       <= '0;
      gain_left           <= '0;
      gain_right          <= '0;
      gain_exponent       <= '0;
      off_real            <= '0;
      off_imag            <= '0;
      off_pair_exponent   <= '0;
      diff_real           <= '0;
      diff_imag           <= '0;
      diff_pair_exponent  <= '0;
      x_mantissa          <= '0;
      x_mantissa_held     <= '0;
      x_exponent_held     <= '0;
      y_mantissa_held     <= '0;
      y_exponent_held     <= '0;
      cross_shift_held    <= '0;
      cross_real_held     <= '0;
      cross_imag_held     <= '0;
      cross_exponent_held <= '0;
      x_exponent          <= '0;
      y_mantissa          <= '0;
      y_exponent          <= '0;
      gain_product        <= '0;
      gain_x_shift        <= 1'b0;
      gain_y_shift        <= 1'b0;
      gain_xy             <= '0;
      gain_xy_shift       <= 1'b0;
      left_a              <= '0;
      right_a             <= '0;
      left_b              <= '0;
      right_b             <= '0;
      product_a           <= '0;
      product_b           <= '0;
      leak_left           <= '0;
      leak_held           <= '0;
      leak_right          <= '0;
      product_leak        <= '0;
      cross_real          <= '0;
      cross_imag          <= '0;
      cross_real_mantissa <= '0;
      cross_imag_mantissa <= '0;
      cross_exponent      <= '0;
      cross_shift_partial <= '0;
      cross_shift_gain    <= '0;
      cross_shift         <= '0;
      product_shift       <= '0;
      y_shift             <= '0;
      wide_x              <= '0;
      wide_y              <= '0;
      wide_u              <= '0;
      wide_v              <= '0;
      wide_q              <= '0;
      stokes_i            <= '0;
      word                <= '0;
    end else begin
      // phase k serves the bins issued k, k + 4, k + 8 ... cycles before, and the labels give those cycles
      unique case (1'b1)
        phase[3]: begin
          // 7: XXoff a and dXX
          xx_off_mantissa     <= off_mantissa;
          xx_off_exponent     <= off_exponent;
          dxx_exponent        <= diff_exponent;
          // 11: mantissa of x, exponent of the cross terms
          x_mantissa          <= xx_off_mantissa;
          x_exponent          <= xx_off_exponent - dxx_exponent;
          cross_shift_partial <= off_pair_exponent + diff_pair_exponent - dxx_exponent - dyy_exponent;
          // 15: held past the dividers, gain over dXX
          x_mantissa_held     <= x_mantissa;
          x_exponent_held     <= x_exponent;
          cross_shift_held    <= cross_shift_partial;
          gain_product        <= gain_left * gain_right;
          // 19: y, shift of the cross terms
          wide_y              <= converted_a;
          cross_shift         <= cross_shift_gain + cross_exponent_held + (gain_xy_shift ? 10'sd16 : 10'sd15) - 10'sd61;
          // 23: V before leakage, I field
          wide_v              <= converted_b;
          word[63:48]         <= valid_pipe[15] ? stokes_i : INVALID;
        end
        phase[0]: begin
          // 8: YYoff a and dYY
          yy_off_mantissa <= off_mantissa;
          yy_off_exponent <= off_exponent;
          dyy_exponent    <= diff_exponent;
          // 12: mantissa of y, real part of the cross product
          y_mantissa      <= yy_off_mantissa;
          y_exponent      <= yy_off_exponent - dyy_exponent;
          cross_real      <= 35'(product_a) + 35'(product_b);
          // 16: held past the dividers, gain over dYY
          y_mantissa_held <= y_mantissa;
          y_exponent_held <= y_exponent;
          gain_product    <= gain_left * gain_right;
          gain_left       <= gain_renormalized;
          gain_x_shift    <= gain_product[31];
          // 20: I, Q before leakage
          stokes_i        <= field_i;
          wide_q          <= 22'(wide_x) - 22'(wide_y);
          // 24: Q field
          word[47:32]     <= valid_pipe[16] ? field_q : INVALID;
        end
        phase[1]: begin
          // 9: Roff a and dR
          xyr_off_mantissa <= off_mantissa;
          xyr_off_exponent <= off_exponent;
          dxyr_mantissa    <= diff_mantissa;
          dxyr_exponent    <= diff_exponent;
          // 13: gain, imaginary part of the cross product
          gain_left        <= gain_mantissa_next[15:0];
          gain_exponent    <= gain_exponent_next;
          cross_imag       <= 35'(product_a) - 35'(product_b);
          // 17: gain over dXX dYY, shifts of x and y
          gain_product     <= gain_left * gain_right;
          gain_y_shift     <= gain_product[31];
          product_shift    <= x_exponent_held + gain_exponent + (gain_x_shift ? 10'sd16 : 10'sd15) - 10'sd31;
          y_shift          <= y_exponent_held + gain_exponent - 10'sd31;
          cross_shift_gain <= cross_shift_held + gain_exponent + (gain_x_shift ? 10'sd16 : 10'sd15);
          // 25: U field
          word[31:16]      <= valid_pipe[17] ? field_u : INVALID;
        end
        phase[2]: begin
          // 10: aligned cross-term mantissas
          off_real            <= off_real_next;
          off_imag            <= off_imag_next;
          off_pair_exponent   <= off_pair_exponent_next;
          diff_real           <= diff_real_next;
          diff_imag           <= diff_imag_next;
          diff_pair_exponent  <= diff_pair_exponent_next;
          // 14: normalized cross product
          cross_real_mantissa <= cross_real_next;
          cross_imag_mantissa <= cross_imag_next;
          cross_exponent      <= cross_exponent_next;
          // 18: held past the dividers, x, renormalized gain over dXX dYY
          cross_real_held     <= cross_real_mantissa;
          cross_imag_held     <= cross_imag_mantissa;
          cross_exponent_held <= cross_exponent;
          wide_x              <= converted_a;
          gain_xy             <= gain_renormalized;
          gain_xy_shift       <= gain_product[31];
          product_shift       <= y_shift + (gain_y_shift ? 10'sd16 : 10'sd15);
          // 22: U before leakage
          wide_u              <= converted_b;
          // 26: V field
          word[15:0]          <= valid_pipe[18] ? field_v : INVALID;
        end
        default: begin
        end
      endcase
      unique case (1'b1)
        done_x[0]: gain_right <= reciprocal_x[0];
        done_x[1]: gain_right <= reciprocal_x[1];
        done_y[0]: gain_right <= reciprocal_y[0];
        done_y[1]: gain_right <= reciprocal_y[1];
        default:   gain_right <= gain_right;
      endcase
      left_a       <= left_a_next;
      right_a      <= right_a_next;
      left_b       <= left_b_next;
      right_b      <= right_b_next;
      product_a    <= left_a * right_a;
      product_b    <= left_b * right_b;
      // L_U and L_V are held from the read that gives L_Q, because the ring may
      // take the memory from the cycle after dump_done
      leak_left    <= ({16{phase[2]}} & leak_dout[63:48]) | ({16{phase[3]}} & leak_held[31:16])
                    | ({16{phase[0]}} & leak_held[15:0]);
      if (phase[2]) begin
        leak_held <= leak_dout[47:16];
      end
      leak_right   <= stokes_i;
      product_leak <= leak_left * leak_right;
    end
  end

  // leakage memory, with ring accesses outside a dump and two solve reads per bin in one
  logic        leak_accept;
  logic        solve_first_read;
  logic        solve_second_read;
  logic        leak_en;
  logic        leak_write;
  logic [8:0]  leak_address;
  logic [1:0]  response_pipe [3];

  assign leak_accept       = leak_req & ~dump_active;
  assign solve_first_read  = bin_pipe[LEAK_FIRST_READ];
  assign solve_second_read = bin_pipe[LEAK_SECOND_READ];
  assign leak_en           = leak_accept | solve_first_read | solve_second_read;
  assign leak_write        = leak_accept & leak_we;
  assign leak_address      = leak_accept ? leak_addr : solve_first_read ? leak_addr_held[1] : leak_addr_held[3];

  sram_1p_512x64 u_leak (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (leak_en),
    .a_we     (leak_write),
    .a_addr   (leak_address),
    .a_din    (leak_wdata),
    .a_dout   (leak_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pipe[0] <= '0;
      response_pipe[1] <= '0;
      response_pipe[2] <= '0;
    end else begin
      response_pipe[0] <= {leak_req, leak_req & dump_active};
      response_pipe[1] <= response_pipe[0];
      response_pipe[2] <= response_pipe[1];
    end
  end

  assign leak_resp_valid = response_pipe[2][1];
  assign leak_refused    = response_pipe[2][0];
  assign leak_rdata      = leak_dout;

endmodule
