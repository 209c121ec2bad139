module pimc_clock_mux (
  input logic in0,
  input logic in1,
  input logic sel,
  output logic out
);

  logic sel_n;

  // inverted select
  INVx1_ASAP7_75t_R u_inv (
    .A(sel),
    .Y(sel_n)
  );

  // and-or mux
  AO22x2_ASAP7_75t_R u_cell (
    .A1(in0),
    .A2(sel_n),
    .B1(in1),
    .B2(sel),
    .Y(out)
  );

endmodule
