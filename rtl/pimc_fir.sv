module pimc_fir
  import pimc_pkg::*;
#(
  parameter int SUM_WIDTH = 37 + $clog2(NMUL),
  parameter int LOW_WIDTH = 13
) (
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
  output logic [SUM_WIDTH-LOW_WIDTH-1:0] est [2][2],
  output logic [NMUL-1:0] acc_valid,
  output logic [$clog2(NTAPS)-1:0] acc_tap [NMUL]
);

  localparam int TAP_BITS = $clog2(NTAPS);
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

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

  // Every row is as wide as the sum, so the rows of all products add up to
  // the exact signed sum without a sign extension.
  logic [SUM_WIDTH-1:0] slot_rows [2][4*NMUL];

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
    logic [SUM_WIDTH-1:0] rows_i [4];
    logic [SUM_WIDTH-1:0] rows_q [4];

    pimc_complex_mul #(
      .WIDTH(SUM_WIDTH)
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
      assign slot_rows[0][4*m+r] = rows_i[r];
      assign slot_rows[1][4*m+r] = rows_q[r];
    end

    assign acc_valid[m] = tag_valid[3] && (int'(tag_slot[3]) * NMUL + m < NTAPS);
    assign acc_tap[m] = TAP_BITS'(int'(tag_slot[3]) * NMUL + m);
  end

  // The multipliers of one slot share the second compression, the low
  // bits' adder and the accumulator. Component 0 is I, component 1 is Q.
  for (genvar c = 0; c < 2; c++) begin : component
    logic [SUM_WIDTH-1:0] tree [2];
    logic [SUM_WIDTH-1:0] stage2 [2];

    // second compression to two rows, stage 2
    pimc_csa_tree #(
      .WIDTH(SUM_WIDTH),
      .ROWS(4 * NMUL),
      .OUT_ROWS(2)
    ) u_tree (
      .in_rows(slot_rows[c]),
      .out_rows(tree)
    );

    always_ff @(posedge clk) begin
      stage2 <= tree;
    end

    // low bits added, high bits left as two rows, stage 3
    logic [LOW_WIDTH:0] product_low;
    logic [HIGH_WIDTH-1:0] product_high [2];

    always_ff @(posedge clk) begin
      product_low <= (LOW_WIDTH+1)'(stage2[0][LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(stage2[1][LOW_WIDTH-1:0]);
      product_high[0] <= stage2[0][SUM_WIDTH-1:LOW_WIDTH];
      product_high[1] <= stage2[1][SUM_WIDTH-1:LOW_WIDTH];
    end

    // accumulate, stage 4
    // The low bits are added in full and the high bits in carry-save form,
    // so no carry runs the whole width in one cycle. The carries out of
    // both low adders enter the high rows in the free lowest bits of the
    // two carry rows.
    logic [LOW_WIDTH-1:0] acc_low;
    logic [HIGH_WIDTH-1:0] acc_high [2];
    logic [LOW_WIDTH:0] low_next;
    logic [HIGH_WIDTH-1:0] first_rows [2];
    logic [HIGH_WIDTH-1:0] second_rows [2];
    logic [HIGH_WIDTH-1:0] high_next [2];

    assign low_next = (LOW_WIDTH+1)'(acc_low) + (LOW_WIDTH+1)'(product_low[LOW_WIDTH-1:0]);

    pimc_csa_tree #(
      .WIDTH(HIGH_WIDTH),
      .ROWS(3),
      .OUT_ROWS(2)
    ) u_first (
      .in_rows('{acc_high[0], acc_high[1], product_high[0]}),
      .out_rows(first_rows)
    );

    pimc_csa_tree #(
      .WIDTH(HIGH_WIDTH),
      .ROWS(3),
      .OUT_ROWS(2)
    ) u_second (
      .in_rows('{first_rows[0], first_rows[1] | HIGH_WIDTH'(product_low[LOW_WIDTH]), product_high[1]}),
      .out_rows(second_rows)
    );

    assign high_next[0] = second_rows[0];
    assign high_next[1] = second_rows[1] | HIGH_WIDTH'(low_next[LOW_WIDTH]);

    // Slot 0 always follows slot 3, so the accumulator clears itself after
    // the last product of a sample and needs no select in front of the adders.
    always_ff @(posedge clk) begin
      if (rst) begin
        acc_low <= '0;
        acc_high[0] <= '0;
        acc_high[1] <= '0;
      end else if (tag_valid[3]) begin
        acc_low <= last ? '0 : low_next[LOW_WIDTH-1:0];
        acc_high[0] <= last ? '0 : high_next[0];
        acc_high[1] <= last ? '0 : high_next[1];
      end
    end

    // The finished sum is kept apart because the next sample's first product
    // can reach the accumulator before the canceller's first edge when cycles
    // are held. Its low bits are left behind, since their carries are already
    // in the high rows.
    always_ff @(posedge clk) begin
      if (rst) begin
        est[c][0] <= '0;
        est[c][1] <= '0;
      end else if (tag_valid[3] && last) begin
        est[c][0] <= high_next[0];
        est[c][1] <= high_next[1];
      end
    end
  end

endmodule
