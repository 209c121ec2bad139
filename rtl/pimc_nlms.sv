module pimc_nlms
  import pimc_pkg::*;
(
  input  logic                      clk_div2,
  input  logic                      rst,
  input  logic                      adapt_en,
  input  logic [3:0]                mu_shift,
  input  logic [31:0]               head [TERMS],
  input  logic                      head_valid,
  input  logic                      err_valid,
  input  logic [31:0]               err,
  input  logic [55:0]               w [NTAPS],
  output logic                      upd_we,
  output logic [$clog2(NTAPS)-1:0]  upd_tap,
  output logic [27:0]               upd_i,
  output logic [27:0]               upd_q,
  output logic [31:0]               update_count
);

  localparam int TAP_BITS = $clog2(NTAPS);
  localparam int DEPTH = TAPS + 3;
  localparam int FIRST_TAPS = 2 * NMUL;
  localparam int SECOND_TAPS = NTAPS - FIRST_TAPS;
  localparam int FIRST_BITS = $clog2(FIRST_TAPS);
  localparam int SECOND_BITS = $clog2(SECOND_TAPS);
  localparam int POWER_BITS = $clog2(NTAPS * 32768 + 65);

  function automatic logic [143:0] reciprocal_table();
    for (int m = 0; m < 16; m++)
      reciprocal_table[9*m +: 9] = 9'(4096 / (16 + m));
  endfunction

  localparam logic [143:0] RECIPROCAL = reciprocal_table();

  function automatic logic [15:0] magnitude(input logic signed [7:0] high_i, input logic signed [7:0] high_q);
    logic signed [15:0] square_i;
    logic signed [15:0] square_q;
    square_i = high_i * high_i;
    square_q = high_q * high_q;
    return square_i + square_q;
  endfunction

  function automatic logic [27:0] sat28(input logic signed [51:0] value);
    if (value[51:27] == '0 || value[51:27] == '1)
      return value[27:0];
    else
      return {value[51], {27{!value[51]}}};
  endfunction

  // sample parity
  // The parity counts from the release of rst, which must fall between a
  // clk_div4 edge and the next clk_div2 edge.
  logic div4_next;

  always_ff @(posedge clk_div2)
    if (rst)
      div4_next <= 1'b0;
    else
      div4_next <= !div4_next;

  // regressor store, shifted at the mid-period edge
  // Only the valid flags are reset. An update needs the whole window valid,
  // and by then every entry it reads has been loaded since the reset.
  logic [31:0] store [TERMS][DEPTH];
  logic [DEPTH-1:0] store_valid;

  always_ff @(posedge clk_div2)
    if (rst)
      store_valid <= '0;
    else if (!div4_next)
      store_valid <= {store_valid[DEPTH-2:0], head_valid};

  always_ff @(posedge clk_div2)
    if (!div4_next)
      for (int t = 0; t < TERMS; t++) begin
        store[t][0] <= head[t];
        for (int i = 1; i < DEPTH; i++)
          store[t][i] <= store[t][i-1];
      end

  // running power over the taps window
  logic [16:0] newest_power;
  logic [16:0] sample_power [TAPS+2];
  logic [POWER_BITS-1:0] power;

  always_comb begin
    newest_power = '0;
    for (int t = 0; t < TERMS; t++)
      newest_power += 17'(magnitude(store[t][0][31:24], store[t][0][15:8]));
  end

  always_ff @(posedge clk_div2)
    if (rst)
      for (int i = 0; i < TAPS + 2; i++)
        sample_power[i] <= '0;
    else if (!div4_next) begin
      sample_power[0] <= newest_power;
      for (int i = 1; i < TAPS + 2; i++)
        sample_power[i] <= sample_power[i-1];
    end

  // window of the error that loads at this clk_div4 edge
  always_ff @(posedge clk_div2)
    if (rst)
      power <= '0;
    else if (div4_next)
      power <= power + POWER_BITS'(sample_power[1]) - POWER_BITS'(sample_power[TAPS+1]);

  // reciprocal by leading one and table
  logic [POWER_BITS-1:0] biased;
  logic [4:0] exponent_next;
  logic [3:0] mantissa;
  logic [4:0] exponent;
  logic [8:0] scale;

  assign biased = power + POWER_BITS'(64);

  always_comb begin
    exponent_next = 5'd6;
    for (int b = 6; b < POWER_BITS; b++)
      if (biased[b])
        exponent_next = 5'(b);
  end

  assign mantissa = 4'(biased >> (exponent_next - 5'd4));

  always_ff @(posedge clk_div2)
    if (!div4_next) begin
      exponent <= exponent_next;
      scale <= RECIPROCAL[9*mantissa +: 9];
    end

  // error capture
  logic [31:0] error;
  logic error_valid;

  always_ff @(posedge clk_div2)
    if (rst)
      error_valid <= 1'b0;
    else if (!div4_next) begin
      error <= err;
      error_valid <= err_valid;
    end

  // scaled error and step shift
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;
  logic [5:0] exponent_sum;
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;
  logic [4:0] shift;
  logic accepted;

  assign product_i = $signed(error[31:16]) * $signed({1'b0, scale});
  assign product_q = $signed(error[15:0]) * $signed({1'b0, scale});
  assign exponent_sum = 6'(exponent) + 6'(mu_shift);

  always_ff @(posedge clk_div2)
    if (rst)
      accepted <= 1'b0;
    else if (div4_next) begin
      scaled_i <= 17'(product_i >>> 7);
      scaled_q <= 17'(product_q >>> 7);
      shift <= (exponent_sum > 6'd10) ? 5'(exponent_sum - 6'd10) : 5'd0;
      accepted <= error_valid && (&store_valid[TAPS+2:3]);
    end

  // update schedule
  logic [FIRST_BITS-1:0] first_index;
  logic [SECOND_BITS-1:0] second_index;

  always_ff @(posedge clk_div2)
    if (rst) begin
      first_index <= '0;
      second_index <= '0;
    end else if (error_valid) begin
      if (div4_next)
        first_index <= (first_index == FIRST_BITS'(FIRST_TAPS - 1)) ? '0 : first_index + 1'b1;
      else
        second_index <= (second_index == SECOND_BITS'(SECOND_TAPS - 1)) ? '0 : second_index + 1'b1;
    end

  // regressor select and its digits, first update then second
  logic [31:0] first_regressor [FIRST_TAPS];
  logic [31:0] second_regressor [SECOND_TAPS];
  logic [31:0] regressor;
  logic [7:0] one_next [2];
  logic [7:0] two_next [2];
  logic [7:0] neg_next [2];
  logic [7:0] one [2];
  logic [7:0] two [2];
  logic [7:0] neg [2];
  logic [TAP_BITS-1:0] tap_select;

  for (genvar k = 0; k < FIRST_TAPS; k++) begin : first_window
    assign first_regressor[k] = store[k / TAPS][k % TAPS + 3];
  end

  for (genvar k = 0; k < SECOND_TAPS; k++) begin : second_window
    assign second_regressor[k] = store[(FIRST_TAPS + k) / TAPS][(FIRST_TAPS + k) % TAPS + 3];
  end

  assign regressor = div4_next ? first_regressor[first_index] : second_regressor[second_index];

  pimc_booth_encode #(.WIDTH(16)) u_encode_i (.b(regressor[31:16]), .one(one_next[0]), .two(two_next[0]), .neg(neg_next[0]));
  pimc_booth_encode #(.WIDTH(16)) u_encode_q (.b(regressor[15:0]), .one(one_next[1]), .two(two_next[1]), .neg(neg_next[1]));

  always_ff @(posedge clk_div2)
    for (int c = 0; c < 2; c++) begin
      one[c] <= one_next[c];
      two[c] <= two_next[c];
      neg[c] <= neg_next[c];
    end

  always_ff @(posedge clk_div2)
    if (rst)
      tap_select <= '0;
    else if (div4_next)
      tap_select <= TAP_BITS'(first_index);
    else
      tap_select <= TAP_BITS'(FIRST_TAPS) + TAP_BITS'(second_index);

  // product with the conjugate regressor, plus the current tap
  // The tap enters the carry-save tree shifted left by the step shift. The
  // right shift after the final add then gives w + (d >>> shift) exactly,
  // without an adder of its own.
  logic [51:0] partial_ii [9];
  logic [51:0] partial_qq [9];
  logic [51:0] partial_qi [9];
  logic [51:0] partial_iq [9];
  logic [51:0] rows_i [19];
  logic [51:0] rows_q [19];
  logic [51:0] carry_save_i [2];
  logic [51:0] carry_save_q [2];
  logic [26:0] low_i;
  logic [26:0] low_q;
  logic [25:0] high_i [2];
  logic [25:0] high_q [2];
  logic [4:0] shift_sum;
  logic [TAP_BITS-1:0] tap_sum;
  logic accepted_sum;

  pimc_booth #(.A_WIDTH(17), .DIGITS(8), .WIDTH(52), .NEGATE(1'b0)) u_booth_ii (
    .a(scaled_i), .one(one[0]), .two(two[0]), .neg(neg[0]), .rows(partial_ii)
  );

  pimc_booth #(.A_WIDTH(17), .DIGITS(8), .WIDTH(52), .NEGATE(1'b0)) u_booth_qq (
    .a(scaled_q), .one(one[1]), .two(two[1]), .neg(neg[1]), .rows(partial_qq)
  );

  pimc_booth #(.A_WIDTH(17), .DIGITS(8), .WIDTH(52), .NEGATE(1'b0)) u_booth_qi (
    .a(scaled_q), .one(one[0]), .two(two[0]), .neg(neg[0]), .rows(partial_qi)
  );

  pimc_booth #(.A_WIDTH(17), .DIGITS(8), .WIDTH(52), .NEGATE(1'b1)) u_booth_iq (
    .a(scaled_i), .one(one[1]), .two(two[1]), .neg(neg[1]), .rows(partial_iq)
  );

  for (genvar r = 0; r < 9; r++) begin : gather
    assign rows_i[r] = partial_ii[r];
    assign rows_i[9+r] = partial_qq[r];
    assign rows_q[r] = partial_qi[r];
    assign rows_q[9+r] = partial_iq[r];
  end

  assign rows_i[18] = 52'($signed(w[tap_select][55:28])) << shift;
  assign rows_q[18] = 52'($signed(w[tap_select][27:0])) << shift;

  pimc_csa_tree #(.WIDTH(52), .ROWS(19), .OUT_ROWS(2)) u_tree_i (.in_rows(rows_i), .out_rows(carry_save_i));
  pimc_csa_tree #(.WIDTH(52), .ROWS(19), .OUT_ROWS(2)) u_tree_q (.in_rows(rows_q), .out_rows(carry_save_q));

  always_ff @(posedge clk_div2)
    if (rst) begin
      tap_sum <= '0;
      accepted_sum <= 1'b0;
    end else begin
      low_i <= 27'(carry_save_i[0][25:0]) + 27'(carry_save_i[1][25:0]);
      low_q <= 27'(carry_save_q[0][25:0]) + 27'(carry_save_q[1][25:0]);
      for (int r = 0; r < 2; r++) begin
        high_i[r] <= carry_save_i[r][51:26];
        high_q[r] <= carry_save_q[r][51:26];
      end
      shift_sum <= shift;
      tap_sum <= tap_select;
      accepted_sum <= accepted;
    end

  // upper half of the add, step shift and saturation into the tap register
  logic [51:0] sum_i;
  logic [51:0] sum_q;
  logic adapt_q;

  assign sum_i = {high_i[0] + high_i[1] + 26'(low_i[26]), low_i[25:0]};
  assign sum_q = {high_q[0] + high_q[1] + 26'(low_q[26]), low_q[25:0]};

  always_ff @(posedge clk_div2)
    if (rst)
      adapt_q <= 1'b0;
    else
      adapt_q <= adapt_en;

  assign upd_we = accepted_sum && adapt_q;
  assign upd_tap = tap_sum;
  assign upd_i = sat28($signed(sum_i) >>> shift_sum);
  assign upd_q = sat28($signed(sum_q) >>> shift_sum);

  always_ff @(posedge clk_div2)
    if (rst)
      update_count <= '0;
    else if (upd_we)
      update_count <= update_count + 1'b1;

endmodule
