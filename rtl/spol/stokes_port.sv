module stokes_port #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        credit,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        stokes_valid,
  output logic [63:0] stokes_data,
  input  logic        stokes_ready
);

  // the output register is one of the DEPTH places
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [63:0]             store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS:0]     committed;

  logic take;
  logic output_free;
  logic load_stored;
  logic load_word;
  logic push;

  assign take        = stokes_valid & stokes_ready;
  assign output_free = ~stokes_valid | take;
  assign load_stored = output_free & (stored != '0);
  assign load_word   = output_free & (stored == '0) & word_valid;
  assign push        = word_valid & ~load_word;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stokes_valid <= 1'b0;
      stokes_data  <= '0;
    end else if (output_free) begin
      stokes_valid <= load_stored | load_word;
      if (load_stored) begin
        stokes_data <= (read_pointer < POINTER_BITS'(STORE_DEPTH)) ? store[read_pointer] : '0;
      end else if (load_word) begin
        stokes_data <= word;
      end
    end
  end

  // words waiting behind the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        store[write_pointer] <= word;
        write_pointer        <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_stored) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(load_stored);
    end
  end

  // places promised to bins that the solve has issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(word_valid);
    end
  end

  assign committed = {1'b0, stored} + {{COUNT_BITS{1'b0}}, stokes_valid} + {1'b0, reserved};
  assign credit    = committed < (COUNT_BITS + 1)'(DEPTH);

endmodule
