--- a/tb/nettle_pse_tb.sv
+++ b/tb/nettle_pse_tb.sv
@@ -20,8 +20,6 @@
   localparam int  SWEEP_STEPS   = 21;
   localparam int  END_STEPS     = 22;
   localparam int  MAX_ERRORS    = 20;
-  localparam real RELEASE_STEP  = 1.3;
-  localparam real RELEASE_SPAN  = 200.0;
 
   localparam logic [7:0] START_ADDR  = 8'h00;
   localparam logic [7:0] STATUS_ADDR = 8'h04;
@@ -135,11 +133,22 @@
     forever #(clk_period_ns / 2.0) clk = !clk;
   end
 
+  // The reset sweeps change the hclk period, and set the phase of an edge
+  // by stretching one low phase, which is read as the phase begins.
+  realtime hclk_half_ns = HCLK_HALF_NS;
+  realtime hclk_stretch_ns = 0.0;
+
   // An odd start phase, so that no edge of hclk lines up with clk at first.
   initial begin
     hclk = 1'b0;
     #(HCLK_PHASE_NS);
-    forever #(HCLK_HALF_NS) hclk = !hclk;
+    forever begin
+      #(hclk_half_ns + hclk_stretch_ns);
+      hclk_stretch_ns = 0.0;
+      hclk = 1'b1;
+      #(hclk_half_ns);
+      hclk = 1'b0;
+    end
   end
 
   // ==========================================================================
@@ -702,7 +711,7 @@
       taken = ready_now === 1'b1;
       if (taken && address_busy && address_item.select && address_item.trans[1]
           && address_item.write && address_item.address[7:2] == START_ADDR[7:2]) begin
-        bus_start_time = $realtime + HCLK_HALF_NS;
+        bus_start_time = $realtime + hclk_half_ns;
         bus_starts++;
       end
       if (!address_busy && !data_busy)
@@ -780,7 +789,7 @@
         idle_since = -1.0;
       else if (idle_since < 0.0)
         idle_since = $realtime;
-      else if ($realtime - idle_since > 10.0 * 2.0 * HCLK_HALF_NS)
+      else if ($realtime - idle_since > 10.0 * 2.0 * hclk_half_ns)
         fatal($sformatf("BUSY low without DONE, STATUS %08h", status));
       if ($realtime > limit)
         fatal($sformatf("search did not end within %.0f ns, STATUS %08h", timeout_ns, status));
@@ -1971,148 +1980,322 @@
   endtask
 
   // ==========================================================================
-  // Compute reset after acceptance run
+  // Resets across the start handshake
   // ==========================================================================
 
+  localparam int RESET_COMPUTE = 0;
+  localparam int RESET_FABRIC  = 1;
+  localparam int RESET_BOTH    = 2;
+
+  // Outcomes of one START, numbered in the order in which later resets give
+  // them. A START refused in CRESET stands outside that order.
+  localparam int OUTCOME_NONE    = 0;
+  localparam int OUTCOME_RAN     = 1;
+  localparam int OUTCOME_DONE    = 2;
+  localparam int OUTCOME_ORPHAN  = 3;
+  localparam int OUTCOME_REFUSED = 4;
+
   realtime clk_rise_time = 0.0;
-  int      accept_cuts = 0;
-  int      accept_waits = 0;
-  realtime last_wait_delay = -1.0;
-  realtime first_cut_delay = -1.0;
+  realtime fabric_free_time = 0.0;
+  string   step_text = "";
+  int      outcome_counts [3][5];
+  int      fabric_misses = 0;
 
   always @(posedge clk)
     clk_rise_time = $realtime;
 
-  // Waits for an hclk edge that lies the given time after a clk edge and
-  // queues a START whose address phase ends on it.
-  task automatic start_at_phase(realtime phase, output realtime start_edge, output realtime offset);
+  function automatic string reset_name(int kind, bit hclk_only);
+    case (kind)
+      RESET_COMPUTE: return "compute reset";
+      RESET_FABRIC:  return hclk_only ? "fabric reset of 4 hclk cycles alone" : "fabric reset";
+      default:       return "both resets";
+    endcase
+  endfunction
+
+  function automatic string outcome_name(int outcome);
+    case (outcome)
+      OUTCOME_NONE:   return "no search";
+      OUTCOME_RAN:    return "a search after the reset";
+      OUTCOME_DONE:   return "DONE with OK clear";
+      OUTCOME_ORPHAN: return "a search from before the reset";
+      default:        return "START refused";
+    endcase
+  endfunction
+
+  function automatic realtime settle_time();
+    return 8.0 * clk_period_ns + 4.0 * hclk_half_ns;
+  endfunction
+
+  // Reads STATUS back to back. A time-out counts as an error and the step
+  // goes on, so that a sweep shows every step that fails.
+  task automatic poll_status(logic [31:0] mask, logic [31:0] value, realtime timeout_ns, string what,
+                             output logic [31:0] status);
+    realtime limit;
+    limit = $realtime + timeout_ns;
     forever begin
-      @(posedge hclk);
-      start_edge = $realtime + 2.0 * HCLK_HALF_NS;
-      offset = start_edge - clk_rise_time;
-      offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
-      if (offset > phase - 0.25 && offset < phase + 0.25)
-        break;
+      read_status(status);
+      if ((status & mask) == value)
+        return;
+      if ($realtime > limit) begin
+        fail($sformatf("%s: no %s within %.0f ns, STATUS %08h", step_text, what, timeout_ns, status));
+        return;
+      end
     end
-    bus_queue.push_back(write_item(START_ADDR, $urandom));
   endtask
 
-  // The START is captured on the third clk edge after its address phase.
-  // rst_n is low for the minimum of four clk periods and rises the given
-  // delay after that capture.
-  task automatic accept_sweep_step(search_t s, realtime phase, realtime delay, bit run_out);
+  // At least four cycles of hclk and four of clk, so that a search accepted
+  // as the request falls is BUSY at the first transfer out of reset.
+  task automatic pulse_fabric_reset(bit hclk_only);
+    hresetn = 1'b0;
+    fork
+      repeat (4) @(posedge hclk);
+      if (!hclk_only)
+        repeat (4) @(posedge clk);
+    join
+    @(negedge hclk);
+    hresetn = 1'b1;
+    repeat (2) @(posedge hclk);
+    fabric_free_time = $realtime;
+  endtask
+
+  task automatic recover_idle();
     logic [31:0] status;
-    realtime     start_edge;
-    realtime     offset;
-    realtime     release_time;
-    realtime     low_time;
-    int          irq_before;
-    irq_before = irq_rises;
-    low_time = 4.0 * clk_period_ns;
-    start_at_phase(phase, start_edge, offset);
-    release_time = start_edge + 3.0 * clk_period_ns - offset + delay;
+    @(negedge clk);
+    fork
+      pulse_rst_n(4);
+      pulse_fabric_reset(1'b0);
+    join
+    poll_status(CRESET, 32'h0, 2.0 * settle_time(), "CRESET release", status);
+  endtask
+
+  // One low phase of hclk is stretched so that the address phase of the
+  // START, queued behind enough idle cycles for an early reset, ends the
+  // given phase after a clk edge. The reset is asserted the given offset
+  // from that edge.
+  task automatic start_across_reset(int kind, realtime phase, realtime offset, bit hclk_only,
+                                    output bit start_error, output bit start_lost);
+    realtime period;
+    realtime stretch;
+    realtime start_edge;
+    int      lead;
+    period = 2.0 * hclk_half_ns;
+    lead = 0;
+    if (offset < 0.0)
+      lead = int'($ceil(-offset / period));
+    @(posedge hclk);
+    start_edge = $realtime + real'(lead + 1) * period;
+    stretch = phase - (start_edge - clk_rise_time);
+    stretch = stretch - clk_period_ns * $floor(stretch / clk_period_ns);
+    hclk_stretch_ns = stretch;
+    start_edge = start_edge + stretch;
+    repeat (lead)
+      bus_queue.push_back(idle_item());
+    bus_queue.push_back(write_item(START_ADDR, $urandom, RESP_FREE));
     fork
       bus_run();
       begin
-        #(release_time - low_time - $realtime);
-        rst_n = 1'b0;
-        #(low_time);
-        rst_n = 1'b1;
+        #(start_edge + offset - $realtime);
+        case (kind)
+          RESET_COMPUTE: pulse_rst_n(4);
+          RESET_FABRIC:  pulse_fabric_reset(hclk_only);
+          default:
+            fork
+              pulse_rst_n(4);
+              pulse_fabric_reset(hclk_only);
+            join
+        endcase
       end
     join
-    wait_status(CRESET, 32'h0, 1000.0, "CRESET release", status);
-    repeat (15) @(posedge hclk);
-    read_status(status);
+    start_error = bus_results[0].error;
+    start_lost = kind != RESET_COMPUTE && offset < 0.0;
+    if (start_lost && start_edge > fabric_free_time)
+      fatal($sformatf("%s: the START came after the fabric reset", step_text));
+  endtask
 
-    if (status & DONE) begin
-      // the reset ended the search
-      accept_cuts++;
-      if (first_cut_delay < 0.0)
-        first_cut_delay = delay;
-      if (status & (BUSY | OK))
-        fail($sformatf("STATUS %08h after a compute reset %.1f ns after the capture, DONE alone expected",
-                       status, delay));
-      if (irq_rises != irq_before + 1)
-        fail($sformatf("%0d interrupts for a search cut %.1f ns after its capture", irq_rises - irq_before, delay));
-      clear_done();
-    end
-    else if (status & BUSY) begin
-      // the request waited and is taken after the reset
-      accept_waits++;
-      last_wait_delay = delay;
-      if (run_out) begin
-        expect_report_form(s.tag);
-        feed_fast(1, 2 * QUARTER);
-        wait_search_end(3.0 * QUARTER * BEAT_NS, status);
-        check_search_ok(status);
-        feed_limit = 0;
-      end
-      else begin
-        repeat (50) @(posedge hclk);
-        read_status(status);
-        if ((status & (BUSY | DONE | CRESET)) != BUSY)
-          fail($sformatf("STATUS %08h while a waiting search runs, BUSY alone expected", status));
+  task automatic reset_step(int kind, realtime phase, realtime offset, bit hclk_only, output int outcome);
+    logic [31:0] status;
+    realtime     settle;
+    bit          start_error;
+    bit          start_lost;
+    bit          seen;
+    int          irq_before;
+    int          dones;
+    settle = settle_time();
+    irq_before = irq_rises;
+    dones = 0;
+    outcome = OUTCOME_NONE;
+    start_across_reset(kind, phase, offset, hclk_only, start_error, start_lost);
+
+    if (kind == RESET_FABRIC) begin
+      // first transfer out of reset, refused while a search runs on
+      bus_write_any(CODE_ADDR, $urandom, seen);
+      #(settle);
+      read_status(status);
+      if (status & BUSY)
+        outcome = OUTCOME_ORPHAN;
+      if (status & (DONE | OK | CRESET))
+        fail($sformatf("%s: STATUS %08h after a fabric reset", step_text, status));
+      if (start_lost && outcome == OUTCOME_ORPHAN)
+        fail($sformatf("%s: a START written in the fabric reset was taken", step_text));
+      if (seen && outcome != OUTCOME_ORPHAN)
+        fail($sformatf("%s: first transfer out of reset refused with no search running", step_text));
+      if (outcome == OUTCOME_ORPHAN && !seen) begin
+        fabric_misses++;
+        if (!hclk_only)
+          fail($sformatf("%s: first transfer out of reset taken while a search from before the reset runs",
+                         step_text));
+      end
+
+      // a compute reset ends that search, with no DONE
+      if (outcome == OUTCOME_ORPHAN) begin
         @(negedge clk);
         pulse_rst_n(4);
-        wait_status(DONE | CRESET, DONE, 2000.0, "DONE after a compute reset", status);
+        poll_status(BUSY | CRESET, 32'h0, 2.0 * settle, "end of the search from before the fabric reset", status);
+        if (status & (DONE | OK))
+          fail($sformatf("%s: STATUS %08h after the search from before a fabric reset ended", step_text, status));
+      end
+    end
+    else begin
+      poll_status(CRESET, 32'h0, 2.0 * settle, "CRESET release", status);
+      #(settle);
+      read_status(status);
+      if (kind == RESET_BOTH) begin
+        if (status & (BUSY | DONE | OK))
+          fail($sformatf("%s: STATUS %08h after both resets, 0 expected", step_text, status));
+      end
+      else if (start_error) begin
+        outcome = OUTCOME_REFUSED;
+        if (status & (BUSY | DONE | OK))
+          fail($sformatf("%s: STATUS %08h after a START refused in CRESET, 0 expected", step_text, status));
+      end
+      else if (status & DONE) begin
+        outcome = OUTCOME_DONE;
+        dones = 1;
         if (status & (BUSY | OK))
-          fail($sformatf("STATUS %08h after a compute reset ended a search, DONE alone expected", status));
+          fail($sformatf("%s: STATUS %08h after a compute reset, DONE alone expected", step_text, status));
+        bus_write(STATUS_ADDR, DONE);
       end
-      if (irq_rises != irq_before + 1)
-        fail($sformatf("%0d interrupts for one search that waited on a compute reset", irq_rises - irq_before));
-      clear_done();
+      else if (status & BUSY) begin
+        // taken after the reset, and ended by a second one
+        outcome = OUTCOME_RAN;
+        dones = 1;
+        @(negedge clk);
+        pulse_rst_n(4);
+        poll_status(BUSY | DONE | CRESET, DONE, 2.0 * settle, "DONE after a compute reset", status);
+        if (status & OK)
+          fail($sformatf("%s: STATUS %08h after a compute reset ended a search, OK clear expected",
+                         step_text, status));
+        bus_write(STATUS_ADDR, DONE);
+      end
+      else
+        fail($sformatf("%s: accepted START lost in a compute reset, STATUS %08h", step_text, status));
     end
-    else
-      fail($sformatf("accepted START lost in a compute reset %.1f ns after the capture, STATUS %08h", delay, status));
 
     // nothing runs without a new START
-    repeat (8) begin
-      repeat (5) @(posedge hclk);
-      read_status(status);
-      if (status & (BUSY | DONE | CRESET))
-        fail($sformatf("STATUS %08h with no START pending, after a compute reset %.1f ns after the capture",
-                       status, delay));
+    read_status(status);
+    if (status & (BUSY | DONE | OK | CRESET)) begin
+      fail($sformatf("%s: STATUS %08h with no START pending", step_text, status));
+      recover_idle();
+    end
+    if (irq_rises != irq_before + dones)
+      fail($sformatf("%s: %0d interrupts, %0d expected", step_text, irq_rises - irq_before, dones));
+  endtask
+
+  // The reset is asserted one clk period later at each step, from before
+  // the capture until the compute domain has seen the request fall.
+  task automatic reset_sweep(int kind, realtime phase, bit hclk_only);
+    realtime offset;
+    realtime last;
+    int      outcome;
+    int      latest;
+    offset = (kind == RESET_COMPUTE ? -5.0 : -3.0) * clk_period_ns + 0.41;
+    last = 11.0 * clk_period_ns + 6.0 * hclk_half_ns;
+    latest = OUTCOME_NONE;
+    while (offset < last) begin
+      step_text = $sformatf("hclk %.2f ns, %s, START %.2f ns after clk, reset at %.2f ns",
+                            2.0 * hclk_half_ns, reset_name(kind, hclk_only), phase, offset);
+      reset_step(kind, phase, offset, hclk_only, outcome);
+      outcome_counts[kind][outcome]++;
+      if (outcome != OUTCOME_REFUSED) begin
+        if (outcome < latest)
+          fail($sformatf("%s: %s, after %s from an earlier reset", step_text, outcome_name(outcome),
+                         outcome_name(latest)));
+        else
+          latest = outcome;
+      end
+      offset += clk_period_ns;
     end
   endtask
 
-  // Four START phases against clk, each with releases from 0 to 200 ns
-  // after the capture, then a START whose report must match the model.
+  function automatic int step_count(int kind);
+    int count;
+    count = 0;
+    for (int outcome = OUTCOME_NONE; outcome <= OUTCOME_REFUSED; outcome++)
+      count += outcome_counts[kind][outcome];
+    return count;
+  endfunction
+
+  // Six hclk periods on both sides of four clk periods, three phases of
+  // the START against clk, then one search checked against the model.
   task automatic test_reset_after_accept();
     search_t     s;
     logic [31:0] status;
-    realtime     phases [4];
-    int          steps;
-    phases = '{1.1, 3.2, 5.3, 7.4};
-    steps = int'(RELEASE_SPAN / RELEASE_STEP) + 1;
+    realtime     ratios [6];
+    realtime     phases [3];
+    string       clock_text;
+    ratios = '{0.7, 1.03, 2.35, 3.5, 4.5, 10.2};
+    phases = '{0.13, 0.46, 0.79};
     load_case("short");
     s = searches[0];
-    power_up(10, 4);
-    ready_mode = READY_RANDOM;
-    configure(s);
-    expect_no_report();
-    foreach (phases[p]) begin
-      accept_cuts = 0;
-      accept_waits = 0;
-      last_wait_delay = -1.0;
-      first_cut_delay = -1.0;
+    foreach (ratios[r]) begin
+      hclk_half_ns = ratios[r] * clk_period_ns / 2.0;
+      clock_text = $sformatf("hclk %.2f ns (%.2f clk)", 2.0 * hclk_half_ns, ratios[r]);
+      power_up(10, 4);
+      ready_mode = READY_RANDOM;
       feed_limit = 0;
-      for (int step = 0; step < steps; step++)
-        accept_sweep_step(s, phases[p], real'(step) * RELEASE_STEP, accept_waits == 0);
-      $display("reset after acceptance, START %.1f ns after clk: %0d releases, %0d waited (last at %.1f ns), %0d cut (first at %.1f ns)",
-               phases[p], steps, accept_waits, last_wait_delay, accept_cuts, first_cut_delay);
-      if (accept_waits == 0 || accept_cuts == 0)
-        fail("the sweep did not reach both outcomes");
+      expect_no_report();
+
+      // four hclk cycles alone at the fastest ratio
+      if (r == 0) begin
+        fabric_misses = 0;
+        foreach (phases[p])
+          reset_sweep(RESET_FABRIC, phases[p] * clk_period_ns, 1'b1);
+        $display("%s, fabric reset of 4 hclk cycles alone: %0d steps, %0d with a search from before the reset, %0d of them missed by the first transfer out of reset",
+                 clock_text, step_count(RESET_FABRIC), outcome_counts[RESET_FABRIC][OUTCOME_ORPHAN], fabric_misses);
+      end
 
+      foreach (outcome_counts[kind, outcome])
+        outcome_counts[kind][outcome] = 0;
+      fabric_misses = 0;
+      for (int kind = RESET_COMPUTE; kind <= RESET_BOTH; kind++)
+        foreach (phases[p])
+          reset_sweep(kind, phases[p] * clk_period_ns, 1'b0);
+      $display("%s, compute reset: %0d steps, %0d START refused in CRESET, %0d ran after the reset, %0d ended with DONE",
+               clock_text, step_count(RESET_COMPUTE), outcome_counts[RESET_COMPUTE][OUTCOME_REFUSED],
+               outcome_counts[RESET_COMPUTE][OUTCOME_RAN], outcome_counts[RESET_COMPUTE][OUTCOME_DONE]);
+      $display("%s, fabric reset: %0d steps, %0d with no search, %0d with a search from before the reset",
+               clock_text, step_count(RESET_FABRIC), outcome_counts[RESET_FABRIC][OUTCOME_NONE],
+               outcome_counts[RESET_FABRIC][OUTCOME_ORPHAN]);
+      $display("%s, both resets: %0d steps, %0d with no search",
+               clock_text, step_count(RESET_BOTH), outcome_counts[RESET_BOTH][OUTCOME_NONE]);
+      if (outcome_counts[RESET_COMPUTE][OUTCOME_DONE] == 0
+          || outcome_counts[RESET_COMPUTE][OUTCOME_RAN] + outcome_counts[RESET_COMPUTE][OUTCOME_REFUSED] == 0
+          || outcome_counts[RESET_FABRIC][OUTCOME_NONE] == 0 || outcome_counts[RESET_FABRIC][OUTCOME_ORPHAN] == 0)
+        fail($sformatf("%s: the sweeps did not reach both ends of the handshake", clock_text));
+
+      // one search against the model
+      step_text = clock_text;
       @(negedge clk);
       pulse_rst_n(4);
-      sweep_setup(s, 1'b0);
+      sweep_setup(s, 1'b1);
       expect_report_exact(0);
-      feed_fast(2, 3 * QUARTER);
+      feed_fast(1, 3 * QUARTER);
       start_search();
       wait_search_end(search_timeout(s), status);
       check_search_ok(status);
       clear_done();
       expect_no_report();
+      feed_limit = 0;
     end
   endtask
 
