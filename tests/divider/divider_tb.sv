`timescale 1ps/100fs

module divider_tb;

  localparam real PERIOD = 888.9;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic sync = 1'b0;

  logic clk_root;
  logic clk_branch;
  logic top_div2;
  logic top_div4;
  logic [1:0] top_phase;
  logic top_step;
  logic top_rst;
  logic [3:0] branch_rst_n;
  logic [3:0] branch_sync;
  logic sample_phase;
  logic [3:0] branch_div2;
  logic [3:0] branch_div4;
  logic [1:0] branch_phase [4];
  logic [3:0] branch_rst;

  // divided clocks of all five dividers, the top's first
  logic [4:0] div2;
  logic [4:0] div4;

  pimc_clock u_clock (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rst_core_n(rst_core_n),
    .sync(sync),
    .clk_root(clk_root),
    .clk_branch(clk_branch),
    .clk_div2(top_div2),
    .clk_div4(top_div4),
    .phase(top_phase),
    .step(top_step),
    .rst(top_rst),
    .branch_rst_n(branch_rst_n),
    .branch_sync(branch_sync),
    .sample_phase(sample_phase)
  );

  for (genvar b = 0; b < 4; b++) begin : branch
    branch_clocks u_branch (
      .clk_core(clk_branch),
      .test_mode(1'b0),
      .rst_n(branch_rst_n[b]),
      .sync_in(branch_sync[b]),
      .clk_div2(branch_div2[b]),
      .clk_div4(branch_div4[b]),
      .phase(branch_phase[b]),
      .rst(branch_rst[b])
    );
  end

  assign div2 = {branch_div2, top_div2};
  assign div4 = {branch_div4, top_div4};

  // the top divider's requests, which the checks take as the load and align edges
  wire divider_load = u_clock.u_divider.load;
  wire divider_align = u_clock.u_divider.align;

`include "divider_checks.svh"

  // A register on a divided clock must see the phase from before the edge,
  // as in silicon, so the divided clocks may not lag the core registers by
  // a simulation step.
  always @(posedge top_div4) begin
    if (released >= 0.0 && $realtime != load_edge && top_phase !== 2'd3) begin
      fail($sformatf("clk_div4 rose after the phase count moved on, phase %0d", top_phase));
    end
  end

  always @(posedge top_div2) begin
    if (released >= 0.0 && $realtime != load_edge && top_phase[0] !== 1'b1) begin
      fail($sformatf("clk_div2 rose after the phase count moved on, phase %0d", top_phase));
    end
  end

endmodule
