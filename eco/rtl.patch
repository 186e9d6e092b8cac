--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -48,8 +48,10 @@
   logic result_ok;
   logic overrun_flag;
   logic in_reset;
+  logic refused;
   logic run_fabric;
   logic ok_fabric;
+  logic refused_fabric;
 
   sync_2ff u_sync_run (
     .clk (hclk),
@@ -75,14 +77,22 @@
     .q   (creset)
   );
 
-  // request, then running until run has risen and fallen
+  sync_2ff u_sync_refused (
+    .clk (hclk),
+    .d   (refused),
+    .q   (refused_fabric)
+  );
+
+  // request, then running until run has risen and fallen. A request that
+  // the compute domain refuses after its reset ends as a search that ran
+  // with no report.
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       start_req <= 1'b0;
       run_state <= 1'b0;
     end else if (start) begin
       start_req <= 1'b1;
-    end else if (start_req && run_fabric) begin
+    end else if (start_req && (run_fabric || refused_fabric)) begin
       start_req <= 1'b0;
       run_state <= 1'b1;
     end else if (run_state && !run_fabric) begin
@@ -126,12 +136,17 @@
     .q   (start_seen)
   );
 
-  // compute domain in reset
+  // The compute domain stays in reset, as seen from hclk, until it has seen
+  // the request low. A request that is high when the reset ends may be one
+  // that was accepted before it, so it is refused, and in_reset falls one
+  // cycle after refused.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_reset <= 1'b1;
+      refused  <= 1'b0;
     end else begin
-      in_reset <= 1'b0;
+      in_reset <= in_reset & (start_seen | refused);
+      refused  <= in_reset & start_seen;
     end
   end
 
@@ -139,8 +154,8 @@
   // Acceptance
   // ---------------------------------------------------------------------------
 
-  // A request is new once it has been seen low since the last capture. After
-  // a compute reset a high request counts as new.
+  // A request is new once it has been seen low since the last capture or
+  // the last compute reset.
   logic       armed;
   logic       watching;
   logic [1:0] watch_count;
@@ -152,7 +167,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      armed       <= 1'b1;
+      armed       <= 1'b0;
       watching    <= 1'b0;
       watch_count <= 2'd0;
     end else begin
@@ -205,7 +220,8 @@
   // ---------------------------------------------------------------------------
 
   // Run stays high for eight cycles after the end, so that result_ok and the
-  // overrun flag have crossed before the fall of run is seen.
+  // overrun flag have crossed before the fall of run is seen, and until the
+  // request has been seen low, so that the fabric has seen run high.
   logic       ending;
   logic [2:0] end_count;
 
@@ -233,7 +249,7 @@
           result_ok <= search_end & search_ok;
         end else if (ending) begin
           end_count <= end_count + 3'd1;
-          if (end_count == 3'd7) begin
+          if (end_count == 3'd7 && !start_seen) begin
             ending <= 1'b0;
             run    <= 1'b0;
           end
