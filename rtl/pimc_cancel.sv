module pimc_cancel (
  input logic clk_div4,
  input logic rst,
  input logic rx_in_valid,
  input logic [31:0] rx_in,
  input logic [31:0] est,
  output logic err_valid,
  output logic [31:0] err
);

  function automatic logic [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  logic rx_valid;
  logic [31:0] rx;
  logic [16:0] diff_i;
  logic [16:0] diff_q;

  // receive input
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx <= '0;
    end else begin
      rx_valid <= rx_in_valid;
      rx <= rx_in;
    end
  end

  // error
  assign diff_i = 17'(signed'(rx[31:16])) - 17'(signed'(est[31:16]));
  assign diff_q = 17'(signed'(rx[15:0])) - 17'(signed'(est[15:0]));

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      err_valid <= 1'b0;
      err <= '0;
    end else begin
      err_valid <= rx_valid;
      err <= {sat16(diff_i), sat16(diff_q)};
    end
  end

endmodule
