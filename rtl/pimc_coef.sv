module pimc_coef
  import pimc_pkg::*;
(
  input  logic                      clk_div2,
  input  logic                      scan_en,
  input  logic                      rst,
  input  logic                      adapt_en,
  input  logic                      upd_we,
  input  logic [$clog2(NTAPS)-1:0]  upd_tap,
  input  logic [27:0]               upd_i,
  input  logic [27:0]               upd_q,
  input  logic                      bus_we,
  input  logic [$clog2(NTAPS)-1:0]  bus_tap,
  input  logic                      bus_q,
  input  logic [27:0]               bus_data,
  output logic [55:0]               w [NTAPS],
  output logic [35:0]               taps [NTAPS]
);

  // write ownership
  logic adapt_q;
  logic update_write;
  logic bus_write;

  always_ff @(posedge clk_div2)
    if (rst)
      adapt_q <= 1'b0;
    else
      adapt_q <= adapt_en;

  assign update_write = upd_we && adapt_q;
  assign bus_write = bus_we && !adapt_q;

  // tap registers, one clock gate each
  for (genvar k = 0; k < NTAPS; k++) begin : tap
    logic enable;
    logic gclk;
    logic [55:0] next;
    logic [55:0] value;

    assign enable = rst || (update_write && upd_tap == k) || (bus_write && bus_tap == k);

    pimc_clock_gate u_gate (
      .clk         (clk_div2),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_comb
      if (rst)
        next = '0;
      else if (update_write)
        next = {upd_i, upd_q};
      else if (bus_q)
        next = {value[55:28], bus_data};
      else
        next = {bus_data, value[27:0]};

    always_ff @(posedge gclk)
      value <= next;

    assign w[k] = value;
    assign taps[k] = {value[55:38], value[27:10]};
  end

endmodule
