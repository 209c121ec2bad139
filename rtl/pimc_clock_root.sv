module pimc_clock_root (
  input logic clk_in,
  input logic test_mode,
  output logic clk_out
);

  logic gated;
  logic selected;

  // The gate is open in every mode, but its enable must not be a constant:
  // OpenSTA passes no edge through an ICG whose ENA or SE is tied high.
  pimc_clock_gate u_gate (
    .clk(clk_in),
    .enable(~test_mode),
    .test_enable(test_mode),
    .gclk(gated)
  );

  // same bypass as the divider's test mux
  pimc_clock_mux u_mux (
    .in0(gated),
    .in1(clk_in),
    .sel(test_mode),
    .out(selected)
  );

  BUFx4_ASAP7_75t_R u_buf (
    .A(selected),
    .Y(clk_out)
  );

endmodule
