module pimc_reset_ctrl (
  input logic clk,
  input logic rst_in_n,
  input logic [1:0] phase,
  input logic step,
  output logic load,
  output logic rst
);

  logic rst_in_last_n;
  logic div4_rise;
  logic rise_seen;

  // load on both edges of the incoming reset
  assign load = rst_in_n != rst_in_last_n;
  assign div4_rise = phase == 2'd3 && step;

  // The logic reset ends at the second clk_div4 rising edge after the
  // release load, so every divided-clock register sees two edges in reset.
  always_ff @(posedge clk) begin
    rst_in_last_n <= rst_in_n;
    if (!rst_in_n || load) begin
      rst <= 1'b1;
      rise_seen <= 1'b0;
    end else if (div4_rise) begin
      rise_seen <= 1'b1;
      if (rise_seen) begin
        rst <= 1'b0;
      end
    end
  end

endmodule
