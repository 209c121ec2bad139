`timescale 1ps/100fs

module netlist_tb;

  // The netlist runs at zero delay, so the period only sets the time scale.
  localparam real PERIOD = 890.0;
  localparam real BUS_PERIOD = 4000.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic sync = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic top_div2;
  logic top_div4;
  logic [1:0] top_phase;
  logic top_step;
  logic top_rst;
  logic sample_phase;
  logic [3:0] branch_div2;
  logic [3:0] branch_div4;
  logic [1:0] branch_phase [4];
  logic [3:0] branch_rst;
  logic divider_load;
  logic divider_align;

  // divided clocks of all five dividers, the top's first
  logic [4:0] div2;
  logic [4:0] div4;

  always #(BUS_PERIOD / 2) hclk = ~hclk;

  initial begin
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
  end

  // the sample ports and the rest of the bus left open
  pimc_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .sync(sync),
    .sample_phase(sample_phase),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .htrans(2'b00),
    .hready(1'b1),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0)
  );

`include "netlist_signals.svh"

  assign div2 = {branch_div2, top_div2};
  assign div4 = {branch_div4, top_div4};

`include "divider_checks.svh"

  final begin
    for (int d = 0; d < 5; d++) begin
      $display("divider %s: %0d clk_div4 rises after release, %0d core cycles out of phase with the top, %0d phase count errors, %0d runts, %s",
        d == 0 ? "u_clock" : $sformatf("u_branch_%0d", d - 1), rises[d], apart[d], miscounted[d], runts[d],
        apart[d] + miscounted[d] + runts[d] == 0 && rises[d] > 0 ? "pass" : "FAIL");
    end
  end

endmodule
