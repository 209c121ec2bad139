diff --git a/rtl/pimc_branch.sv b/rtl/pimc_branch.sv
index 6278bd8..4941f5e 100644
--- a/rtl/pimc_branch.sv
+++ b/rtl/pimc_branch.sv
@@ -107,8 +107,10 @@ module pimc_branch
   // receive ports
   logic        rx_port_valid;
   logic [31:0] rx_port;
+  logic        rx_port_clip;
   logic        rx_launch_valid;
   logic [31:0] rx_launch;
+  logic        rx_launch_clip;
 
   // The port-side valid bits clear only on those edges, as registers on
   // clk_div4 would, so that rx_out_valid never moves between them.
@@ -134,6 +136,19 @@ module pimc_branch
       rx_launch <= rx_port;
     end
 
+  // A half at either full-scale code marks a sample clipped ahead of the
+  // block. The flag follows the sample to the error beside its valid bit.
+  function automatic logic full_scale(input logic [15:0] half);
+    return half == 16'h8000 || half == 16'h7fff;
+  endfunction
+
+  assign rx_port_clip = full_scale(rx_port[31:16]) || full_scale(rx_port[15:0]);
+
+  always_ff @(posedge clk)
+    if (launch) begin
+      rx_launch_clip <= rx_port_clip;
+    end
+
   logic        hist_valid_q;
   logic [31:0] hist_x_q;
   logic [11:0] hist_e_q;
@@ -143,6 +158,7 @@ module pimc_branch
   logic [31:0] cfg_wdata_q;
   logic        rx_in_valid_q;
   logic [31:0] rx_in_q;
+  logic        rx_in_clip_q;
 
   always_ff @(posedge clk)
     if (rst) begin
@@ -163,10 +179,12 @@ module pimc_branch
       cfg_addr_q <= cfg_addr;
       cfg_wdata_q <= cfg_wdata;
       rx_in_q <= rx_launch;
+      rx_in_clip_q <= rx_launch_clip;
     end
 
   logic        err_valid;
   logic [31:0] err;
+  logic        err_clip;
   logic [31:0] read_data;
   logic        read_valid;
 
@@ -280,13 +298,19 @@ module pimc_branch
     .load        (late_load),
     .rx_in_valid (rx_in_valid_q),
     .rx_in       (rx_in_q),
+    .rx_in_clip  (rx_in_clip_q),
     .est         (est),
     .err_valid   (err_valid),
-    .err         (err)
+    .err         (err),
+    .err_clip    (err_clip)
   );
 
   // adaptation
+  // With CLIP_SKIP set, a clipped sample reaches the NLMS as an invalid one.
+  // rx_out keeps err_valid.
   logic adapt_en;
+  logic clip_skip;
+  logic update_valid;
   logic [3:0] mu_shift;
   logic [55:0] w [NTAPS];
   logic upd_we;
@@ -295,6 +319,8 @@ module pimc_branch
   logic [27:0] upd_q;
   logic [31:0] update_count;
 
+  assign update_valid = err_valid && !(clip_skip && err_clip);
+
   pimc_nlms u_nlms (
     .clk_div2     (clk_div2),
     .rst          (rst),
@@ -302,7 +328,7 @@ module pimc_branch
     .mu_shift     (mu_shift),
     .head         (head),
     .head_valid   (head_valid),
-    .err_valid    (err_valid),
+    .err_valid    (update_valid),
     .err          (err),
     .w            (w),
     .upd_we       (upd_we),
@@ -346,6 +372,7 @@ module pimc_branch
     .cfg_rdata    (read_data),
     .cfg_rvalid   (read_valid),
     .adapt_en     (adapt_en),
+    .clip_skip    (clip_skip),
     .mu_shift     (mu_shift),
     .update_count (update_count),
     .w            (w),
@@ -359,7 +386,9 @@ module pimc_branch
   // Each applied update is timed in advancing core edges from its error's
   // clk_div4 edge to the first accumulation of its tap that was read after
   // the write, four core edges before. The check keeps its own copy of the
-  // update schedule, so a misrouted write fails as well.
+  // update schedule, so a misrouted write fails as well. Its schedule
+  // advances on the NLMS's own qualified valid, because a skipped clipped
+  // sample moves neither.
   localparam int LATENCY_LIMIT = 16;
   localparam int FIRST_TAPS = 2 * NMUL;
 
@@ -394,7 +423,7 @@ module pimc_branch
       if (step)
         counted_edge <= counted_edge + 1;
 
-      if (phase == 2'd0 && step && err_valid) begin
+      if (phase == 2'd0 && step && update_valid) begin
         error_edge[first_slot] <= counted_edge;
         error_edge[FIRST_TAPS + second_slot] <= counted_edge;
         first_slot <= (first_slot + 1) % FIRST_TAPS;
diff --git a/rtl/pimc_branch_regs.sv b/rtl/pimc_branch_regs.sv
index c361183..7b8a7e9 100644
--- a/rtl/pimc_branch_regs.sv
+++ b/rtl/pimc_branch_regs.sv
@@ -12,6 +12,7 @@ module pimc_branch_regs
   output logic [31:0]               cfg_rdata,
   output logic                      cfg_rvalid,
   output logic                      adapt_en,
+  output logic                      clip_skip,
   output logic [3:0]                mu_shift,
   input  logic [31:0]               update_count,
   input  logic [55:0]               w [NTAPS],
@@ -40,9 +41,11 @@ module pimc_branch_regs
   always_ff @(posedge clk_div4)
     if (rst) begin
       adapt_en <= 1'b0;
+      clip_skip <= 1'b0;
       mu_shift <= 4'd4;
     end else if (cfg_sel && cfg_write && cfg_addr == BCTRL) begin
       adapt_en <= cfg_wdata[0];
+      clip_skip <= cfg_wdata[1];
       mu_shift <= cfg_wdata[11:8];
     end
 
@@ -69,7 +72,7 @@ module pimc_branch_regs
       cfg_rvalid <= cfg_sel && !cfg_write;
       if (cfg_sel && !cfg_write) begin
         if (cfg_addr == BCTRL)
-          cfg_rdata <= {20'd0, mu_shift, 7'd0, adapt_en};
+          cfg_rdata <= {20'd0, mu_shift, 6'd0, clip_skip, adapt_en};
         else if (cfg_addr == UPDATES)
           cfg_rdata <= update_count;
         else if (tap_hit)
diff --git a/rtl/pimc_cancel.sv b/rtl/pimc_cancel.sv
index f720280..6fe172e 100644
--- a/rtl/pimc_cancel.sv
+++ b/rtl/pimc_cancel.sv
@@ -10,9 +10,11 @@ module pimc_cancel #(
   input logic load,
   input logic rx_in_valid,
   input logic [31:0] rx_in,
+  input logic rx_in_clip,
   input logic [SUM_WIDTH-LOW_WIDTH-1:0] est [2][2],
   output logic err_valid,
-  output logic [31:0] err
+  output logic [31:0] err,
+  output logic err_clip
 );
 
   // The rows hold the FIR's sum above its low bits, so the estimate before
@@ -34,6 +36,7 @@ module pimc_cancel #(
 
   logic rx_valid;
   logic [31:0] rx;
+  logic rx_clip;
 
   // receive input
   always_ff @(posedge clk_div4) begin
@@ -46,6 +49,9 @@ module pimc_cancel #(
     end
   end
 
+  always_ff @(posedge clk_div4)
+    rx_clip <= rx_in_clip;
+
   // The estimate and the difference are each added in two halves, the low
   // one on edge 4j+5 and the high one on 4j+6, and the result is saturated
   // on 4j+7. The error register then takes it on 4j+8 without logic, and its
@@ -158,4 +164,8 @@ module pimc_cancel #(
     end
   end
 
+  // clip flag of the same sample, beside err_valid
+  always_ff @(posedge clk_div4)
+    err_clip <= rx_clip;
+
 endmodule
