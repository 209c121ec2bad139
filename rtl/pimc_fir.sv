module pimc_fir
  import pimc_pkg::*;
(
  input logic clk,
  input logic clk_div4,
  input logic rst,
  input logic [1:0] phase,
  input logic step,
  input logic [31:0] term [3],
  input logic term_valid,
  input logic [35:0] taps [NTAPS],
  output logic [31:0] head [3],
  output logic head_valid,
  output logic [31:0] est,
  output logic [NMUL-1:0] acc_valid,
  output logic [$clog2(NTAPS)-1:0] acc_tap [NMUL]
);

  localparam int TAP_BITS = $clog2(NTAPS);
  localparam int PRODUCT_WIDTH = 35 + $clog2(NMUL);
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 17;

  function automatic logic [15:0] sat16(input logic [SHIFTED_WIDTH-1:0] value);
    logic [SHIFTED_WIDTH-16:0] top;
    top = value[SHIFTED_WIDTH-1:15];
    if (top == '0 || top == '1) begin
      return value[15:0];
    end
    return {value[SHIFTED_WIDTH-1], {15{~value[SHIFTED_WIDTH-1]}}};
  endfunction

  // delay line
  logic [31:0] line [TAPS][3];

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      for (int d = 0; d < TAPS; d++) begin
        line[d] <= '{default: '0};
      end
      head_valid <= 1'b0;
    end else begin
      line[0] <= term;
      for (int d = 1; d < TAPS; d++) begin
        line[d] <= line[d-1];
      end
      head_valid <= term_valid;
    end
  end

  assign head = line[0];

  // Products run through the multipliers on every core edge, so a held cycle
  // repeats one. A tag travels beside each product and marks the copy read on
  // the counted edge, the only one that is accumulated.
  logic [3:0] tag_valid;
  logic [1:0] tag_slot [4];
  logic last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], step};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= phase;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
    tag_slot[3] <= tag_slot[2];
    last <= tag_slot[2] == 2'd3;
  end

  logic [PRODUCT_WIDTH-1:0] slot_rows_i [4*NMUL];
  logic [PRODUCT_WIDTH-1:0] slot_rows_q [4*NMUL];

  for (genvar m = 0; m < NMUL; m++) begin : multiplier
    logic [31:0] slot_sample [4];
    logic [35:0] slot_tap [4];
    logic [31:0] sample;

    // operand select, tap k = slot * NMUL + m
    for (genvar s = 0; s < 4; s++) begin : slot
      localparam int K = s * NMUL + m;
      if (K < NTAPS) begin : used
        assign slot_sample[s] = line[K % TAPS][K / TAPS];
        assign slot_tap[s] = taps[K];
      end else begin : unused
        assign slot_sample[s] = '0;
        assign slot_tap[s] = '0;
      end
    end

    assign sample = slot_sample[phase];

    // operand registers hold the sample as Booth digits
    logic [7:0] one [2];
    logic [7:0] two [2];
    logic [7:0] neg [2];
    logic [7:0] operand_one [2];
    logic [7:0] operand_two [2];
    logic [7:0] operand_neg [2];
    logic [35:0] operand_tap;

    for (genvar c = 0; c < 2; c++) begin : component
      pimc_booth_encode #(
        .WIDTH(16)
      ) u_encode (
        .b(sample[16*(1-c) +: 16]),
        .one(one[c]),
        .two(two[c]),
        .neg(neg[c])
      );
    end

    always_ff @(posedge clk) begin
      operand_one <= one;
      operand_two <= two;
      operand_neg <= neg;
      operand_tap <= slot_tap[phase];
    end

    // partial products and first compression, stage 1
    logic [PRODUCT_WIDTH-1:0] rows_i [4];
    logic [PRODUCT_WIDTH-1:0] rows_q [4];

    pimc_complex_mul #(
      .WIDTH(PRODUCT_WIDTH)
    ) u_mul (
      .clk(clk),
      .tap(operand_tap),
      .one(operand_one),
      .two(operand_two),
      .neg(operand_neg),
      .rows_i(rows_i),
      .rows_q(rows_q)
    );

    for (genvar r = 0; r < 4; r++) begin : gather
      assign slot_rows_i[4*m+r] = rows_i[r];
      assign slot_rows_q[4*m+r] = rows_q[r];
    end

    assign acc_valid[m] = tag_valid[3] && (int'(tag_slot[3]) * NMUL + m < NTAPS);
    assign acc_tap[m] = TAP_BITS'(int'(tag_slot[3]) * NMUL + m);
  end

  // The multipliers of one slot share the second compression, the
  // carry-propagate adder and the accumulator.
  logic [PRODUCT_WIDTH-1:0] tree_i [2];
  logic [PRODUCT_WIDTH-1:0] tree_q [2];
  logic [PRODUCT_WIDTH-1:0] stage2_i [2];
  logic [PRODUCT_WIDTH-1:0] stage2_q [2];
  logic [PRODUCT_WIDTH-1:0] product_i;
  logic [PRODUCT_WIDTH-1:0] product_q;

  // second compression to two rows, stage 2
  pimc_csa_tree #(
    .WIDTH(PRODUCT_WIDTH),
    .ROWS(4 * NMUL),
    .OUT_ROWS(2)
  ) u_tree_i (
    .in_rows(slot_rows_i),
    .out_rows(tree_i)
  );

  pimc_csa_tree #(
    .WIDTH(PRODUCT_WIDTH),
    .ROWS(4 * NMUL),
    .OUT_ROWS(2)
  ) u_tree_q (
    .in_rows(slot_rows_q),
    .out_rows(tree_q)
  );

  always_ff @(posedge clk) begin
    stage2_i <= tree_i;
    stage2_q <= tree_q;
  end

  // carry-propagate add, stage 3
  always_ff @(posedge clk) begin
    product_i <= stage2_i[0] + stage2_i[1];
    product_q <= stage2_q[0] + stage2_q[1];
  end

  // Slot 0 always follows slot 3, so the accumulator clears itself after
  // the last product of a sample and needs no select in front of the adder.
  logic [SUM_WIDTH-1:0] acc_i;
  logic [SUM_WIDTH-1:0] acc_q;
  logic [SUM_WIDTH-1:0] next_i;
  logic [SUM_WIDTH-1:0] next_q;

  assign next_i = acc_i + SUM_WIDTH'(signed'(product_i));
  assign next_q = acc_q + SUM_WIDTH'(signed'(product_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (tag_valid[3]) begin
      acc_i <= last ? '0 : next_i;
      acc_q <= last ? '0 : next_q;
    end
  end

  // The finished sum is kept apart because the next sample's first product
  // can reach the accumulator before the estimate edge when cycles are held.
  logic [SUM_WIDTH-1:17] done_i;
  logic [SUM_WIDTH-1:17] done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_i <= '0;
      done_q <= '0;
    end else if (tag_valid[3] && last) begin
      done_i <= next_i[SUM_WIDTH-1:17];
      done_q <= next_q[SUM_WIDTH-1:17];
    end
  end

  // estimate
  always_ff @(posedge clk) begin
    if (rst) begin
      est <= '0;
    end else if (phase == 2'd0 && step) begin
      est <= {sat16(done_i), sat16(done_q)};
    end
  end

endmodule
