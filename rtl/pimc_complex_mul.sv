module pimc_complex_mul #(
  parameter int WIDTH = 37
) (
  input logic clk,
  input logic [35:0] tap,
  input logic [7:0] one [2],
  input logic [7:0] two [2],
  input logic [7:0] neg [2],
  output logic [WIDTH-1:0] rows_i [4],
  output logic [WIDTH-1:0] rows_q [4]
);

  // Index 0 of the digit ports is the sample's I, index 1 its Q. The product
  // leaves in carry-save form, four registered rows for ui*wi - uq*wq and four
  // for ui*wq + uq*wi, exact modulo 2^WIDTH.
  logic [17:0] wi;
  logic [17:0] wq;

  assign wi = tap[35:18];
  assign wq = tap[17:0];

  logic [WIDTH-1:0] rows_ii [9];
  logic [WIDTH-1:0] rows_qq [9];
  logic [WIDTH-1:0] rows_iq [9];
  logic [WIDTH-1:0] rows_qi [9];
  logic [WIDTH-1:0] partial_i [18];
  logic [WIDTH-1:0] partial_q [18];

  // partial products
  pimc_booth #(
    .A_WIDTH(18),
    .DIGITS(8),
    .WIDTH(WIDTH),
    .NEGATE(1'b0)
  ) u_booth_ii (
    .a(wi),
    .one(one[0]),
    .two(two[0]),
    .neg(neg[0]),
    .rows(rows_ii)
  );

  pimc_booth #(
    .A_WIDTH(18),
    .DIGITS(8),
    .WIDTH(WIDTH),
    .NEGATE(1'b1)
  ) u_booth_qq (
    .a(wq),
    .one(one[1]),
    .two(two[1]),
    .neg(neg[1]),
    .rows(rows_qq)
  );

  pimc_booth #(
    .A_WIDTH(18),
    .DIGITS(8),
    .WIDTH(WIDTH),
    .NEGATE(1'b0)
  ) u_booth_iq (
    .a(wq),
    .one(one[0]),
    .two(two[0]),
    .neg(neg[0]),
    .rows(rows_iq)
  );

  pimc_booth #(
    .A_WIDTH(18),
    .DIGITS(8),
    .WIDTH(WIDTH),
    .NEGATE(1'b0)
  ) u_booth_qi (
    .a(wi),
    .one(one[1]),
    .two(two[1]),
    .neg(neg[1]),
    .rows(rows_qi)
  );

  for (genvar r = 0; r < 9; r++) begin : gather
    assign partial_i[r] = rows_ii[r];
    assign partial_i[9+r] = rows_qq[r];
    assign partial_q[r] = rows_iq[r];
    assign partial_q[9+r] = rows_qi[r];
  end

  // first compression
  logic [WIDTH-1:0] tree_i [4];
  logic [WIDTH-1:0] tree_q [4];

  pimc_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(18),
    .OUT_ROWS(4)
  ) u_tree_i (
    .in_rows(partial_i),
    .out_rows(tree_i)
  );

  pimc_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(18),
    .OUT_ROWS(4)
  ) u_tree_q (
    .in_rows(partial_q),
    .out_rows(tree_q)
  );

  always_ff @(posedge clk) begin
    rows_i <= tree_i;
    rows_q <= tree_q;
  end

endmodule
