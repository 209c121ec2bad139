module pimc_sync_bit (
  input logic clk,
  input logic d,
  output logic q
);

  logic first_n;

  // The first stage stores the inverse, so the second stage's QN is d again.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(d),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(first_n),
    .QN(q)
  );

endmodule
