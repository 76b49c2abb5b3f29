module chan_ctrl #(
  parameter int FFT_LEN = 256,
  parameter int PIPE_LATENCY = 274
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_sync,
  input  logic       in_valid,
  input  logic       ctrl_run,
  input  logic [2:0] ctrl_shift,
  output logic [7:0] branch,
  output logic       frame_read,
  output logic       dp_enable,
  output logic       coef_busy,
  output logic       running,
  output logic       damaged,
  output logic [2:0] spectrum_shift,
  output logic       b_valid,
  output logic       b_first
);

  // PIPE_LATENCY counts from sample 0 in the input register to bin 0 at the requantizer input
  localparam logic [7:0] BRANCH_MASK = 8'(FFT_LEN - 1);
  localparam int START_BRANCH = PIPE_LATENCY % FFT_LEN;
  localparam logic [7:0] BEFORE_START = 8'((START_BRANCH + FFT_LEN - 1) % FFT_LEN);
  localparam logic [2:0] START_SYNCS = 3'(PIPE_LATENCY / FFT_LEN + 1);
  localparam logic [2:0] SYNC_AT_START = (START_BRANCH == 0) ? 3'd1 : 3'd0;
  localparam int GOOD_DELAY = (PIPE_LATENCY - 1) / FFT_LEN - 1;
  localparam int SHIFT_DELAY = (PIPE_LATENCY - 2) / FFT_LEN;
  localparam logic [8:0] DRAIN_CYCLES = 9'(PIPE_LATENCY - 1);

  logic [7:0]              branch_q;
  logic                    start_now;
  logic                    stop_now;
  logic                    all_valid_q;
  logic                    frame_good;
  logic [GOOD_DELAY+3:0]   good_q;
  logic [2:0]              syncs_q;
  logic [2:0]              syncs_now;
  logic [8:0]              drain_q;
  logic [2:0]              frame_shift [SHIFT_DELAY+1];
  logic                    start_next;
  logic                    spectrum_start;

  // branch of the sample in the input register
  assign branch = in_sync ? 8'd0 : ((branch_q + 8'd1) & BRANCH_MASK);

  // run and stop at frame boundaries
  assign start_now  = in_sync & ctrl_run;
  assign stop_now   = in_sync & running & ~ctrl_run;
  assign frame_read = in_sync ? ctrl_run : running;
  assign coef_busy  = running | start_now;
  assign dp_enable  = running | start_now | (drain_q != 9'd0);

  // the frame ending here
  assign frame_good = running & all_valid_q;
  assign damaged    = in_sync & running & ~all_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_q    <= '0;
      running     <= 1'b0;
      all_valid_q <= 1'b0;
      good_q      <= '0;
      drain_q     <= '0;
    end else begin
      branch_q <= branch;
      if (in_sync) begin
        running     <= ctrl_run;
        all_valid_q <= in_valid;
        good_q      <= {good_q[GOOD_DELAY+2:0], frame_good};
      end else begin
        all_valid_q <= all_valid_q & in_valid;
      end
      if (stop_now) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 9'd0) begin
        drain_q <= drain_q - 9'd1;
      end
    end
  end

  // output frame timing from the first s_sync on, decided a cycle ahead
  // because s_sync comes every FFT_LEN cycles
  assign syncs_now  = syncs_q + {2'b00, in_sync};
  assign start_next = (syncs_now + SYNC_AT_START >= START_SYNCS) & (branch == BEFORE_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syncs_q        <= '0;
      spectrum_start <= 1'b0;
      spectrum_shift <= '0;
      b_first        <= 1'b0;
      b_valid        <= 1'b0;
      for (int i = 0; i <= SHIFT_DELAY; i++) begin
        frame_shift[i] <= '0;
      end
    end else begin
      if (syncs_now < START_SYNCS) begin
        syncs_q <= syncs_now;
      end else begin
        syncs_q <= START_SYNCS;
      end
      if (in_sync) begin
        frame_shift[0] <= ctrl_shift;
        for (int i = 1; i <= SHIFT_DELAY; i++) begin
          frame_shift[i] <= frame_shift[i-1];
        end
      end
      spectrum_start <= start_next;
      if (start_next) begin
        spectrum_shift <= frame_shift[SHIFT_DELAY];
      end
      b_first <= spectrum_start;
      if (spectrum_start) begin
        b_valid <= &good_q[GOOD_DELAY +: 4];
      end
    end
  end

endmodule
