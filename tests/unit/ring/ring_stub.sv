module ring_stub #(
  parameter int NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic        slow,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic        resp_refused,
  output logic [31:0] resp_rdata,
  output logic        performed
);

  localparam int WORDS = 64;

  logic [31:0] words [WORDS];
  logic [31:0] lfsr;
  logic        pending;
  logic [6:0]  remaining;
  logic        sample_write;
  logic [15:0] sample_addr;
  logic [31:0] sample_wdata;
  logic [6:0]  delay;
  logic        mapped;

  initial begin
    for (int index = 0; index < WORDS; index++) begin
      words[index] = {8'hA0 + 8'(NODE), 8'(index), 16'(index * 37 + NODE * 11)};
    end
    lfsr = seed ^ (32'h9E37_79B9 * (NODE + 1));
    if (lfsr == 0) begin
      lfsr = 32'h1;
    end
  end

  // answer 0 to 6 cycles after the request, or in slow runs sometimes 80 to 86, which
  // outlasts a ring reset; refuse the top page
  assign delay        = 7'(lfsr[15:0] % 7) + ((slow && lfsr[16]) ? 7'd80 : 7'd0);
  assign mapped       = req_addr < 16'(WORDS);
  assign resp_valid   = (req_valid && delay == 0) || (pending && remaining == 0);
  assign resp_refused = req_addr[15:12] == 4'hF;
  assign resp_rdata   = (mapped && !resp_refused) ? words[req_addr[5:0]] : 32'd0;
  assign performed    = resp_valid && !resp_refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      remaining <= '0;
    end else begin
      if (req_valid) begin
        if (pending) begin
          $error("node %0d: request while the previous access is pending", NODE);
        end
        lfsr         <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sample_write <= req_write;
        sample_addr  <= req_addr;
        sample_wdata <= req_wdata;
        if (delay != 0) begin
          pending   <= 1'b1;
          remaining <= delay - 7'd1;
        end
      end else if (pending) begin
        if (remaining == 0) begin
          pending <= 1'b0;
        end else begin
          remaining <= remaining - 7'd1;
        end
      end
      if (pending && {req_write, req_addr, req_wdata} != {sample_write, sample_addr, sample_wdata}) begin
        $error("node %0d: command changed during the access", NODE);
      end
      if (performed && req_write && mapped) begin
        words[req_addr[5:0]] <= req_wdata;
      end
    end
  end

endmodule
