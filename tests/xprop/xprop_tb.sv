`timescale 1ps/100fs

module xprop_tb;

  localparam real CORE_PERIOD = 888.9;
  localparam real BUS_PERIOD = 4000.0;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic sync = 1'b0;
  logic streaming = 1'b0;

  logic [31:0] tx_iq [4];
  logic [11:0] env [4];
  logic [31:0] rx_in [4];
  logic [31:0] rx_out [4];
  logic [3:0] rx_out_valid;
  logic sample_phase;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [19:0] scan_out;

  int failures = 0;
  int rx_unknown = 0;
  int bus_unknown = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(BUS_PERIOD / 2) hclk = ~hclk;

  pimc_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .sync(sync),
    .sample_phase(sample_phase),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out),
    .tx_iq_0(tx_iq[0]),
    .tx_valid_0(streaming),
    .env_0(env[0]),
    .env_valid_0(streaming),
    .rx_in_0(rx_in[0]),
    .rx_in_valid_0(streaming),
    .rx_out_0(rx_out[0]),
    .rx_out_valid_0(rx_out_valid[0]),
    .tx_iq_1(tx_iq[1]),
    .tx_valid_1(streaming),
    .env_1(env[1]),
    .env_valid_1(streaming),
    .rx_in_1(rx_in[1]),
    .rx_in_valid_1(streaming),
    .rx_out_1(rx_out[1]),
    .rx_out_valid_1(rx_out_valid[1]),
    .tx_iq_2(tx_iq[2]),
    .tx_valid_2(streaming),
    .env_2(env[2]),
    .env_valid_2(streaming),
    .rx_in_2(rx_in[2]),
    .rx_in_valid_2(streaming),
    .rx_out_2(rx_out[2]),
    .rx_out_valid_2(rx_out_valid[2]),
    .tx_iq_3(tx_iq[3]),
    .tx_valid_3(streaming),
    .env_3(env[3]),
    .env_valid_3(streaming),
    .rx_in_3(rx_in[3]),
    .rx_in_valid_3(streaming),
    .rx_out_3(rx_out[3]),
    .rx_out_valid_3(rx_out_valid[3])
  );

  // clocks of all five dividers, the top's first, at their test muxes
  logic [4:0] div2;
  logic [4:0] div4;

  assign div2 = {dut.u_branch_3.\u_divider.u_div2_mux.u_cell .Y, dut.u_branch_2.\u_divider.u_div2_mux.u_cell .Y,
    dut.u_branch_1.\u_divider.u_div2_mux.u_cell .Y, dut.u_branch_0.\u_divider.u_div2_mux.u_cell .Y,
    dut.\u_clock.u_divider.u_div2_mux.u_cell .Y};
  assign div4 = {dut.u_branch_3.\u_divider.u_div4_mux.u_cell .Y, dut.u_branch_2.\u_divider.u_div4_mux.u_cell .Y,
    dut.u_branch_1.\u_divider.u_div4_mux.u_cell .Y, dut.u_branch_0.\u_divider.u_div4_mux.u_cell .Y,
    dut.\u_clock.u_divider.u_div4_mux.u_cell .Y};

  // new samples every core cycle, so every sample period sees fresh values
  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      tx_iq[b] <= $urandom;
      env[b] <= 12'($urandom);
      rx_in[b] <= $urandom;
    end
  end

  // Icarus gives a wrong $isunknown on concatenations, so each check uses
  // the reduction XOR, which is X exactly when some bit is X or Z.
  logic checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      if ((^{sample_phase, hreadyout, hresp, rx_out_valid, scan_out}) === 1'bx) begin
        failures++;
        if (failures <= 10) begin
          $display("%0t: XPROP FAIL: control output unknown: sample_phase %b hreadyout %b hresp %b rx_out_valid %b scan_out %b",
            $realtime, sample_phase, hreadyout, hresp, rx_out_valid, scan_out);
        end
      end
      if ((^{div2, div4}) === 1'bx) begin
        failures++;
        if (failures <= 10) begin
          $display("%0t: XPROP FAIL: divided clock unknown: div2 %b div4 %b", $realtime, div2, div4);
        end
      end
      if ((^{rx_out[0], rx_out[1], rx_out[2], rx_out[3]}) === 1'bx) begin
        rx_unknown++;
      end
      if ((^hrdata) === 1'bx) begin
        bus_unknown++;
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int b = 0; b < 4; b++) begin
      tx_iq[b] = 32'h0;
      env[b] = 12'h0;
      rx_in[b] = 32'h0;
    end

    // both resets asserted from time zero, released apart
    #(10 * CORE_PERIOD + 100.0);
    rst_core_n = 1'b1;
    #(3 * BUS_PERIOD);
    @(negedge hclk);
    hresetn = 1'b1;

    // the logic reset ends within 16 core cycles of the port's release
    repeat (24) @(posedge clk_core);
    checking = 1'b1;
    repeat (64) @(posedge clk_core);
    streaming = 1'b1;
    repeat (200) @(posedge clk_core);
    #1;
    sync = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    sync = 1'b0;
    repeat (200) @(posedge clk_core);

    $display("core cycles checked: 464, with unknown bits on rx_out: %0d, on hrdata: %0d", rx_unknown, bus_unknown);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control values", failures);
    end
    $finish;
  end

  initial begin
    #2us;
    $display("XPROP FAIL: time-out");
    $finish;
  end

endmodule
