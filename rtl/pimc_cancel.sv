module pimc_cancel #(
  parameter int SUM_WIDTH = 39,
  parameter int LOW_WIDTH = 13
) (
  input logic clk,
  input logic clk_div4,
  input logic rst,
  input logic [1:0] phase,
  input logic step,
  input logic load,
  input logic rx_in_valid,
  input logic [31:0] rx_in,
  input logic [SUM_WIDTH-LOW_WIDTH-1:0] est [2][2],
  output logic err_valid,
  output logic [31:0] err
);

  // The rows hold the FIR's sum above its low bits, so the estimate before
  // saturation is their sum shifted right by SHIFT.
  localparam int WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam int SHIFT = 17 - LOW_WIDTH;
  localparam int SHIFTED = WIDTH - SHIFT;
  localparam int SPLIT = WIDTH / 2;
  localparam int HIGH = WIDTH - SPLIT;

  function automatic logic [15:0] sat16(input logic [SHIFTED-1:0] value);
    logic [SHIFTED-16:0] top;
    top = value[SHIFTED-1:15];
    if (top == '0 || top == '1) begin
      return value[15:0];
    end
    return {value[SHIFTED-1], {15{~value[SHIFTED-1]}}};
  endfunction

  logic rx_valid;
  logic [31:0] rx;

  // receive input
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx <= '0;
    end else begin
      rx_valid <= rx_in_valid;
      rx <= rx_in;
    end
  end

  // The estimate and the difference are each added in two halves, the low
  // one on edge 4j+5 and the high one on 4j+6, and the result is saturated
  // on 4j+7. The error register then takes it on 4j+8 without logic, and its
  // source never changes on a divided-clock edge.
  logic low_step;
  logic high_step;

  assign low_step = phase == 2'd0 && step;
  assign high_step = phase == 2'd1 && step;

  logic [15:0] result [2];

  // Component 0 is I (bits 31:16), component 1 is Q.
  for (genvar c = 0; c < 2; c++) begin : component
    logic [15:0] received;

    assign received = rx[16*(1-c) +: 16];

    // The difference is summed from the rows directly, because r*2^SHIFT +
    // 2^SHIFT - 1 - sum, shifted right by SHIFT, equals r - (sum >>> SHIFT).
    // The two +1 of the negated rows go in the free lowest bit of the carry
    // row and in the carry into the low half.
    logic [WIDTH-1:0] offset;
    logic [WIDTH-1:0] compressed [2];
    logic [WIDTH-1:0] diff_rows [2];

    assign offset = {SHIFTED'(signed'(received)), {SHIFT{1'b1}}};

    pimc_csa_tree #(
      .WIDTH(WIDTH),
      .ROWS(3),
      .OUT_ROWS(2)
    ) u_compress (
      .in_rows('{offset, ~est[c][0], ~est[c][1]}),
      .out_rows(compressed)
    );

    assign diff_rows[0] = compressed[0];
    assign diff_rows[1] = compressed[1] | WIDTH'(1);

    // low halves, edge 4j+5
    logic [SPLIT:0] est_low;
    logic [SPLIT:0] diff_low;
    logic [SPLIT-SHIFT:0] est_low_q;
    logic [SPLIT-SHIFT:0] diff_low_q;
    logic [HIGH-1:0] est_high_q [2];
    logic [HIGH-1:0] diff_high_q [2];

    assign est_low = (SPLIT+1)'(est[c][0][SPLIT-1:0]) + (SPLIT+1)'(est[c][1][SPLIT-1:0]);
    assign diff_low = (SPLIT+1)'(diff_rows[0][SPLIT-1:0]) + (SPLIT+1)'(diff_rows[1][SPLIT-1:0]) + 1'b1;

    always_ff @(posedge clk) begin
      if (low_step) begin
        est_low_q <= (SPLIT-SHIFT+1)'(est_low >> SHIFT);
        diff_low_q <= (SPLIT-SHIFT+1)'(diff_low >> SHIFT);
        est_high_q[0] <= est[c][0][WIDTH-1:SPLIT];
        est_high_q[1] <= est[c][1][WIDTH-1:SPLIT];
        diff_high_q[0] <= diff_rows[0][WIDTH-1:SPLIT];
        diff_high_q[1] <= diff_rows[1][WIDTH-1:SPLIT];
      end
    end

    // high halves, edge 4j+6
    logic signed [SHIFTED-1:0] estimate;
    logic [SHIFTED-1:0] difference;
    logic above;
    logic below;
    logic [SHIFTED-1:0] difference_q;

    assign estimate = {est_high_q[0] + est_high_q[1] + HIGH'(est_low_q[SPLIT-SHIFT]), est_low_q[SPLIT-SHIFT-1:0]};
    assign difference = {diff_high_q[0] + diff_high_q[1] + HIGH'(diff_low_q[SPLIT-SHIFT]), diff_low_q[SPLIT-SHIFT-1:0]};

    always_ff @(posedge clk) begin
      if (high_step) begin
        above <= estimate > SHIFTED'(32767);
        below <= estimate < -SHIFTED'(32768);
        difference_q <= difference;
      end
    end

    // saturation, edge 4j+7
    // A saturated estimate leaves r minus the limit.
    logic [15:0] limited;

    always_comb begin
      if (above) begin
        limited = sat16(SHIFTED'(signed'(received)) - SHIFTED'(32767));
      end else if (below) begin
        limited = sat16(SHIFTED'(signed'(received)) + SHIFTED'(32768));
      end else begin
        limited = sat16(difference_q);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        result[c] <= limited;
      end
    end
  end

  // error
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      err_valid <= 1'b0;
      err <= '0;
    end else begin
      err_valid <= rx_valid;
      err <= {result[0], result[1]};
    end
  end

endmodule
