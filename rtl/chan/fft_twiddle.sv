module fft_twiddle #(
  parameter int LENGTH = 256
) (
  input  logic        dp_clk,
  input  logic        rst_n,
  input  logic        early_first,
  input  logic [23:0] in_data,
  output logic        out_first,
  output logic [23:0] out_data
);

  import fft_pkg::*;

  localparam int COUNT_BITS = $clog2(LENGTH);
  localparam int INDEX_SHIFT = 8 - COUNT_BITS;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] next_phase;
  logic [COUNT_BITS-3:0] position;
  logic [COUNT_BITS-1:0] exponent;
  logic [7:0]            angle;
  logic [5:0]            offset;
  logic [10:0]           cosine_near;
  logic [10:0]           cosine_far;

  logic signed [11:0] weight_re_next;
  logic signed [11:0] weight_im_next;
  logic signed [11:0] weight_re;
  logic signed [11:0] weight_im;

  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic signed [22:0] product_rr;
  logic signed [22:0] product_ii;
  logic signed [22:0] product_ri;
  logic signed [22:0] product_ir;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;
  logic signed [11:0] result_re;
  logic signed [11:0] result_im;

  function automatic logic signed [11:0] saturate(logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // position of the sample that arrives in the next cycle
  assign next_phase = early_first ? '0 : count;

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= next_phase + 1'b1;
    end
  end

  // exponent n3 (k1 + 2 k2) on a 256-step circle
  assign position = next_phase[COUNT_BITS-3:0];
  assign exponent = (next_phase[COUNT_BITS-1] ? COUNT_BITS'(position) : '0) +
                    (next_phase[COUNT_BITS-2] ? COUNT_BITS'({position, 1'b0}) : '0);
  assign angle = 8'(exponent) << INDEX_SHIFT;
  assign offset = angle[5:0];

  // quarter-wave table by quadrant, weight = cos - j sin
  assign cosine_near = cosine({1'b0, offset});
  assign cosine_far = cosine(7'd64 - {1'b0, offset});

  always_comb begin
    case (angle[7:6])
      2'd0: begin
        weight_re_next = 12'(cosine_near);
        weight_im_next = -12'(cosine_far);
      end
      2'd1: begin
        weight_re_next = -12'(cosine_far);
        weight_im_next = -12'(cosine_near);
      end
      2'd2: begin
        weight_re_next = -12'(cosine_near);
        weight_im_next = 12'(cosine_far);
      end
      default: begin
        weight_re_next = 12'(cosine_far);
        weight_im_next = 12'(cosine_near);
      end
    endcase
  end

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_re <= '0;
      weight_im <= '0;
    end else begin
      weight_re <= weight_re_next;
      weight_im <= weight_im_next;
    end
  end

  // products, 23 bits because no weight exceeds 1024 in magnitude
  assign in_re = in_data[23:12];
  assign in_im = in_data[11:0];

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
    end else begin
      product_rr <= 23'(in_re * weight_re);
      product_ii <= 23'(in_im * weight_im);
      product_ri <= 23'(in_re * weight_im);
      product_ir <= 23'(in_im * weight_re);
    end
  end

  // sums, rounded at bit 10 and saturated
  assign sum_re = 24'(product_rr) - 24'(product_ii);
  assign sum_im = 24'(product_ri) + 24'(product_ir);
  assign rounded_re = 14'((sum_re + 24'sd512) >>> 10);
  assign rounded_im = 14'((sum_im + 24'sd512) >>> 10);
  assign result_re = saturate(rounded_re);
  assign result_im = saturate(rounded_im);

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_first <= 1'b0;
    end else begin
      out_data  <= {result_re, result_im};
      out_first <= (next_phase == COUNT_BITS'(2));
    end
  end

endmodule
