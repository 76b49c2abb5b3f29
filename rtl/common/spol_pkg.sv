package spol_pkg;

  // frame length, set after the first synthesis (64, 128 or 256)
  localparam int FFT_LEN = 128;

  localparam int FRAME_START_EDGE = 16;

endpackage
