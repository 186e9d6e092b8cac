--- a/tb/cfg_cdc_proof.sby	2026-12-25 03:35:08.994669073 +0000
+++ b/tb/cfg_cdc_proof.sby	2026-12-25 03:35:12.086388716 +0000
@@ -29,16 +29,20 @@
 fixed_1_7 pdr fixed ratio
 fixed_1_10 pdr fixed ratio
 ratio_reach ratio
+ratio_release ratio
 
 [options]
 pdr: mode prove
 kind_early: expect fail
+ratio_release: expect fail
 reach: mode cover
 reach: depth 160
 ratio_bmc: mode bmc
 ratio_bmc: depth 150
 ratio_reach: mode cover
-ratio_reach: depth 100
+ratio_reach: depth 160
+ratio_release: mode bmc
+ratio_release: depth 150
 multiclock on
 # A task that runs longer than an hour fails
 timeout 3600
@@ -48,6 +52,7 @@
 reach: smtbmc
 ratio_bmc: smtbmc yices
 ratio_reach: smtbmc yices
+ratio_release: smtbmc yices
 
 [script]
 report: read_slang peak_sorter.sv cfg_cdc_proof.sv --top proof_report
@@ -76,6 +81,7 @@
 fixed_1_10: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=10 -G HCLK_HALF_MAX=10 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
 ratio_bmc: read_slang sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
 ratio_reach: read_slang sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+ratio_release: read_slang -G CLK_HALF_MIN=4 -G CLK_HALF_MAX=4 -G HCLK_HALF_MIN=1 -G HCLK_HALF_MAX=1 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc_release.sv cfg_cdc_proof.sv --top proof_ratio
 hierarchy
 proc
 unreset: # fft_kind without its reset, as in the mutant
@@ -87,8 +93,11 @@
 setattr -unset replaced_by_gclk w:global_clock
 prep
 fixed: # ratio_any proves the other checks at every ratio, so a fixed ratio
-fixed: # keeps only the two that need one
-fixed: chformal -assert -remove c:* c:*accept_unanswered c:*refusal_after_reset %u %d
+fixed: # keeps the two that need one, and the answer and DONE after a search
+fixed: # of their own
+fixed: chformal -assert -remove c:* c:*accept_unanswered c:*refusal_after_reset c:*answer_searched c:*done_searched %u %u %u %d
+ratio_release: # release 1.3 crossing with hclk four times faster than clk
+ratio_release: chformal -assert -remove c:* c:*answer_searched c:*done_searched %u %d
 
 [files]
 ../rtl/sync_2ff.sv
@@ -100,3 +109,6 @@
 cfg_cdc_proof.sv
 ratio: sync_2ff_formal.sv
 
+# release 1.3 crossing, which the make target copies from rtl/ into the job
+# folder
+ratio_release: cfg_cdc_release.sv
--- a/tb/cfg_cdc_proof.sv	2026-12-25 03:35:08.994556021 +0000
+++ b/tb/cfg_cdc_proof.sv	2026-12-25 03:35:08.999052583 +0000
@@ -821,7 +821,7 @@
 // period chosen in the first step from its range, and hclk starts at a free
 // level and point of its half period. Each reset is asserted at any step and
 // released at any step after its minimum: rst_n after 4 rising clk edges,
-// hresetn after 4 rising hclk edges and 4 rising clk edges. The bus and the
+// hresetn after 4 rising hclk edges, with no clk edge at all. The bus and the
 // compute side are free. These tasks read sync_2ff_formal.sv, whose first
 // stage may resolve one edge late.
 module proof_ratio #(
@@ -829,7 +829,7 @@
   parameter int CLK_HALF_MAX  = 3,
   parameter int HCLK_HALF_MIN = 1,
   parameter int HCLK_HALF_MAX = 30,
-  parameter int WAIT_ROUNDS   = 9,
+  parameter int WAIT_ROUNDS   = 16,
   parameter bit FREE_CLOCKS   = 1'b0
 ) (
   input  logic [$clog2(CLK_HALF_MAX+1)-1:0]  clk_half_pick,
@@ -925,7 +925,6 @@
   logic       hresetn = 1'b0;
   logic [2:0] rst_edges = 3'd0;
   logic [2:0] hrst_edges = 3'd0;
-  logic [2:0] hrst_clk_edges = 3'd0;
 
   always_ff @(posedge global_clock) begin
     if (rst_n) begin
@@ -943,18 +942,14 @@
     end
     if (hresetn) begin
       if (hrst_assert) begin
-        hresetn        <= 1'b0;
-        hrst_edges     <= 3'd0;
-        hrst_clk_edges <= 3'd0;
+        hresetn    <= 1'b0;
+        hrst_edges <= 3'd0;
       end
     end else begin
       if (hclk_rise && hrst_edges != 3'd4) begin
         hrst_edges <= hrst_edges + 3'd1;
       end
-      if (clk_rise && hrst_clk_edges != 3'd4) begin
-        hrst_clk_edges <= hrst_clk_edges + 3'd1;
-      end
-      if (hrst_release && hrst_edges == 3'd4 && hrst_clk_edges == 3'd4) begin
+      if (hrst_release && hrst_edges == 3'd4) begin
         hresetn <= 1'b1;
       end
     end
@@ -1102,6 +1097,7 @@
   logic       unanswered = 1'b0;
   logic       unaccepted = 1'b0;
   logic       asked = 1'b0;
+  logic       searched = 1'b0;
   logic       reset_seen = 1'b0;
   logic [2:0] low_edges = 3'd0;
 
@@ -1125,6 +1121,12 @@
     end
 
     if (request_new) begin
+      searched <= 1'b0;
+    end else if (search_new) begin
+      searched <= 1'b1;
+    end
+
+    if (request_new) begin
       reset_seen <= !crst_n;
     end else if (!crst_n) begin
       reset_seen <= 1'b1;
@@ -1151,7 +1153,8 @@
   // BUSY with no search running, outside the resets, counted in rounds. A
   // round ends once both clocks have risen, so it is at most one period of
   // the slower clock at a fixed ratio, and a bound on rounds holds at every
-  // ratio.
+  // ratio. BUSY now waits for the request level to fall in clk and cross
+  // back, so a request refused after a compute reset takes up to 15 rounds.
   logic                            waiting;
   logic                            clk_risen = 1'b0;
   logic                            hclk_risen = 1'b0;
@@ -1183,15 +1186,23 @@
   // A withdrawn request can still be accepted at the first three clk edges
   // after its fall, while the synchronizer with a late first stage shows it.
   // A request that the clk domain sees is answered by a capture, a refusal
-  // or a run that the fabric has sampled.
+  // or a run that the fabric has sampled. A run that answers a request, and
+  // DONE, follow a search accepted after the request or a compute reset, so
+  // that a search accepted from a request withdrawn by a fabric reset never
+  // answers a later START.
   always @(*) begin
     if (search_new) begin
       accept_withdrawn: assert (low_edges != 3'd4);
     end
+    if (answered && fabric_run_last) begin
+      answer_searched: assert (searched);
+    end
     if (done_new) begin
       done_asked: assert (asked);
       done_answered: assert (!unanswered);
+      done_searched: assert (searched || reset_seen);
     end
+    done_idle: assert (!(u_ahb_regs.done && status_busy));
     if (crst_n && high_edges == 2'd3 && u_cfg_cdc.start_seen) begin
       no_deadlock: assert (u_cfg_cdc.armed || u_cfg_cdc.watching || u_cfg_cdc.run
                            || u_cfg_cdc.in_reset || u_cfg_cdc.u_sync_run.stage1
@@ -1253,6 +1264,9 @@
     reach_slow_refusal: cover (slow && refusal);
     reach_slow_done_after_reset: cover (slow && done_new && reset_seen);
     reach_late_request: cover (u_cfg_cdc.start_req && u_cfg_cdc.u_sync_start.held);
+    reach_fast_busy_after_reset: cover (fast && hrst_n && status_busy && !u_cfg_cdc.start_req
+                                        && !u_cfg_cdc.run_state && !u_cfg_cdc.run_fabric);
+    reach_fast_search_after_reset: cover (fast && search_new && hrst_n && !asked);
   end
 
 endmodule
