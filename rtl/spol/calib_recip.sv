module calib_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  input  logic [17:0] triple,
  output logic        done,
  output logic [15:0] reciprocal
);

  logic [15:0] divisor_held;
  logic [17:0] triple_held;
  logic [15:0] remainder;
  logic [13:0] quotient;
  logic [2:0]  step;

  logic        start_digit;
  logic [15:0] start_remainder;
  logic [17:0] shifted;
  logic [18:0] minus1;
  logic [18:0] minus2;
  logic [18:0] minus3;
  logic [1:0]  digit;
  logic [15:0] next_remainder;

  // the first digit of (2^31 - 1) / d is 2 or 3, and 2^17 - 1 - k d is the complement of k d
  assign start_digit     = divisor <= 16'hAAAA;
  assign start_remainder = start_digit ? ~triple[15:0] : ~{divisor[14:0], 1'b0};

  // one radix-4 digit a cycle: 4 r + 3 against d, 2 d and 3 d
  assign shifted = {remainder, 2'b11};
  assign minus1  = {1'b0, shifted} - {3'b000, divisor_held};
  assign minus2  = {1'b0, shifted} - {2'b00, divisor_held, 1'b0};
  assign minus3  = {1'b0, shifted} - {1'b0, triple_held};

  always_comb begin
    if (!minus3[18]) begin
      digit          = 2'd3;
      next_remainder = minus3[15:0];
    end else if (!minus2[18]) begin
      digit          = 2'd2;
      next_remainder = minus2[15:0];
    end else if (!minus1[18]) begin
      digit          = 2'd1;
      next_remainder = minus1[15:0];
    end else begin
      digit          = 2'd0;
      next_remainder = shifted[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
      triple_held  <= '0;
      remainder    <= '0;
      quotient     <= '0;
      step         <= '0;
    end else if (start) begin
      divisor_held <= divisor;
      triple_held  <= triple;
      remainder    <= start_remainder;
      quotient     <= {12'd0, 1'b1, start_digit};
      step         <= 3'd1;
    end else begin
      remainder <= next_remainder;
      quotient  <= {quotient[11:0], digit};
      step      <= step + 1'b1;
    end
  end

  // the eighth digit goes straight to the register behind
  assign done       = step == 3'd7;
  assign reciprocal = {quotient, digit};

endmodule
