// Simulation model of the kit macro. A write overwrites the word, where the
// kit's own model ORs it in, and an edge without chip enable leaves X on
// rd_out, so a capture outside the cycle after a read shows up.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 32'bx;
      end
    end else begin
      rd_out <= 32'bx;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        mem[addr_in] <= 32'bx;
      end
    end
  end

endmodule
