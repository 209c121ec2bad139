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
  logic [1:0] rises;

  // load on both edges of the incoming reset
  assign load = rst_in_n != rst_in_last_n;
  assign div4_rise = phase == 2'd3 && step;

  // The logic reset is asserted one core cycle after the assertion load,
  // because the load edge can itself be a divided edge. It ends one core
  // cycle after the second clk_div4 rising edge that follows the release
  // load. Every divided-clock register then samples it asserted on two
  // edges, and it never changes on a divided edge.
  always_ff @(posedge clk) begin
    rst_in_last_n <= rst_in_n;
    if (!rst_in_last_n) begin
      rst <= 1'b1;
      rises <= 2'd0;
    end else if (rises != 2'd2) begin
      if (div4_rise) begin
        rises <= rises + 2'd1;
      end
    end else begin
      rst <= 1'b0;
    end
  end

endmodule
