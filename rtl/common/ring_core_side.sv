module ring_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        ring_active,
  output logic        ack,
  output logic        req_valid,
  input  logic        resp_valid,
  input  logic        resp_refused,
  input  logic [31:0] resp_rdata,
  output logic        held_refused,
  output logic [31:0] held_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request && ring_active) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (resp_valid) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // ack rises a cycle after the held response loads, so that a core reset near
  // that edge clears the state first and a response that it spoiled is never
  // reported done. ack also stays high while an access outlives a ring reset,
  // so that the ring side does not load a new command under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      req_valid <= 1'b0;
      ack       <= 1'b0;
    end else begin
      state     <= state_next;
      req_valid <= (state == IDLE) && (state_next == WAIT);
      ack       <= (state == DONE) || (state == WAIT && !request);
    end
  end

  // held response, no reset so that a core reset cannot change an answer being sent
  always_ff @(posedge clk) begin
    if (state == WAIT && resp_valid) begin
      held_refused <= resp_refused;
      held_rdata   <= resp_rdata;
    end
  end

endmodule
