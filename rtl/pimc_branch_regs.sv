module pimc_branch_regs
  import pimc_pkg::*;
(
  input  logic                      clk_div4,
  input  logic                      rst,
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_rvalid,
  output logic                      adapt_en,
  output logic [3:0]                mu_shift,
  input  logic [31:0]               update_count,
  input  logic [55:0]               w [NTAPS],
  output logic                      bus_we,
  output logic [$clog2(NTAPS)-1:0]  bus_tap,
  output logic                      bus_q,
  output logic [27:0]               bus_data
);

  localparam int TAP_BITS = $clog2(NTAPS);

  localparam logic [7:0] BCTRL = 8'h00;
  localparam logic [7:0] UPDATES = 8'h0c;
  localparam logic [7:0] TAP_BASE = 8'h40;

  // address decode
  logic [4:0] tap_index;
  logic tap_hit;
  logic [27:0] tap_value;

  assign tap_index = 5'((cfg_addr - TAP_BASE) >> 3);
  assign tap_hit = (cfg_addr >= TAP_BASE) && (tap_index < 5'(NTAPS)) && (cfg_addr[1:0] == 2'b00);
  assign tap_value = cfg_addr[2] ? w[tap_index[TAP_BITS-1:0]][27:0] : w[tap_index[TAP_BITS-1:0]][55:28];

  // control register
  always_ff @(posedge clk_div4)
    if (rst) begin
      adapt_en <= 1'b0;
      mu_shift <= 4'd4;
    end else if (cfg_sel && cfg_write && cfg_addr == BCTRL) begin
      adapt_en <= cfg_wdata[0];
      mu_shift <= cfg_wdata[11:8];
    end

  // tap writes, passed to the coefficient registers
  always_ff @(posedge clk_div4)
    if (rst) begin
      bus_we <= 1'b0;
      bus_tap <= '0;
      bus_q <= 1'b0;
      bus_data <= '0;
    end else begin
      bus_we <= cfg_sel && cfg_write && tap_hit;
      bus_tap <= tap_index[TAP_BITS-1:0];
      bus_q <= cfg_addr[2];
      bus_data <= cfg_wdata[27:0];
    end

  // read data
  always_ff @(posedge clk_div4)
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_sel && !cfg_write;
      if (cfg_sel && !cfg_write) begin
        if (cfg_addr == BCTRL)
          cfg_rdata <= {20'd0, mu_shift, 7'd0, adapt_en};
        else if (cfg_addr == UPDATES)
          cfg_rdata <= update_count;
        else if (tap_hit)
          cfg_rdata <= {{4{tap_value[27]}}, tap_value};
        else
          cfg_rdata <= '0;
      end
    end

endmodule
