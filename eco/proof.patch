diff -ruN a/tb/cfg_cdc_proof.sby b/tb/cfg_cdc_proof.sby
--- a/tb/cfg_cdc_proof.sby
+++ b/tb/cfg_cdc_proof.sby
@@ -1,25 +1,53 @@
 # ===========================================================================
-# cfg_cdc_proof.sby : proofs of the start crossing and its two mutants
+# cfg_cdc_proof.sby : proofs of the start crossing, its mutants and ratios
 # ===========================================================================
 
 [tasks]
-report
-scan
-tag
-start
-short_reset
+report pdr
+scan pdr
+tag pdr
+start pdr
+short_reset pdr
 reach
+ratio_bmc ratio
+ratio_any pdr ratio
+fixed_3_1 pdr fixed ratio
+fixed_2_1 pdr fixed ratio
+fixed_3_2 pdr fixed ratio
+fixed_1_1 pdr fixed ratio
+fixed_2_3 pdr fixed ratio
+fixed_1_2 pdr fixed ratio
+fixed_3_7 pdr fixed ratio
+fixed_1_3 pdr fixed ratio
+fixed_2_7 pdr fixed ratio
+fixed_1_4 pdr fixed ratio
+fixed_2_9 pdr fixed ratio
+fixed_1_5 pdr fixed ratio
+fixed_1_7 pdr fixed ratio
+fixed_1_10 pdr fixed ratio
+ratio_reach ratio
+ratio_release ratio
 
 [options]
-~reach: mode prove
+pdr: mode prove
 reach: mode cover
 reach: depth 160
+ratio_bmc: mode bmc
+ratio_bmc: depth 150
+ratio_reach: mode cover
+ratio_reach: depth 100
+ratio_release: mode bmc
+ratio_release: depth 100
 multiclock on
 short_reset: expect fail
+ratio_release: expect fail
 
 [engines]
-~reach: abc pdr
+pdr: abc pdr
 reach: smtbmc
+ratio_bmc: smtbmc yices
+ratio_reach: smtbmc yices
+ratio_release: smtbmc yices
 
 [script]
 report: read_slang peak_sorter.sv cfg_cdc_proof.sv --top proof_report
@@ -28,6 +56,24 @@
 start: read_slang sync_2ff.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_start
 reach: read_slang sync_2ff.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_start
 short_reset: read_slang -G RESET_EDGES=1 sync_2ff.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_start
+ratio_any: read_slang -G FREE_CLOCKS=1 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_3_1: read_slang -G CLK_HALF_MIN=3 -G CLK_HALF_MAX=3 -G HCLK_HALF_MIN=1 -G HCLK_HALF_MAX=1 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_2_1: read_slang -G CLK_HALF_MIN=2 -G CLK_HALF_MAX=2 -G HCLK_HALF_MIN=1 -G HCLK_HALF_MAX=1 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_3_2: read_slang -G CLK_HALF_MIN=3 -G CLK_HALF_MAX=3 -G HCLK_HALF_MIN=2 -G HCLK_HALF_MAX=2 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_1: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=1 -G HCLK_HALF_MAX=1 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_2_3: read_slang -G CLK_HALF_MIN=2 -G CLK_HALF_MAX=2 -G HCLK_HALF_MIN=3 -G HCLK_HALF_MAX=3 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_2: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=2 -G HCLK_HALF_MAX=2 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_3_7: read_slang -G CLK_HALF_MIN=3 -G CLK_HALF_MAX=3 -G HCLK_HALF_MIN=7 -G HCLK_HALF_MAX=7 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_3: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=3 -G HCLK_HALF_MAX=3 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_2_7: read_slang -G CLK_HALF_MIN=2 -G CLK_HALF_MAX=2 -G HCLK_HALF_MIN=7 -G HCLK_HALF_MAX=7 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_4: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=4 -G HCLK_HALF_MAX=4 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_2_9: read_slang -G CLK_HALF_MIN=2 -G CLK_HALF_MAX=2 -G HCLK_HALF_MIN=9 -G HCLK_HALF_MAX=9 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_5: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=5 -G HCLK_HALF_MAX=5 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_7: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=7 -G HCLK_HALF_MAX=7 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+fixed_1_10: read_slang -G CLK_HALF_MIN=1 -G CLK_HALF_MAX=1 -G HCLK_HALF_MIN=10 -G HCLK_HALF_MAX=10 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+ratio_bmc: read_slang sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+ratio_reach: read_slang sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc.sv cfg_cdc_proof.sv --top proof_ratio
+ratio_release: read_slang -G REFUSAL=0 sync_2ff_formal.sv reset_sync.sv ahb_regs.sv cfg_cdc_release.sv cfg_cdc_proof.sv --top proof_ratio
 hierarchy
 proc
 # read_slang has no global clock, so the harness flops on global_clock are
@@ -35,6 +81,9 @@
 formalff -clk2ff w:global_clock %co
 setattr -unset replaced_by_gclk w:global_clock
 prep
+fixed: # ratio_any proves the other checks at every ratio, so a fixed ratio
+fixed: # keeps only the two that need one
+fixed: chformal -assert -remove c:* c:*accept_unanswered c:*refusal_after_reset %u %d
 
 [files]
 ../rtl/sync_2ff.sv
@@ -44,3 +93,8 @@
 ../rtl/seg_sched.sv
 ../rtl/peak_sorter.sv
 cfg_cdc_proof.sv
+ratio: sync_2ff_formal.sv
+
+# release 1.1 crossing, which the make target takes from the repository
+# history into the job folder
+ratio_release: cfg_cdc_release.sv
diff -ruN a/tb/cfg_cdc_proof.sv b/tb/cfg_cdc_proof.sv
--- a/tb/cfg_cdc_proof.sv
+++ b/tb/cfg_cdc_proof.sv
@@ -614,3 +614,451 @@
   end
 
 endmodule
+
+// ===========================================================================
+// Start handshake at a free clock ratio
+// ===========================================================================
+
+// A step of the global clock is the time unit. Each clock keeps a half
+// period chosen in the first step from its range, and hclk starts at a free
+// level and point of its half period. Each reset is asserted at any step and
+// released at any step after its minimum: rst_n after 4 rising clk edges,
+// hresetn after 4 rising hclk edges and 4 rising clk edges. The bus and the
+// compute side are free. These tasks read sync_2ff_formal.sv, whose first
+// stage may resolve one edge late.
+module proof_ratio #(
+  parameter int CLK_HALF_MIN  = 1,
+  parameter int CLK_HALF_MAX  = 3,
+  parameter int HCLK_HALF_MIN = 1,
+  parameter int HCLK_HALF_MAX = 30,
+  parameter int WAIT_ROUNDS   = 9,
+  parameter bit FREE_CLOCKS   = 1'b0,
+  parameter bit REFUSAL       = 1'b1
+) (
+  input  logic [$clog2(CLK_HALF_MAX+1)-1:0]  clk_half_pick,
+  input  logic [$clog2(HCLK_HALF_MAX+1)-1:0] hclk_half_pick,
+  input  logic [$clog2(HCLK_HALF_MAX+1)-1:0] hclk_phase,
+  input  logic                               hclk_level,
+  input  logic                               clk_step,
+  input  logic                               hclk_step,
+  input  logic                               rst_assert,
+  input  logic                               rst_release,
+  input  logic                               hrst_assert,
+  input  logic                               hrst_release,
+  input  logic                               hsel,
+  input  logic [7:0]                         haddr,
+  input  logic [1:0]                         htrans,
+  input  logic [2:0]                         hsize,
+  input  logic [31:0]                        hwdata,
+  input  logic                               hwrite,
+  input  logic                               hready,
+  input  logic                               search_end,
+  input  logic                               search_ok,
+  input  logic                               overrun,
+  input  logic [12:0]                        perf_segment,
+  input  logic [12:0]                        perf_transform
+);
+
+  localparam int CLK_BITS  = $clog2(CLK_HALF_MAX + 1);
+  localparam int HCLK_BITS = $clog2(HCLK_HALF_MAX + 1);
+
+  (* gclk *) logic global_clock;
+
+  // ---------------------------------------------------------------------------
+  // Clocks and resets
+  // ---------------------------------------------------------------------------
+
+  logic                 powered = 1'b0;
+  logic [CLK_BITS-1:0]  clk_half;
+  logic [HCLK_BITS-1:0] hclk_half;
+  logic                 clk = 1'b0;
+  logic                 hclk = 1'b0;
+  logic [CLK_BITS-1:0]  clk_steps = '0;
+  logic [HCLK_BITS-1:0] hclk_steps = '0;
+  logic                 clk_toggle;
+  logic                 hclk_toggle;
+  logic                 clk_rise;
+  logic                 hclk_rise;
+
+  // The first step sets the level and phase of hclk. With FREE_CLOCKS each
+  // clock may toggle in any step instead, which holds every ratio, phase and
+  // jitter at once.
+  assign clk_toggle  = FREE_CLOCKS ? clk_step
+                                   : powered && clk_steps == clk_half - 1'b1;
+  assign hclk_toggle = FREE_CLOCKS ? hclk_step
+                                   : powered ? hclk_steps == hclk_half - 1'b1 : hclk_level;
+  assign clk_rise    = clk_toggle && !clk;
+  assign hclk_rise   = hclk_toggle && !hclk;
+
+  // The second group restates what the first step sets, which keeps
+  // unreachable counter values out of an unbounded proof.
+  always @(*) begin
+    if (!powered) begin
+      assume (clk_half_pick >= CLK_HALF_MIN && clk_half_pick <= CLK_HALF_MAX);
+      assume (hclk_half_pick >= HCLK_HALF_MIN && hclk_half_pick <= HCLK_HALF_MAX);
+      assume (hclk_phase < hclk_half_pick);
+    end else if (!FREE_CLOCKS) begin
+      assume (clk_half >= CLK_HALF_MIN && clk_half <= CLK_HALF_MAX);
+      assume (hclk_half >= HCLK_HALF_MIN && hclk_half <= HCLK_HALF_MAX);
+      assume (clk_steps < clk_half);
+      assume (hclk_steps < hclk_half);
+    end
+  end
+
+  always_ff @(posedge global_clock) begin
+    if (!powered) begin
+      clk_half  <= clk_half_pick;
+      hclk_half <= hclk_half_pick;
+    end
+  end
+
+  always_ff @(posedge global_clock) begin
+    powered    <= 1'b1;
+    clk_steps  <= !powered || clk_toggle ? '0 : clk_steps + 1'b1;
+    hclk_steps <= !powered ? HCLK_BITS'(hclk_phase) : hclk_toggle ? '0 : hclk_steps + 1'b1;
+    if (clk_toggle) begin
+      clk <= !clk;
+    end
+    if (hclk_toggle) begin
+      hclk <= !hclk;
+    end
+  end
+
+  logic       rst_n = 1'b0;
+  logic       hresetn = 1'b0;
+  logic [2:0] rst_edges = 3'd0;
+  logic [2:0] hrst_edges = 3'd0;
+  logic [2:0] hrst_clk_edges = 3'd0;
+
+  always_ff @(posedge global_clock) begin
+    if (rst_n) begin
+      if (rst_assert) begin
+        rst_n     <= 1'b0;
+        rst_edges <= 3'd0;
+      end
+    end else begin
+      if (clk_rise && rst_edges != 3'd4) begin
+        rst_edges <= rst_edges + 3'd1;
+      end
+      if (rst_release && rst_edges == 3'd4) begin
+        rst_n <= 1'b1;
+      end
+    end
+    if (hresetn) begin
+      if (hrst_assert) begin
+        hresetn        <= 1'b0;
+        hrst_edges     <= 3'd0;
+        hrst_clk_edges <= 3'd0;
+      end
+    end else begin
+      if (hclk_rise && hrst_edges != 3'd4) begin
+        hrst_edges <= hrst_edges + 3'd1;
+      end
+      if (clk_rise && hrst_clk_edges != 3'd4) begin
+        hrst_clk_edges <= hrst_clk_edges + 3'd1;
+      end
+      if (hrst_release && hrst_edges == 3'd4 && hrst_clk_edges == 3'd4) begin
+        hresetn <= 1'b1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Design
+  // ---------------------------------------------------------------------------
+
+  logic crst_n;
+  logic hrst_n;
+
+  reset_sync u_rst_sync_clk (
+    .clk       (clk),
+    .rst_n_in  (rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (crst_n)
+  );
+
+  reset_sync u_rst_sync_hclk (
+    .clk       (hclk),
+    .rst_n_in  (hresetn),
+    .test_mode (1'b0),
+    .rst_n_out (hrst_n)
+  );
+
+  logic        hreadyout;
+  logic        hresp;
+  logic [31:0] hrdata;
+  logic        irq_done;
+  logic        cfg_start;
+  logic [23:0] cfg_code;
+  logic [2:0]  cfg_coh_len_m1;
+  logic [3:0]  cfg_ncoh_len_m1;
+  logic [7:0]  cfg_pilot;
+  logic [6:0]  cfg_tag;
+  logic        status_busy;
+  logic        status_creset;
+  logic        status_overrun;
+  logic        status_done_set;
+  logic        status_done_ok;
+  logic [12:0] held_segment;
+  logic [12:0] held_transform;
+
+  ahb_regs #(
+    .PEAK_DEPTH (8)
+  ) u_ahb_regs (
+    .hclk            (hclk),
+    .hrst_n          (hrst_n),
+    .hsel            (hsel),
+    .haddr           (haddr),
+    .htrans          (htrans),
+    .hsize           (hsize),
+    .hwdata          (hwdata),
+    .hwrite          (hwrite),
+    .hready          (hready),
+    .hreadyout       (hreadyout),
+    .hresp           (hresp),
+    .hrdata          (hrdata),
+    .irq_done        (irq_done),
+    .start           (cfg_start),
+    .cfg_code        (cfg_code),
+    .cfg_coh_len_m1  (cfg_coh_len_m1),
+    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
+    .cfg_pilot       (cfg_pilot),
+    .cfg_tag         (cfg_tag),
+    .busy            (status_busy),
+    .creset          (status_creset),
+    .overrun_seen    (status_overrun),
+    .done_set        (status_done_set),
+    .done_ok         (status_done_ok),
+    .held_segment    (held_segment),
+    .held_transform  (held_transform)
+  );
+
+  logic        search_start;
+  logic [23:0] code_number;
+  logic [2:0]  coh_len_m1;
+  logic [3:0]  ncoh_len_m1;
+  logic [7:0]  pilot;
+  logic [6:0]  tag;
+
+  cfg_cdc u_cfg_cdc (
+    .clk             (clk),
+    .rst_n           (crst_n),
+    .hclk            (hclk),
+    .hrst_n          (hrst_n),
+    .scan_en         (1'b0),
+    .start           (cfg_start),
+    .cfg_code        (cfg_code),
+    .cfg_coh_len_m1  (cfg_coh_len_m1),
+    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
+    .cfg_pilot       (cfg_pilot),
+    .cfg_tag         (cfg_tag),
+    .busy            (status_busy),
+    .creset          (status_creset),
+    .overrun_seen    (status_overrun),
+    .done_set        (status_done_set),
+    .done_ok         (status_done_ok),
+    .held_segment    (held_segment),
+    .held_transform  (held_transform),
+    .search_start    (search_start),
+    .code_number     (code_number),
+    .coh_len_m1      (coh_len_m1),
+    .ncoh_len_m1     (ncoh_len_m1),
+    .pilot           (pilot),
+    .tag             (tag),
+    .search_end      (search_end),
+    .search_ok       (search_ok),
+    .overrun         (overrun),
+    .perf_segment    (perf_segment),
+    .perf_transform  (perf_transform)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Handshake events
+  // ---------------------------------------------------------------------------
+
+  // Each event is seen in the step in which its register has changed.
+  logic request_last = 1'b0;
+  logic search_last = 1'b0;
+  logic state_last = 1'b0;
+  logic fabric_run_last = 1'b0;
+  logic request_new;
+  logic answered;
+  logic refusal;
+  logic search_new;
+  logic done_new;
+
+  always_ff @(posedge global_clock) begin
+    request_last    <= u_cfg_cdc.start_req;
+    search_last     <= search_start;
+    state_last      <= u_cfg_cdc.run_state;
+    fabric_run_last <= u_cfg_cdc.run_fabric;
+  end
+
+  assign request_new = u_cfg_cdc.start_req && !request_last;
+  assign answered    = !u_cfg_cdc.start_req && request_last && hrst_n;
+  assign refusal     = answered && !fabric_run_last;
+  assign search_new  = search_start && !search_last;
+  assign done_new    = !u_cfg_cdc.run_state && state_last && hrst_n;
+
+  // request state as the fabric sees it
+  logic       unanswered = 1'b0;
+  logic       unaccepted = 1'b0;
+  logic       asked = 1'b0;
+  logic       reset_seen = 1'b0;
+  logic [2:0] low_edges = 3'd0;
+
+  always_ff @(posedge global_clock) begin
+    if (request_new) begin
+      unanswered <= 1'b1;
+    end else if (answered) begin
+      unanswered <= 1'b0;
+    end
+
+    if (request_new) begin
+      unaccepted <= 1'b1;
+    end else if (search_new) begin
+      unaccepted <= 1'b0;
+    end
+
+    if (!hrst_n || done_new) begin
+      asked <= 1'b0;
+    end else if (request_new) begin
+      asked <= 1'b1;
+    end
+
+    if (request_new) begin
+      reset_seen <= !crst_n;
+    end else if (!crst_n) begin
+      reset_seen <= 1'b1;
+    end
+
+    if (u_cfg_cdc.start_req) begin
+      low_edges <= 3'd0;
+    end else if (clk_rise && low_edges != 3'd4) begin
+      low_edges <= low_edges + 3'd1;
+    end
+  end
+
+  // clk edges since a request rose, for the deadlock check
+  logic [1:0] high_edges = 2'd0;
+
+  always_ff @(posedge global_clock) begin
+    if (!u_cfg_cdc.start_req || !crst_n) begin
+      high_edges <= 2'd0;
+    end else if (clk_rise && high_edges != 2'd3) begin
+      high_edges <= high_edges + 2'd1;
+    end
+  end
+
+  // BUSY with no search running, outside the resets, counted in rounds. A
+  // round ends once both clocks have risen, so it is at most one period of
+  // the slower clock at a fixed ratio, and a bound on rounds holds at every
+  // ratio.
+  logic                            waiting;
+  logic                            clk_risen = 1'b0;
+  logic                            hclk_risen = 1'b0;
+  logic                            round_end;
+  logic [$clog2(WAIT_ROUNDS+1)-1:0] rounds = '0;
+
+  assign waiting   = status_busy && !u_cfg_cdc.run && rst_n && hresetn;
+  assign round_end = (clk_risen || clk_rise) && (hclk_risen || hclk_rise);
+
+  always_ff @(posedge global_clock) begin
+    if (!waiting || round_end) begin
+      clk_risen  <= 1'b0;
+      hclk_risen <= 1'b0;
+    end else begin
+      clk_risen  <= clk_risen || clk_rise;
+      hclk_risen <= hclk_risen || hclk_rise;
+    end
+    if (!waiting) begin
+      rounds <= '0;
+    end else if (round_end && rounds != WAIT_ROUNDS) begin
+      rounds <= rounds + 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Properties
+  // ---------------------------------------------------------------------------
+
+  // A withdrawn request can still be accepted at the first three clk edges
+  // after its fall, while the synchronizer with a late first stage shows it.
+  // A request that the clk domain sees is answered by a capture, a refusal
+  // or a run that the fabric has sampled.
+  always @(*) begin
+    if (search_new) begin
+      accept_withdrawn: assert (low_edges != 3'd4);
+    end
+    if (done_new) begin
+      done_asked: assert (asked);
+      done_answered: assert (!unanswered);
+    end
+    if (crst_n && high_edges == 2'd3 && u_cfg_cdc.start_seen) begin
+      no_deadlock: assert (u_cfg_cdc.armed || u_cfg_cdc.watching || u_cfg_cdc.run
+                           || u_cfg_cdc.in_reset || u_cfg_cdc.u_sync_run.stage1
+                           || u_cfg_cdc.run_fabric);
+    end
+    busy_bounded: assert (rounds != WAIT_ROUNDS);
+  end
+
+  // These two hold at a fixed ratio only. With free edges a search accepted
+  // just after a fabric reset shows run to the fabric after the first START
+  // that follows a reset of minimum length, and a long hclk gap lets a stale
+  // run or refusal answer a new request.
+  if (!FREE_CLOCKS) begin : g_fixed_ratio
+    always @(*) begin
+      if (search_new) begin
+        accept_unanswered: assert (unanswered);
+      end
+      if (refusal) begin
+        refusal_after_reset: assert (reset_seen);
+      end
+    end
+  end
+
+  // Release 1.1 accepts a request again after a compute reset, as its
+  // specification allows, and has no refusal.
+  if (REFUSAL) begin : g_refusal
+    always @(*) begin
+      if (search_new) begin
+        accept_once: assert (unaccepted);
+      end
+      if (u_cfg_cdc.refused) begin
+        refused_in_reset: assert (u_cfg_cdc.in_reset);
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Cases to reach
+  // ---------------------------------------------------------------------------
+
+  logic slow;
+  logic fast;
+  logic accepted = 1'b0;
+
+  // hclk period beyond 4 clk periods, or shorter than one
+  assign slow = hclk_half > 4 * clk_half;
+  assign fast = hclk_half < clk_half;
+
+  always_ff @(posedge global_clock) begin
+    if (search_new) begin
+      accepted <= 1'b1;
+    end else if (!u_cfg_cdc.start_req) begin
+      accepted <= 1'b0;
+    end
+  end
+
+  always @(*) begin
+    reach_accept: cover (search_new);
+    reach_fast_accept: cover (fast && search_new);
+    reach_refusal: cover (refusal);
+    reach_done_ok: cover (done_new && u_ahb_regs.ok);
+    reach_slow_reset_after_accept: cover (slow && accepted && u_cfg_cdc.start_req && !rst_n);
+    reach_slow_refusal: cover (slow && refusal);
+    reach_slow_done_after_reset: cover (slow && done_new && reset_seen);
+    reach_late_request: cover (u_cfg_cdc.start_req && u_cfg_cdc.u_sync_start.held);
+  end
+
+endmodule
diff -ruN a/tb/sync_2ff_formal.sv b/tb/sync_2ff_formal.sv
--- a/tb/sync_2ff_formal.sv
+++ b/tb/sync_2ff_formal.sv
@@ -0,0 +1,34 @@
+// ===========================================================================
+// sync_2ff_formal.sv : formal model of sync_2ff with a late first stage
+// ===========================================================================
+
+// Stands in for rtl/sync_2ff.sv in the free-ratio proofs. When the input has
+// just changed, the first stage may keep its old value for one more edge, as
+// a metastable flop that resolves the wrong way. It never does so for two
+// edges in a row, so a level that is held is seen at most one edge late.
+module sync_2ff #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  (* anyseq *) logic [WIDTH-1:0] late;
+
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+  logic [WIDTH-1:0] held;
+  logic [WIDTH-1:0] hold;
+
+  assign hold = late & (d ^ stage1) & ~held;
+
+  always_ff @(posedge clk) begin
+    held   <= hold;
+    stage1 <= (hold & stage1) | (~hold & d);
+    stage2 <= stage1;
+  end
+
+  assign q = stage2;
+
+endmodule
