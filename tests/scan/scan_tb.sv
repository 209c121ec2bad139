module scan_tb;

  // WIDTH, LONGEST, chain_length() and the level, from the chain reports
  `include "scan_chains.svh"

  localparam int PERIOD = 10;
  localparam int CYCLES = 2 * LONGEST + 8;

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  // The tester drives hclk with the shift clock.
  pimc_top dut (
    .clk_core   (1'b0),
    .scan_clk   (clock),
    .hclk       (clock),
    .rst_core_n (1'b1),
    .hresetn    (1'b1),
    .sync       (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pimc_branch dut (
    .clk_core  (clock),
    .rst_n     (1'b1),
    .sync_in   (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  logic pattern [WIDTH][CYCLES];
  int length [WIDTH];
  int checked [WIDTH];
  int errors [WIDTH];

  initial begin
    int seed;
    int total_errors;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < WIDTH; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain on bit %0d has no length", chain);
        $finish;
      end
      checked[chain] = 0;
      errors[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom());
      end
    end

    // scan_in changes and scan_out is sampled at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < WIDTH; chain++) begin
        // Every SDFH stores the inverse of its scan input, so a chain of odd
        // length inverts.
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("SCAN FAIL scan_out[%0d] after %0d shifts: %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("chain on bit %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", WIDTH, CYCLES);
    end else begin
      $display("SCAN FAIL %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
