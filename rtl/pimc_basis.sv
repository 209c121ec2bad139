module pimc_basis (
  input logic clk,
  input logic rst,
  input logic load,
  input logic [31:0] hist_x,
  input logic [11:0] hist_e,
  input logic hist_valid,
  output logic [31:0] term [3],
  output logic term_valid
);

  // valid and supply sample alongside the stages
  logic [3:0] valid;
  logic [11:0] e [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      term_valid <= 1'b0;
    end else begin
      valid <= {valid[2:0], hist_valid};
      if (load) begin
        term_valid <= valid[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    e[1] <= hist_e;
    e[2] <= e[1];
  end

  // Booth digits of e for x*e in stage 1 and, registered, for t1*e in stage 4
  logic [6:0] e_one;
  logic [6:0] e_two;
  logic [6:0] e_neg;
  logic [6:0] e_one_late;
  logic [6:0] e_two_late;
  logic [6:0] e_neg_late;
  logic [6:0] e_one_q;
  logic [6:0] e_two_q;
  logic [6:0] e_neg_q;

  pimc_booth_encode #(
    .WIDTH(14)
  ) u_e_encode (
    .b({2'b00, hist_e}),
    .one(e_one),
    .two(e_two),
    .neg(e_neg)
  );

  pimc_booth_encode #(
    .WIDTH(14)
  ) u_e_encode_late (
    .b({2'b00, e[2]}),
    .one(e_one_late),
    .two(e_two_late),
    .neg(e_neg_late)
  );

  always_ff @(posedge clk) begin
    e_one_q <= e_one_late;
    e_two_q <= e_two_late;
    e_neg_q <= e_neg_late;
  end

  logic [31:0] square_rows [18];
  logic [31:0] power_rows [2];
  logic [31:0] power_q [2];
  logic [16:0] p;
  logic [15:0] t1_out [2];
  logic [15:0] t2_out [2];
  logic [15:0] t3_out [2];

  // Component 0 is I (bits 31:16), component 1 is Q.
  for (genvar c = 0; c < 2; c++) begin : component
    logic [15:0] x;
    logic [15:0] x_q;

    assign x = hist_x[16*(1-c) +: 16];

    always_ff @(posedge clk) begin
      x_q <= x;
    end

    // stage 1: square and x*e partial products, compressed to two rows
    logic [7:0] x_one;
    logic [7:0] x_two;
    logic [7:0] x_neg;
    logic [31:0] square_partial [9];
    logic [29:0] xe_partial [8];
    logic [29:0] xe_rows [2];
    logic [29:0] xe_q [2];

    pimc_booth_encode #(
      .WIDTH(16)
    ) u_x_encode (
      .b(x),
      .one(x_one),
      .two(x_two),
      .neg(x_neg)
    );

    pimc_booth #(
      .A_WIDTH(16),
      .DIGITS(8)
    ) u_square (
      .a(x),
      .one(x_one),
      .two(x_two),
      .neg(x_neg),
      .rows(square_partial)
    );

    for (genvar r = 0; r < 9; r++) begin : square_row
      assign square_rows[9*c+r] = square_partial[r];
    end

    pimc_booth #(
      .A_WIDTH(16),
      .DIGITS(7)
    ) u_xe_booth (
      .a(x),
      .one(e_one),
      .two(e_two),
      .neg(e_neg),
      .rows(xe_partial)
    );

    pimc_csa_tree #(
      .WIDTH(30),
      .ROWS(8),
      .OUT_ROWS(2)
    ) u_xe_tree (
      .in_rows(xe_partial),
      .out_rows(xe_rows)
    );

    always_ff @(posedge clk) begin
      xe_q <= xe_rows;
    end

    // stage 2: t2, and the digits of x for x*p
    logic [15:0] t2 [2:4];
    logic [7:0] xp_one_next;
    logic [7:0] xp_two_next;
    logic [7:0] xp_neg_next;
    logic [7:0] xp_one;
    logic [7:0] xp_two;
    logic [7:0] xp_neg;

    always_ff @(posedge clk) begin
      t2[2] <= 16'((xe_q[0] + xe_q[1]) >> 12);
      t2[3] <= t2[2];
      t2[4] <= t2[3];
    end

    pimc_booth_encode #(
      .WIDTH(16)
    ) u_xp_encode (
      .b(x_q),
      .one(xp_one_next),
      .two(xp_two_next),
      .neg(xp_neg_next)
    );

    always_ff @(posedge clk) begin
      xp_one <= xp_one_next;
      xp_two <= xp_two_next;
      xp_neg <= xp_neg_next;
    end

    // stage 3: x*p compressed to two rows, of which only the carry into
    // bit 16 is kept below t1
    logic [33:0] xp_partial [9];
    logic [33:0] xp_rows [2];
    logic xp_carry;
    logic [15:0] xp_high_q [2];
    logic xp_carry_q;

    pimc_booth #(
      .A_WIDTH(18),
      .DIGITS(8)
    ) u_xp_booth (
      .a({1'b0, p}),
      .one(xp_one),
      .two(xp_two),
      .neg(xp_neg),
      .rows(xp_partial)
    );

    pimc_csa_tree #(
      .WIDTH(34),
      .ROWS(9),
      .OUT_ROWS(2)
    ) u_xp_tree (
      .in_rows(xp_partial),
      .out_rows(xp_rows)
    );

    assign xp_carry = 1'(({1'b0, xp_rows[0][15:0]} + {1'b0, xp_rows[1][15:0]}) >> 16);

    always_ff @(posedge clk) begin
      xp_high_q[0] <= xp_rows[0][31:16];
      xp_high_q[1] <= xp_rows[1][31:16];
      xp_carry_q <= xp_carry;
    end

    // stage 4: t1, then t1*e partial products compressed to four rows
    // t1 always fits in 16 bits, so it is added modulo 2^16 and needs
    // no saturation.
    logic [15:0] t1_value;
    logic [15:0] t1;

    assign t1_value = xp_high_q[0] + xp_high_q[1] + 16'(xp_carry_q);

    always_ff @(posedge clk) begin
      t1 <= t1_value;
    end

    logic [29:0] t3_partial [8];
    logic [29:0] t3_rows [4];
    logic [29:0] t3_q [4];

    pimc_booth #(
      .A_WIDTH(16),
      .DIGITS(7)
    ) u_t3_booth (
      .a(t1_value),
      .one(e_one_q),
      .two(e_two_q),
      .neg(e_neg_q),
      .rows(t3_partial)
    );

    pimc_csa_tree #(
      .WIDTH(30),
      .ROWS(8),
      .OUT_ROWS(4)
    ) u_t3_first (
      .in_rows(t3_partial),
      .out_rows(t3_rows)
    );

    always_ff @(posedge clk) begin
      t3_q <= t3_rows;
    end

    // stage 5: t3
    logic [29:0] t3_last [2];

    pimc_csa_tree #(
      .WIDTH(30),
      .ROWS(4),
      .OUT_ROWS(2)
    ) u_t3_second (
      .in_rows(t3_q),
      .out_rows(t3_last)
    );

    assign t1_out[c] = t1;
    assign t2_out[c] = t2[4];
    assign t3_out[c] = 16'((t3_last[0] + t3_last[1]) >> 12);
  end

  // The stages run on every core edge and only the output register is
  // enabled. Run freely, it would change on the delay line's clk_div4 edge
  // when sync holds phase 3 for three cycles.
  always_ff @(posedge clk) begin
    if (load) begin
      term[0] <= {t1_out[0], t1_out[1]};
      term[1] <= {t2_out[0], t2_out[1]};
      term[2] <= {t3_out[0], t3_out[1]};
    end
  end

  // stages 1 and 2: power and p
  pimc_csa_tree #(
    .WIDTH(32),
    .ROWS(18),
    .OUT_ROWS(2)
  ) u_power_tree (
    .in_rows(square_rows),
    .out_rows(power_rows)
  );

  always_ff @(posedge clk) begin
    power_q <= power_rows;
  end

  always_ff @(posedge clk) begin
    p <= 17'((power_q[0] + power_q[1]) >> 15);
  end

endmodule
