module ring_link (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  output logic [7:0]  tx_data,
  output logic        tx_frame,
  input  logic        core_active,
  input  logic        ack,
  output logic        req,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        held_refused,
  input  logic [31:0] held_rdata
);

  localparam logic [2:0] STATUS_DONE    = 3'd1;
  localparam logic [2:0] STATUS_BUSY    = 3'd2;
  localparam logic [2:0] STATUS_RESET   = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    CROSS,
    REPLY
  } state_t;

  state_t      state;
  logic [7:0]  rx_data_q;
  logic        rx_frame_q;
  logic        frame_prev;
  logic        pass;
  logic        convert;
  logic        convert_reset;
  logic        second;
  logic [2:0]  count;
  logic [2:0]  reply_status;
  logic        core_reset_seen;
  logic        send;
  logic [2:0]  send_index;
  logic        tx_own;

  logic        start;
  logic        consume;
  logic        tx_free;
  logic        take;
  logic        answer;
  logic        forward;
  logic        pass_start;
  logic        pass_now;
  logic        send_begin;
  logic [7:0]  pass_byte;
  logic [31:0] reply_word;
  logic [7:0]  reply_byte;

  // input registers
  // the frame history resets high so that a packet already running at release is ignored whole
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_data_q  <= '0;
      rx_frame_q <= 1'b1;
      frame_prev <= 1'b1;
    end else begin
      rx_data_q  <= rx_data;
      rx_frame_q <= rx_frame;
      frame_prev <= rx_frame_q;
    end
  end

  // packet decode, byte 0 in rx_data_q
  assign start   = rx_frame_q & ~frame_prev;
  assign consume = start & ~rx_data_q[7] & (rx_data_q[6:0] == 7'd0);
  assign tx_free = ~send & ~tx_own;
  assign take    = consume & (state == IDLE) & ~ack & core_active;
  assign answer  = consume & ~take & tx_free;
  assign forward = start & ~consume & tx_free;

  assign pass_start = answer | forward;
  assign pass_now   = pass_start | (pass & rx_frame_q);
  assign send_begin = (state == REPLY) & ~send & ~tx_frame & ~pass_now;

  // passed bytes, with the hop count reduced or a busy or reset answer in place of the request
  always_comb begin
    pass_byte = rx_data_q;
    if (pass_start) begin
      if (answer) begin
        pass_byte = 8'h80;
      end else if (!rx_data_q[7]) begin
        pass_byte = rx_data_q - 8'd1;
      end
    end else if (convert && second) begin
      pass_byte = {rx_data_q[7], 4'd0, convert_reset ? STATUS_RESET : STATUS_BUSY};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pass          <= 1'b0;
      convert       <= 1'b0;
      convert_reset <= 1'b0;
      second        <= 1'b0;
    end else begin
      pass   <= pass_now;
      second <= pass_start;
      if (pass_start) begin
        convert       <= answer;
        convert_reset <= ~core_active;
      end
    end
  end

  // own response
  assign reply_word = (reply_status == STATUS_DONE && !held_write) ? held_rdata : held_wdata;

  always_comb begin
    case (send_index)
      3'd1:    reply_byte = {held_write, 4'd0, reply_status};
      3'd2:    reply_byte = held_addr[15:8];
      3'd3:    reply_byte = held_addr[7:0];
      3'd4:    reply_byte = reply_word[31:24];
      3'd5:    reply_byte = reply_word[23:16];
      3'd6:    reply_byte = reply_word[15:8];
      3'd7:    reply_byte = reply_word[7:0];
      default: reply_byte = 8'h80;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send       <= 1'b0;
      send_index <= '0;
      tx_own     <= 1'b0;
    end else begin
      tx_own <= send_begin | send;
      if (send_begin) begin
        send       <= 1'b1;
        send_index <= 3'd1;
      end else if (send) begin
        send_index <= send_index + 3'd1;
        if (send_index == 3'd7) begin
          send <= 1'b0;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_data  <= '0;
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= send_begin | send | pass_now;
      if (send_begin) begin
        tx_data <= 8'h80;
      end else if (send) begin
        tx_data <= reply_byte;
      end else if (pass_now) begin
        tx_data <= pass_byte;
      end
    end
  end

  // handshake, ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state           <= IDLE;
      count           <= '0;
      req             <= 1'b0;
      reply_status    <= '0;
      core_reset_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          core_reset_seen <= 1'b0;
          if (take) begin
            state <= LOAD;
            count <= 3'd1;
          end
        end
        LOAD: begin
          // a core reset shorter than the load must still turn the request away
          if (!core_active) begin
            core_reset_seen <= 1'b1;
          end
          if (!rx_frame_q) begin
            state <= IDLE;
          end else begin
            count <= count + 3'd1;
            if (count == 3'd7) begin
              state <= CROSS;
            end
          end
        end
        CROSS: begin
          if (ack) begin
            req          <= 1'b0;
            reply_status <= held_refused ? STATUS_REFUSED : STATUS_DONE;
            state        <= REPLY;
          end else if (!core_active || core_reset_seen) begin
            req          <= 1'b0;
            reply_status <= STATUS_RESET;
            state        <= REPLY;
          end else begin
            req <= 1'b1;
          end
        end
        default: begin
          if (send && send_index == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held command, loaded only while the handshake is idle
  // no reset, so that a ring reset can never change a command that the core side is performing
  always_ff @(posedge ring_clk) begin
    if (state == LOAD && rx_frame_q) begin
      if (count == 3'd1) begin
        held_write <= rx_data_q[7];
      end else begin
        held_addr  <= {held_addr[7:0], held_wdata[31:24]};
        held_wdata <= {held_wdata[23:0], rx_data_q};
      end
    end
  end

endmodule
