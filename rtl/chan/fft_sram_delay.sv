module fft_sram_delay #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             dp_clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             mem_run,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int READ_AHEAD = 3;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [31:0]             write_word;
  logic [31:0]             read_word;

  // the address runs free so that a realignment never breaks the fifo order
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  // a read returns three cycles after its request, so it is issued early
  assign read_address = write_address + ADDRESS_BITS'(READ_AHEAD);

  assign write_word = {{(32 - WIDTH){1'b0}}, in_data};

  sram_2p_256x32 u_memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .a_en     (mem_run),
    .a_we     (1'b1),
    .a_addr   (8'(write_address)),
    .a_din    (write_word),
    .a_dout   (),
    .b_en     (mem_run),
    .b_we     (1'b0),
    .b_addr   (8'(read_address)),
    .b_din    (32'd0),
    .b_dout   (read_word)
  );

  assign out_data = read_word[WIDTH-1:0];

endmodule
