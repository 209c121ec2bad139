package pimc_pkg;

  // sizing
  localparam int TAPS = 3;
  localparam int TERMS = 3;
  localparam int NTAPS = TERMS * TAPS;
  localparam int NMUL = (NTAPS + 3) / 4;

endpackage
