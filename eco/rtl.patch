--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -52,6 +52,9 @@
   logic run_fabric;
   logic ok_fabric;
   logic refused_fabric;
+  logic active;
+  logic active_fabric;
+  logic search_seen;
 
   sync_2ff u_sync_run (
     .clk (hclk),
@@ -83,25 +86,39 @@
     .q   (refused_fabric)
   );
 
+  sync_2ff u_sync_active (
+    .clk (hclk),
+    .d   (active),
+    .q   (active_fabric)
+  );
+
+  // A capture or a search in the compute domain, as seen from hclk. Its
+  // synchronizer has no reset, so that it outlasts a fabric reset.
+  assign search_seen = run_fabric | active_fabric;
+
   // request, then running until run has risen and fallen. A request that
   // the compute domain refuses after its reset ends as a search that ran
-  // with no report.
+  // with no report. The refusal is taken only with active seen as well:
+  // both rise on one clk edge but cross apart, and a refusal taken first
+  // would raise DONE before active reaches hclk and raises BUSY again.
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       start_req <= 1'b0;
       run_state <= 1'b0;
     end else if (start) begin
       start_req <= 1'b1;
-    end else if (start_req && (run_fabric || refused_fabric)) begin
+    end else if (start_req && (run_fabric || (refused_fabric && active_fabric))) begin
       start_req <= 1'b0;
       run_state <= 1'b1;
-    end else if (run_state && !run_fabric) begin
+    end else if (run_state && !search_seen) begin
       run_state <= 1'b0;
     end
   end
 
-  assign busy     = start_req | run_state | run_fabric;
-  assign done_set = run_state & ~run_fabric;
+  // DONE waits for the fall of both levels, so that BUSY falls with it at
+  // every clock ratio.
+  assign busy     = start_req | run_state | search_seen;
+  assign done_set = run_state & ~search_seen;
   assign done_ok  = ok_fabric;
 
   // performance figures, qualified by the fall of run
@@ -150,6 +167,14 @@
     end
   end
 
+  // The request seen or a search running holds BUSY across a fabric reset
+  // until the compute domain has dropped or ended what it took. It has no
+  // reset, so that a compute reset cannot lower it while the request is
+  // still seen, and a refusal is answered only once the request is seen low.
+  always_ff @(posedge clk) begin
+    active <= start_seen | run;
+  end
+
   // ---------------------------------------------------------------------------
   // Acceptance
   // ---------------------------------------------------------------------------
