module spol_regs #(
  parameter int FFT_LEN = spol_pkg::FFT_LEN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic        resp_refused,
  output logic [31:0] resp_rdata,
  output logic        enable,
  output logic [15:0] diode_half,
  output logic [7:0]  blank,
  output logic [15:0] cycles,
  output logic [31:0] threshold,
  input  logic        integrating,
  input  logic        dumping,
  input  logic        overflow0,
  input  logic        overflow1,
  input  logic        mismatch0,
  input  logic        mismatch1,
  input  logic        dump_start,
  input  logic        dump_done,
  input  logic [15:0] n_on0,
  input  logic [15:0] n_off0,
  input  logic [15:0] n_on1,
  input  logic [15:0] n_off1,
  output logic        leak_req,
  output logic        leak_we,
  output logic [8:0]  leak_addr,
  output logic [63:0] leak_wdata,
  input  logic        leak_resp_valid,
  input  logic        leak_refused,
  input  logic [63:0] leak_rdata
);

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_DIODE_HALF = 16'h0002;
  localparam logic [15:0] ADDR_BLANK      = 16'h0003;
  localparam logic [15:0] ADDR_CYCLES     = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD  = 16'h0005;
  localparam logic [15:0] ADDR_STATUS     = 16'h0006;
  localparam logic [15:0] ADDR_MISMATCH0  = 16'h0007;
  localparam logic [15:0] ADDR_MISMATCH1  = 16'h0008;
  localparam logic [15:0] ADDR_COUNT0     = 16'h0009;
  localparam logic [15:0] ADDR_COUNT1     = 16'h000A;
  localparam logic [15:0] ADDR_DUMPS      = 16'h000B;
  localparam logic [15:0] ADDR_LEAK_HI    = 16'h000C;

  logic        overflow_seen0;
  logic        overflow_seen1;
  logic [7:0]  refused_count;
  logic [31:0] mismatch_count0;
  logic [31:0] mismatch_count1;
  logic [31:0] count0;
  logic [31:0] count1;
  logic [15:0] dump_count;
  logic [31:0] leak_high;
  logic        leak_read;

  logic        leak_select;
  logic        write;
  logic [31:0] read_data;

  assign leak_select = req_addr[15:9] == 7'b0001_000;
  assign write       = req_valid & req_write & ~leak_select;

  // leakage window, straight through to the solve
  assign leak_req   = req_valid & leak_select;
  assign leak_we    = req_write;
  assign leak_addr  = req_addr[8:0];
  assign leak_wdata = {leak_high, req_wdata};

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      diode_half <= 16'd16;
      blank      <= 8'd6;
      cycles     <= 16'd1;
      threshold  <= '0;
    end else if (write) begin
      case (req_addr)
        ADDR_CTRL:       enable <= req_wdata[0];
        ADDR_DIODE_HALF: diode_half <= req_wdata[15:0];
        ADDR_BLANK:      blank <= (req_wdata[7:0] < 8'd6) ? 8'd6 : req_wdata[7:0];
        ADDR_CYCLES:     cycles <= req_wdata[15:0];
        ADDR_THRESHOLD:  threshold <= req_wdata;
        default:         ;
      endcase
    end
  end

  // status; a write clears after the cycle's events are counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen0 <= 1'b0;
      overflow_seen1 <= 1'b0;
      refused_count  <= '0;
    end else if (write && req_addr == ADDR_STATUS) begin
      overflow_seen0 <= 1'b0;
      overflow_seen1 <= 1'b0;
      refused_count  <= '0;
    end else begin
      if (overflow0) begin
        overflow_seen0 <= 1'b1;
      end
      if (overflow1) begin
        overflow_seen1 <= 1'b1;
      end
      if (leak_resp_valid && leak_refused && refused_count != 8'hFF) begin
        refused_count <= refused_count + 1'b1;
      end
    end
  end

  // correlator mismatch counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count0 <= '0;
    end else if (write && req_addr == ADDR_MISMATCH0) begin
      mismatch_count0 <= '0;
    end else if (mismatch0 && mismatch_count0 != 32'hFFFF_FFFF) begin
      mismatch_count0 <= mismatch_count0 + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count1 <= '0;
    end else if (write && req_addr == ADDR_MISMATCH1) begin
      mismatch_count1 <= '0;
    end else if (mismatch1 && mismatch_count1 != 32'hFFFF_FFFF) begin
      mismatch_count1 <= mismatch_count1 + 1'b1;
    end
  end

  // spectrum counts of the dump and dumps done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count0     <= '0;
      count1     <= '0;
      dump_count <= '0;
    end else begin
      if (dump_start) begin
        count0 <= {n_on0, n_off0};
        count1 <= {n_on1, n_off1};
      end
      if (dump_done) begin
        dump_count <= dump_count + 1'b1;
      end
    end
  end

  // upper half of a leakage word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_read <= 1'b0;
    end else if (leak_req) begin
      leak_read <= ~req_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_high <= '0;
    end else if (write && req_addr == ADDR_LEAK_HI) begin
      leak_high <= req_wdata;
    end else if (leak_resp_valid && !leak_refused && leak_read) begin
      leak_high <= leak_rdata[63:32];
    end
  end

  always_comb begin
    case (req_addr)
      ADDR_ID:         read_data = {16'h5350, 16'(FFT_LEN)};
      ADDR_CTRL:       read_data = {31'd0, enable};
      ADDR_DIODE_HALF: read_data = {16'd0, diode_half};
      ADDR_BLANK:      read_data = {24'd0, blank};
      ADDR_CYCLES:     read_data = {16'd0, cycles};
      ADDR_THRESHOLD:  read_data = threshold;
      ADDR_STATUS:     read_data = {16'd0, refused_count, 4'd0, overflow_seen1, overflow_seen0, dumping, integrating};
      ADDR_MISMATCH0:  read_data = mismatch_count0;
      ADDR_MISMATCH1:  read_data = mismatch_count1;
      ADDR_COUNT0:     read_data = count0;
      ADDR_COUNT1:     read_data = count1;
      ADDR_DUMPS:      read_data = {16'd0, dump_count};
      ADDR_LEAK_HI:    read_data = leak_high;
      default:         read_data = '0;
    endcase
  end

  // response, one cycle after a register access or with the solve's answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid   <= 1'b0;
      resp_refused <= 1'b0;
      resp_rdata   <= '0;
    end else begin
      resp_valid   <= (req_valid & ~leak_select) | leak_resp_valid;
      resp_refused <= leak_resp_valid & leak_refused;
      if (leak_resp_valid) begin
        resp_rdata <= leak_rdata[31:0];
      end else if (req_valid) begin
        resp_rdata <= read_data;
      end
    end
  end

endmodule
