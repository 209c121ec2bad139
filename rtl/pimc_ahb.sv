module pimc_ahb
  import pimc_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_rst,
  output logic        req,
  output logic        req_write,
  output logic [1:0]  req_branch,
  output logic [7:0]  req_offset,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;
  localparam logic [31:0] PARAM_VALUE = 32'((4 << 4) | TAPS);
  localparam logic [7:0]  TAP_END = 8'(8'h40 + 8 * NTAPS);

  // synchronizers
  logic ack_seen;
  logic core_in_reset;

  pimc_sync_bit u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  pimc_sync_bit u_status_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // address phase decode
  logic       transfer;
  logic [3:0] region;
  logic [7:0] offset;
  logic       word_access;
  logic       global_hit;
  logic       branch_hit;
  logic       tap_hit;

  assign transfer = hsel & hready & htrans[1];
  assign region = haddr[11:8];
  assign offset = haddr[7:0];
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign tap_hit = (offset >= 8'h40) && (offset < TAP_END);
  assign global_hit = (region == 4'd0) && (offset[7:4] == 4'd0);
  assign branch_hit = (region >= 4'd1) && (region <= 4'd4) && ((offset[7:4] == 4'd0) || tap_hit);

  // global registers
  logic [31:0] scratch;
  logic        scratch_write;
  logic [31:0] global_rdata;

  always_comb begin
    case (offset[3:2])
      2'd0: global_rdata = ID_VALUE;
      2'd1: global_rdata = PARAM_VALUE;
      2'd2: global_rdata = {31'd0, core_in_reset};
      default: global_rdata = scratch_write ? hwdata : scratch;
    endcase
  end

  // A request dropped by hresetn may still be acknowledged by the core side,
  // up to about nine hclk cycles later. New requests wait out that time, so
  // that a stale acknowledge is seen before the request bundle can change.
  // The same wait follows a core reset, so that the first request reaches
  // the core side after it has stopped ignoring requests.
  logic [3:0] holdoff;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      holdoff <= 4'd12;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // transfer control
  logic core_wait;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      core_wait <= 1'b0;
      req <= 1'b0;
      scratch <= '0;
      scratch_write <= 1'b0;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else if (core_wait) begin
      if (core_in_reset) begin
        core_wait <= 1'b0;
        req <= 1'b0;
        hresp <= 1'b1;
      end else if (req && ack_seen) begin
        core_wait <= 1'b0;
        req <= 1'b0;
        hreadyout <= 1'b1;
      end else if (!req && !ack_seen && holdoff == 4'd0) begin
        req <= 1'b1;
      end
    end else begin
      if (scratch_write) begin
        scratch <= hwdata;
      end
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      scratch_write <= 1'b0;
      if (transfer) begin
        if (!word_access || !(global_hit || branch_hit) || (branch_hit && core_in_reset)) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (branch_hit) begin
          hreadyout <= 1'b0;
          core_wait <= 1'b1;
        end else begin
          scratch_write <= hwrite && (offset[3:2] == 2'd3);
        end
      end
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (hreadyout && !core_wait && transfer) begin
      hrdata <= global_rdata;
    end else if (core_wait && req && ack_seen) begin
      hrdata <= ack_rdata;
    end
  end

  // address of the waiting access
  logic       access_write;
  logic [1:0] access_branch;
  logic [7:0] access_offset;

  always_ff @(posedge hclk) begin
    if (hreadyout && !core_wait && transfer) begin
      access_write <= hwrite;
      access_branch <= 2'(region - 4'd1);
      access_offset <= offset;
    end
  end

  // request bundle, changed only where the request rises
  always_ff @(posedge hclk) begin
    if (core_wait && !req && !ack_seen && holdoff == 4'd0 && !core_in_reset) begin
      req_write <= access_write;
      req_branch <= access_branch;
      req_offset <= access_offset;
      req_wdata <= hwdata;
    end
  end

endmodule
