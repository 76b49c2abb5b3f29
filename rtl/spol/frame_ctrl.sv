module frame_ctrl #(
  parameter int FFT_LEN = spol_pkg::FFT_LEN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] diode_half,
  input  logic [7:0]  blank,
  input  logic [15:0] cycles,
  input  logic [31:0] threshold,
  output logic        sync,
  output logic        fe_diode_on,
  output logic        fe_blank,
  input  logic        first,
  output logic        tag_half,
  output logic        tag_integrate,
  output logic        tag_last,
  input  logic        integration_done0,
  input  logic        integration_done1,
  output logic        dump_start,
  input  logic        dump_done,
  input  logic        dump_active,
  output logic [31:0] dump_threshold,
  output logic        integrating
);

  localparam int POSITION_BITS = $clog2(FFT_LEN);
  localparam int TAG_DEPTH = 2;

  // reset_sync releases after the second edge that sees rst_n high, so the
  // counter first moves at edge 3 and wraps to sample 0 at FRAME_START_EDGE
  localparam logic [POSITION_BITS-1:0] POSITION_RESET = POSITION_BITS'(FFT_LEN - (spol_pkg::FRAME_START_EDGE - 2));

  logic [POSITION_BITS-1:0] position;
  logic                     frame_end;
  logic                     frame_load;

  logic        busy;
  logic        in_integration;
  logic        frame_last;
  logic [15:0] half_frame;
  logic [15:0] cycle_count;
  logic [15:0] half_last;
  logic [7:0]  blank_count;
  logic [15:0] cycles_last;

  logic        start;
  logic        proceed;
  logic        half_end;
  logic [15:0] next_half_frame;
  logic [15:0] next_cycle_count;
  logic        next_on;
  logic        next_in_integration;
  logic [15:0] next_half_last;
  logic [7:0]  next_blank_count;
  logic [15:0] next_cycles_last;

  logic [2:0]  tag_store [TAG_DEPTH];
  logic        tag_write;
  logic        tag_read;
  logic [1:0]  tag_count;
  logic        tag_push;
  logic        tag_pop;

  logic        done0;
  logic        done1;

  // sample position of the frame in the adc_port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= POSITION_RESET;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign frame_end  = position == POSITION_BITS'(FFT_LEN - 1);
  assign frame_load = position == POSITION_BITS'(FFT_LEN - 2);

  // sync joins sample 0 at the adc_port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 1'b0;
    end else begin
      sync <= frame_end;
    end
  end

  // next frame's place in the integration; busy covers every integration frame
  assign proceed  = in_integration & ~frame_last;
  assign start    = ~busy & enable;
  assign half_end = half_frame == half_last;

  always_comb begin
    next_half_last   = half_last;
    next_blank_count = blank_count;
    next_cycles_last = cycles_last;
    if (proceed) begin
      next_in_integration = 1'b1;
      next_on             = fe_diode_on ^ half_end;
      next_half_frame     = half_end ? 16'd0 : half_frame + 1'b1;
      next_cycle_count    = (half_end & ~fe_diode_on) ? cycle_count + 1'b1 : cycle_count;
    end else if (start) begin
      next_in_integration = 1'b1;
      next_on             = 1'b1;
      next_half_frame     = 16'd0;
      next_cycle_count    = 16'd0;
      next_half_last      = (diode_half == 16'd0) ? 16'd0 : diode_half - 1'b1;
      next_blank_count    = blank;
      next_cycles_last    = (cycles == 16'd0) ? 16'd0 : cycles - 1'b1;
    end else begin
      next_in_integration = 1'b0;
      next_on             = 1'b0;
      next_half_frame     = 16'd0;
      next_cycle_count    = 16'd0;
    end
  end

  // front-end state and settings, loaded at the edge before sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_integration <= 1'b0;
      fe_diode_on    <= 1'b0;
      fe_blank       <= 1'b1;
      frame_last     <= 1'b0;
      half_frame     <= '0;
      cycle_count    <= '0;
      half_last      <= '0;
      blank_count    <= 8'd4;
      cycles_last    <= '0;
      dump_threshold <= '0;
    end else if (frame_load) begin
      in_integration <= next_in_integration;
      fe_diode_on    <= next_on;
      fe_blank       <= ~next_in_integration | (next_half_frame < {8'd0, next_blank_count});
      frame_last     <= next_in_integration & ~next_on & (next_half_frame == next_half_last) & (next_cycle_count == next_cycles_last);
      half_frame     <= next_half_frame;
      cycle_count    <= next_cycle_count;
      half_last      <= next_half_last;
      blank_count    <= next_blank_count;
      cycles_last    <= next_cycles_last;
      if (start) begin
        dump_threshold <= threshold;
      end
    end
  end

  // integration and dump sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done0      <= 1'b0;
      done1      <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      if (dump_done) begin
        busy <= 1'b0;
      end else if (frame_load && start) begin
        busy <= 1'b1;
      end

      if (dump_start) begin
        done0 <= 1'b0;
      end else if (integration_done0) begin
        done0 <= 1'b1;
      end

      if (dump_start) begin
        done1 <= 1'b0;
      end else if (integration_done1) begin
        done1 <= 1'b1;
      end

      dump_start <= done0 & done1 & ~dump_start;
    end
  end

  assign integrating = busy & ~dump_active;

  // spectrum tags, pushed with each sync and popped at the correlator's first
  // bin; two places hold them because that latency is below two frames
  assign tag_push = frame_end;
  assign tag_pop  = first & (tag_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag_store[i] <= '0;
      end
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_store[tag_write] <= {fe_diode_on, ~fe_blank, frame_last};
        tag_write            <= tag_write + 1'b1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 1'b1;
      end
      tag_count <= tag_count + {1'b0, tag_push} - {1'b0, tag_pop};
    end
  end

  assign tag_half      = tag_store[tag_read][2];
  assign tag_integrate = tag_store[tag_read][1];
  assign tag_last      = tag_store[tag_read][0];

endmodule
