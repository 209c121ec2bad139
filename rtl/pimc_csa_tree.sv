module pimc_csa_tree #(
  parameter int WIDTH = 34,
  parameter int ROWS = 9,
  parameter int OUT_ROWS = 2
) (
  input logic [WIDTH-1:0] in_rows [ROWS],
  output logic [WIDTH-1:0] out_rows [OUT_ROWS]
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 compressors, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [COUNT - GROUPS];

    if (l == 0) begin : head
      assign current = in_rows;
    end else begin : chain
      assign current = level[l-1].next;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = current[3*g];
      assign y = current[3*g+1];
      assign z = current[3*g+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign next[2*g] = x ^ y ^ z;
      assign next[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
      assign next[r-GROUPS] = current[r];
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : result
    if (r >= rows_after(LEVELS)) begin : empty
      assign out_rows[r] = '0;
    end else if (LEVELS == 0) begin : direct
      assign out_rows[r] = in_rows[r];
    end else begin : reduced
      assign out_rows[r] = level[LEVELS-1].next[r];
    end
  end

endmodule
