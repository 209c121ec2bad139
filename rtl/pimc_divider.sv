module pimc_divider (
  input logic clk,
  input logic test_mode,
  input logic load,
  input logic align,
  output logic clk_div2,
  output logic clk_div4,
  output logic [1:0] phase,
  output logic step,
  output logic roll_next
);

  logic [1:0] reference;
  logic [1:0] phase_next;
  logic [1:0] reference_next;
  logic step_next;
  logic div2_q;
  logic div4_q;

  // The reference count restarts at phase 0 on every load and align. The
  // phase count holds while the two differ, so an align can only stretch
  // the current phase until the counts agree.
  always_comb begin
    if (load) begin
      phase_next = 2'd0;
    end else if (step) begin
      phase_next = phase + 2'd1;
    end else begin
      phase_next = phase;
    end
  end

  assign reference_next = (load || align) ? 2'd0 : reference + 2'd1;
  assign step_next = phase_next == reference_next;
  assign roll_next = phase_next == 2'd3 && step_next;

  always_ff @(posedge clk) begin
    phase <= phase_next;
    reference <= reference_next;
    step <= step_next;
  end

  // Divided clock flops, high in phases 0 and 1 (div4) and 0 and 2 (div2).
  // The blocking assignments let the divided clocks rise in the same
  // simulation step as clk, so registers on every clock sample the values
  // from before the edge, as they do in silicon when hold is met.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk) begin
    div2_q = ~phase_next[0];
    div4_q = ~phase_next[1];
  end
  /* verilator lint_on BLKSEQ */

  // test bypass
  pimc_clock_mux u_div2_mux (
    .in0(div2_q),
    .in1(clk),
    .sel(test_mode),
    .out(clk_div2)
  );

  pimc_clock_mux u_div4_mux (
    .in0(div4_q),
    .in1(clk),
    .sel(test_mode),
    .out(clk_div4)
  );

endmodule
