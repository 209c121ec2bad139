module pimc_booth #(
  parameter int A_WIDTH = 18,
  parameter int DIGITS = 8,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS,
  parameter bit NEGATE = 1'b0
) (
  input logic [A_WIDTH-1:0] a,
  input logic [DIGITS-1:0] one,
  input logic [DIGITS-1:0] two,
  input logic [DIGITS-1:0] neg,
  output logic [WIDTH-1:0] rows [DIGITS + 1]
);

  localparam int PRODUCT_WIDTH = A_WIDTH + 2 * DIGITS;

  logic [A_WIDTH:0] value [DIGITS];
  logic [DIGITS-1:0] invert;

  // NEGATE flips the sign of every digit, so the rows add up to -a*b
  assign invert = neg ^ {DIGITS{NEGATE}};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [A_WIDTH:0] magnitude;

    always_comb begin
      magnitude = '0;
      if (one[i]) begin
        magnitude = {a[A_WIDTH-1], a};
      end
      if (two[i]) begin
        magnitude = {a, 1'b0};
      end
    end

    assign value[i] = magnitude ^ {(A_WIDTH + 1){invert[i]}};
  end

  // The rows carry no sign extension. Row 0 gets {~s, s, s} and every other
  // row {1, ~s} above its value, which adds 2^PRODUCT_WIDTH to the product.
  // Row 0 takes that back with ones above PRODUCT_WIDTH when the rows are
  // wider. Each row's +1 for negation sits in the next row.
  always_comb begin
    for (int i = 0; i <= DIGITS; i++) begin
      rows[i] = '0;
    end

    for (int i = 0; i < DIGITS; i++) begin
      rows[i][2*i +: A_WIDTH] = value[i][A_WIDTH-1:0];
      if (i == 0) begin
        rows[i][A_WIDTH] = value[i][A_WIDTH];
        rows[i][A_WIDTH+1] = value[i][A_WIDTH];
        rows[i][A_WIDTH+2] = ~value[i][A_WIDTH];
      end else begin
        rows[i][2*i+A_WIDTH] = ~value[i][A_WIDTH];
        rows[i][2*i+A_WIDTH+1] = 1'b1;
      end
      rows[i+1][2*i] = invert[i];
    end

    for (int j = PRODUCT_WIDTH; j < WIDTH; j++) begin
      rows[0][j] = 1'b1;
    end
  end

endmodule
