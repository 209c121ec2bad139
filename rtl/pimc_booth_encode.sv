module pimc_booth_encode #(
  parameter int WIDTH = 16,
  localparam int DIGITS = WIDTH / 2
) (
  input logic [WIDTH-1:0] b,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] neg
);

  logic [WIDTH:0] b_ext;

  assign b_ext = {b, 1'b0};

  // radix-4 digit from bits 2i+1, 2i and 2i-1
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    assign one[i] = b_ext[2*i+1] ^ b_ext[2*i];
    assign two[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
    assign neg[i] = b_ext[2*i+2];
  end

endmodule
