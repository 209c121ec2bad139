module pimc_reset_sync (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode,
  output logic rst_out_n
);

  logic first_n;
  logic synced_n;

  // The first stage is cleared and the second set, so both QN outputs carry
  // the reset with no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(synced_n)
  );

  // port reset in test mode
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
