--- a/rtl/pimc_basis.sv
+++ b/rtl/pimc_basis.sv
@@ -264,9 +264,10 @@
     assign t3_out[c] = 16'((t3_last[0] + t3_last[1]) >> 12);
   end
 
-  // The stages run on every core edge and only the output register is
-  // enabled. Run freely, it would change on the delay line's clk_div4 edge
-  // when sync holds phase 3 for three cycles.
+  // The stages run on every core edge. The output register loads on the
+  // core edge after each capture edge, when stage 4 holds the terms of the
+  // sample captured a period before, however long sync holds a phase. Run
+  // freely, it would change on the delay line's clk_div4 edge.
   always_ff @(posedge clk) begin
     if (load) begin
       term[0] <= {t1_out[0], t1_out[1]};
--- a/rtl/pimc_branch.sv
+++ b/rtl/pimc_branch.sv
@@ -231,11 +231,17 @@
     end
   end
 
-  // The basis terms and the canceller's result load on the counted edge into
-  // phase 3, but not on a divider load, which can make that edge a clk_div4
-  // edge.
+  // The basis terms load on the core edge after each capture edge and the
+  // canceller's result on the counted edge into phase 3, but neither on a
+  // divider load, which can make that edge a clk_div4 edge.
+  logic captured;
+  logic basis_load;
   logic late_load;
 
+  always_ff @(posedge clk)
+    captured <= capture;
+
+  assign basis_load = captured && !load;
   assign late_load = phase == 2'd2 && step && !load;
 
   // basis terms
@@ -245,7 +251,7 @@
   pimc_basis u_basis (
     .clk        (clk),
     .rst        (rst),
-    .load       (late_load),
+    .load       (basis_load),
     .hist_x     (hist_x_q),
     .hist_e     (hist_e_q),
     .hist_valid (hist_valid_q),
--- a/rtl/pimc_cancel.sv
+++ b/rtl/pimc_cancel.sv
@@ -153,19 +153,37 @@
     end
   end
 
+  // valid and clip flag of the result
+  // They load with it, because in test mode clk_div4 is the scan clock and
+  // rx_valid then moves on every edge.
+  logic result_valid;
+  logic result_clip;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_valid <= 1'b0;
+    end else if (load) begin
+      result_valid <= rx_valid;
+    end
+  end
+
+  always_ff @(posedge clk)
+    if (load) begin
+      result_clip <= rx_clip;
+    end
+
   // error
   always_ff @(posedge clk_div4) begin
     if (rst) begin
       err_valid <= 1'b0;
       err <= '0;
     end else begin
-      err_valid <= rx_valid;
+      err_valid <= result_valid;
       err <= {result[0], result[1]};
     end
   end
 
-  // clip flag of the same sample, beside err_valid
   always_ff @(posedge clk_div4)
-    err_clip <= rx_clip;
+    err_clip <= result_clip;
 
 endmodule
