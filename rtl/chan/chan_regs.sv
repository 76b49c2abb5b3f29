module chan_regs #(
  parameter int FFT_LEN = 256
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
  input  logic        running,
  input  logic        coef_busy,
  input  logic        damaged,
  output logic        ctrl_run,
  output logic [2:0]  ctrl_shift,
  output logic        coef_en,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [47:0] coef_wdata,
  input  logic [47:0] coef_rdata
);

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0001;
  localparam logic [15:0] ADDR_STATUS  = 16'h0002;
  localparam logic [15:0] ADDR_COEF_HI = 16'h0003;
  localparam logic [7:0]  PAGE_COEF    = 8'h01;
  localparam logic [15:0] ID_CODE      = 16'h4348;

  logic        is_coef;
  logic        coef_refused;
  logic        status_write;
  logic [7:0]  refused_count;
  logic [7:0]  damaged_count;
  logic [15:0] coef_hi;
  logic [2:0]  coef_step;
  logic        coef_read;
  logic [31:0] read_data;

  // coefficient window, refused while the filter reads the memory
  assign is_coef      = req_addr[15:8] == PAGE_COEF;
  assign coef_refused = req_valid & is_coef & coef_busy;
  assign coef_en      = req_valid & is_coef & ~coef_busy;
  assign coef_we      = req_write;
  assign coef_addr    = req_addr[7:0];
  assign coef_wdata   = {coef_hi, req_wdata};

  // register reads
  always_comb begin
    read_data = '0;
    case (req_addr)
      ADDR_ID:      read_data = {ID_CODE, 16'(FFT_LEN)};
      ADDR_CTRL:    read_data = {25'd0, ctrl_shift, 3'd0, ctrl_run};
      ADDR_STATUS:  read_data = {8'd0, damaged_count, refused_count, 7'd0, running};
      ADDR_COEF_HI: read_data = {16'd0, coef_hi};
      default:      read_data = '0;
    endcase
  end

  assign status_write = req_valid & req_write & (req_addr == ADDR_STATUS);

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run   <= 1'b0;
      ctrl_shift <= '0;
    end else if (req_valid & req_write & (req_addr == ADDR_CTRL)) begin
      ctrl_run   <= req_wdata[0];
      ctrl_shift <= req_wdata[6:4];
    end
  end

  // status counters, a status write wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
      damaged_count <= '0;
    end else if (status_write) begin
      refused_count <= '0;
      damaged_count <= '0;
    end else begin
      if (coef_refused & (refused_count != 8'hFF)) begin
        refused_count <= refused_count + 8'd1;
      end
      if (damaged & (damaged_count != 8'hFF)) begin
        damaged_count <= damaged_count + 8'd1;
      end
    end
  end

  // coefficient access: read data is captured three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_step <= '0;
      coef_read <= 1'b0;
    end else begin
      coef_step <= {coef_step[1:0], coef_en};
      if (coef_en) begin
        coef_read <= ~req_write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_hi <= '0;
    end else if (coef_step[2] & coef_read) begin
      coef_hi <= coef_rdata[47:32];
    end else if (req_valid & req_write & (req_addr == ADDR_COEF_HI)) begin
      coef_hi <= req_wdata[15:0];
    end
  end

  // responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid   <= 1'b0;
      resp_refused <= 1'b0;
      resp_rdata   <= '0;
    end else begin
      resp_valid   <= (req_valid & ~coef_en) | coef_step[2];
      resp_refused <= coef_refused;
      if (coef_step[2]) begin
        resp_rdata <= coef_read ? coef_rdata[31:0] : 32'd0;
      end else if (req_valid & ~req_write & ~is_coef) begin
        resp_rdata <= read_data;
      end else begin
        resp_rdata <= '0;
      end
    end
  end

endmodule
