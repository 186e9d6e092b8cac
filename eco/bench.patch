--- a/tb/nettle_pse_tb.sv
+++ b/tb/nettle_pse_tb.sv
@@ -534,6 +534,7 @@
     bit          error;
     logic [31:0] rdata;
     logic        irq;
+    realtime     address_end;
   } result_t;
 
   xfer_t   bus_queue [$];
@@ -631,13 +632,14 @@
       fail($sformatf("%s: neither OKAY nor ERROR (hreadyout %b hresp %b)", item_text(item), ready, resp));
   endfunction
 
-  function automatic void record(xfer_t item, logic resp, logic [31:0] rdata);
+  function automatic void record(xfer_t item, logic resp, logic [31:0] rdata, realtime address_end);
     result_t result;
     if (!item.select || !item.trans[1])
       return;
     result.error = resp === 1'b1;
     result.rdata = rdata;
     result.irq = irq_done;
+    result.address_end = address_end;
     bus_results.push_back(result);
     if (item.compare && hresetn === 1'b1 && (rdata & item.mask) !== (item.value & item.mask))
       fail($sformatf("read of 0x%02h gives %08h, %08h expected (mask %08h)",
@@ -657,12 +659,14 @@
     logic        ready_now;
     logic        resp_now;
     logic [31:0] rdata_now;
+    realtime     data_from;
     address_item = idle_item();
     data_item = idle_item();
     address_busy = 1'b0;
     data_busy = 1'b0;
     taken = 1'b1;
     data_cycle = 0;
+    data_from = 0.0;
     bus_results.delete();
     forever begin
       @(negedge hclk);
@@ -672,6 +676,7 @@
         data_item = address_item;
         data_busy = address_busy;
         data_cycle = 0;
+        data_from = $realtime - hclk_half_ns;
         if (bus_queue.size() > 0) begin
           address_item = bus_queue.pop_front();
           address_busy = 1'b1;
@@ -698,7 +703,7 @@
       if (data_busy) begin
         judge(data_item, data_cycle, ready_now, resp_now);
         if (ready_now === 1'b1) begin
-          record(data_item, resp_now, rdata_now);
+          record(data_item, resp_now, rdata_now, data_from);
           data_busy = 1'b0;
         end
         else begin
@@ -750,6 +755,8 @@
       fail($sformatf("STATUS %08h has reserved bits set", status));
     if (irq !== status[1])
       fail($sformatf("irq_done %b with STATUS %08h", irq, status));
+    if (status[0] && status[1])
+      fail($sformatf("DONE read with BUSY, STATUS %08h", status));
   endfunction
 
   task automatic read_status(output logic [31:0] status);
@@ -1996,6 +2003,7 @@
   localparam int OUTCOME_REFUSED = 4;
 
   realtime clk_rise_time = 0.0;
+  realtime fabric_reset_time = 0.0;
   realtime fabric_free_time = 0.0;
   string   step_text = "";
   int      outcome_counts [3][5];
@@ -2047,6 +2055,7 @@
   // as the request falls is BUSY at the first transfer out of reset.
   task automatic pulse_fabric_reset(bit hclk_only);
     hresetn = 1'b0;
+    fabric_reset_time = $realtime;
     fork
       repeat (4) @(posedge hclk);
       if (!hclk_only)
@@ -2071,9 +2080,9 @@
   // One low phase of hclk is stretched so that the address phase of the
   // START, queued behind enough idle cycles for an early reset, ends the
   // given phase after a clk edge. The reset is asserted the given offset
-  // from that edge.
+  // from that edge. STATUS reads may follow the START back to back.
   task automatic start_across_reset(int kind, realtime phase, realtime offset, bit hclk_only,
-                                    output bit start_error, output bit start_lost);
+                                    output bit start_error, output bit start_lost, input int polls = 0);
     realtime period;
     realtime stretch;
     realtime start_edge;
@@ -2091,6 +2100,8 @@
     repeat (lead)
       bus_queue.push_back(idle_item());
     bus_queue.push_back(write_item(START_ADDR, $urandom, RESP_FREE));
+    repeat (polls)
+      bus_queue.push_back(read_item(STATUS_ADDR));
     fork
       bus_run();
       begin
@@ -2227,6 +2238,284 @@
     end
   endtask
 
+  // ==========================================================================
+  // Fabric reset of four hclk cycles alone
+  // ==========================================================================
+
+  int      short_steps = 0;
+  int      short_taken = 0;
+  int      short_refused = 0;
+  int      short_orphans = 0;
+  int      short_proved = 0;
+  realtime short_latest = 0.0;
+  bit      prove_next = 1'b1;
+
+  // A capture that the watch drops holds BUSY until start_seen, active and
+  // the two hclk stages of its synchronizer have fallen, about four clk and
+  // three hclk cycles after hresetn.
+  function automatic realtime refusal_window();
+    return 4.0 * clk_period_ns + 6.0 * hclk_half_ns;
+  endfunction
+
+  // STARTs back to back from the first cycle out of reset. The first one
+  // taken is met by a second fabric reset on the edge that takes it, before
+  // the compute domain can accept it, so BUSY must then fall within the
+  // window unless a search from before the START runs.
+  task automatic start_stream(int lead, output bit taken, output int refusals, output realtime taken_edge);
+    realtime last;
+    realtime period;
+    int      seen;
+    bit      stream_done;
+    period = 2.0 * hclk_half_ns;
+    last = fabric_reset_time + refusal_window() + 2.0 * period;
+    repeat (lead)
+      bus_queue.push_back(idle_item());
+    for (int i = 0; i < int'($ceil((last - $realtime) / period)) + 1; i++)
+      bus_queue.push_back(write_item(START_ADDR, $urandom, RESP_FREE));
+    taken = 1'b0;
+    taken_edge = 0.0;
+    seen = bus_starts;
+    stream_done = 1'b0;
+    fork
+      begin
+        bus_run();
+        stream_done = 1'b1;
+      end
+      while (!taken && !stream_done) begin
+        wait (bus_starts != seen || stream_done);
+        if (bus_starts != seen) begin
+          seen = bus_starts;
+          #(bus_start_time - $realtime + 0.01);
+          if (hresp === 1'b0) begin
+            taken = 1'b1;
+            taken_edge = bus_start_time;
+            bus_queue.delete();
+            pulse_fabric_reset(1'b1);
+          end
+        end
+      end
+    join
+    refusals = 0;
+    foreach (bus_results[i]) begin
+      if (taken && bus_results[i].address_end > taken_edge - 0.01)
+        break;
+      if (bus_results[i].error)
+        refusals++;
+    end
+  endtask
+
+  task automatic short_reset_step(realtime phase, realtime offset, int lead, output bit orphan);
+    logic [31:0] status;
+    realtime     first_reset;
+    realtime     bound;
+    realtime     limit;
+    realtime     delay;
+    bit          start_error;
+    bit          start_lost;
+    bit          taken;
+    int          refusals;
+    realtime     taken_edge;
+    int          irq_before;
+    irq_before = irq_rises;
+    orphan = 1'b0;
+    bound = refusal_window();
+    bus_write(SEARCH_ADDR, 32'h0000_0001);
+    start_across_reset(RESET_FABRIC, phase, offset, 1'b1, start_error, start_lost);
+    first_reset = fabric_reset_time;
+    start_stream(lead, taken, refusals, taken_edge);
+    short_steps++;
+
+    // refusals with no search after them lie inside the window
+    foreach (bus_results[i]) begin
+      if (taken && bus_results[i].address_end > taken_edge - 0.01)
+        break;
+      delay = bus_results[i].address_end - first_reset;
+      if (bus_results[i].error && taken) begin
+        if (delay > short_latest)
+          short_latest = delay;
+        if (delay > bound)
+          fail($sformatf("%s: START refused %.2f ns after hresetn fell, with no search running (window %.2f ns)",
+                         step_text, delay, bound));
+      end
+    end
+
+    if (taken) begin
+      short_taken++;
+      if (refusals > 0)
+        short_refused++;
+      limit = fabric_reset_time + bound + 2.0 * hclk_half_ns;
+      forever begin
+        read_status(status);
+        if (!(status & BUSY) || $realtime > limit)
+          break;
+      end
+      if (status & (BUSY | DONE | OK | CRESET)) begin
+        fail($sformatf("%s: START taken %.2f ns after hresetn fell while a search from before the reset runs, STATUS %08h",
+                       step_text, taken_edge - first_reset, status));
+        recover_idle();
+      end
+    end
+    else begin
+      // every START refused, so a search from before the reset must run
+      read_status(status);
+      if (!(status & BUSY))
+        fail($sformatf("%s: STARTs refused up to %.2f ns after hresetn fell with no search running, STATUS %08h",
+                       step_text, $realtime - first_reset, status));
+      if (status & (DONE | OK | CRESET))
+        fail($sformatf("%s: STATUS %08h after a fabric reset", step_text, status));
+      orphan = 1'b1;
+      short_orphans++;
+    end
+
+    // The first of a run of such searches is fed to its overrun, the others
+    // end in a compute reset. Neither raises DONE.
+    if (orphan && (status & BUSY)) begin
+      if (prove_next) begin
+        short_proved++;
+        expect_report_form(7'h0);
+        feed_fast(1, 24 * QUARTER);
+        poll_status(BUSY, 32'h0, 24.0 * QUARTER * clk_period_ns, "end of the search from before the reset", status);
+        if (status & (DONE | OK))
+          fail($sformatf("%s: STATUS %08h after the search from before the reset ended", step_text, status));
+        feed_limit = 0;
+        expect_no_report();
+      end
+      @(negedge clk);
+      pulse_rst_n(4);
+      poll_status(BUSY | CRESET, 32'h0, 2.0 * settle_time(), "end of the search from before the fabric reset", status);
+      if (status & (DONE | OK))
+        fail($sformatf("%s: STATUS %08h after the search from before a fabric reset ended", step_text, status));
+    end
+    prove_next = !orphan;
+
+    // nothing runs without a new START
+    read_status(status);
+    if (status & (BUSY | DONE | OK | CRESET)) begin
+      fail($sformatf("%s: STATUS %08h with no START pending", step_text, status));
+      recover_idle();
+    end
+    if (irq_rises != irq_before)
+      fail($sformatf("%s: %0d interrupts across fabric resets", step_text, irq_rises - irq_before));
+  endtask
+
+  // The reset lands one hclk period later at each step, from before the
+  // START until the fabric has seen run, and the stream of STARTs after it
+  // begins on either parity of hclk.
+  task automatic short_reset_sweep(realtime phase);
+    realtime offset;
+    realtime last;
+    int      step;
+    bit      orphan;
+    offset = -2.0 * hclk_half_ns + 0.37;
+    last = 9.0 * clk_period_ns + 6.0 * hclk_half_ns;
+    step = 0;
+    prove_next = 1'b1;
+    while (offset < last) begin
+      step_text = $sformatf("hclk %.2f ns, fabric reset of 4 hclk cycles alone, START %.2f ns after clk, reset at %.2f ns, stream after %0d cycles",
+                            2.0 * hclk_half_ns, phase, offset, step % 2);
+      short_reset_step(phase, offset, step % 2, orphan);
+      offset += 2.0 * hclk_half_ns;
+      step++;
+    end
+  endtask
+
+  // ==========================================================================
+  // Compute reset of four clk cycles alone, STATUS on every transfer
+  // ==========================================================================
+
+  int      watch_steps = 0;
+  int      watch_dones = 0;
+  int      watch_faults = 0;
+  bit      watch_done = 1'b0;
+  bit      watch_fault = 1'b0;
+  realtime watch_done_time = 0.0;
+
+  // BUSY holds from the START to the read on which DONE rises, with OK
+  // clear, and never returns while DONE is set.
+  function automatic void judge_polls(int first);
+    logic [31:0] status;
+    for (int i = first; i < bus_results.size(); i++) begin
+      status = bus_results[i].rdata;
+      check_status_word(status, bus_results[i].irq);
+      if ((status & DONE) && !watch_done) begin
+        watch_done = 1'b1;
+        watch_done_time = bus_results[i].address_end;
+      end
+      if (watch_done && (status & BUSY)) begin
+        if (!watch_fault)
+          fail($sformatf("%s: BUSY read %.2f ns after DONE was first read, with no START, STATUS %08h",
+                         step_text, bus_results[i].address_end - watch_done_time, status));
+        watch_fault = 1'b1;
+      end
+      else if (!watch_done && !(status & (BUSY | DONE))) begin
+        if (!watch_fault)
+          fail($sformatf("%s: BUSY fell without DONE, STATUS %08h", step_text, status));
+        watch_fault = 1'b1;
+      end
+      if ((status & (DONE | OK)) == (DONE | OK)) begin
+        if (!watch_fault)
+          fail($sformatf("%s: STATUS %08h after a compute reset, OK clear expected", step_text, status));
+        watch_fault = 1'b1;
+      end
+    end
+  endfunction
+
+  task automatic watch_step(realtime phase, realtime offset);
+    logic [31:0] status;
+    realtime     span;
+    bit          start_error;
+    bit          start_lost;
+    int          irq_before;
+    irq_before = irq_rises;
+    watch_done = 1'b0;
+    watch_fault = 1'b0;
+    span = offset + 5.0 * clk_period_ns + 3.0 * settle_time();
+    start_across_reset(RESET_COMPUTE, phase, offset, 1'b0, start_error, start_lost,
+                       int'($ceil(span / (2.0 * hclk_half_ns))) + 1);
+    watch_steps++;
+    if (start_error)
+      fail($sformatf("%s: START refused before the compute reset", step_text));
+    judge_polls(1);
+    status = bus_results[bus_results.size() - 1].rdata;
+    if (status & CRESET)
+      fail($sformatf("%s: no CRESET release, STATUS %08h", step_text, status));
+
+    // a capture or a search that the reset ended, or the request refused
+    if (watch_done)
+      watch_dones++;
+    else if (!watch_fault)
+      fail($sformatf("%s: no DONE within %.0f ns of the START, STATUS %08h", step_text, span,
+                     bus_results[bus_results.size() - 1].rdata));
+    if (irq_rises != irq_before + 1)
+      fail($sformatf("%s: %0d interrupts, 1 expected", step_text, irq_rises - irq_before));
+    if (watch_fault)
+      watch_faults++;
+
+    // nothing runs without a new START
+    bus_write(STATUS_ADDR, DONE);
+    read_status(status);
+    if (status & (BUSY | DONE | OK | CRESET)) begin
+      fail($sformatf("%s: STATUS %08h with no START pending", step_text, status));
+      recover_idle();
+    end
+  endtask
+
+  // The reset lands a third of a clk period later at each step, from the
+  // START to two clk cycles past the compute domain's view of the request
+  // falling after run has crossed.
+  task automatic watch_sweep(realtime phase);
+    realtime offset;
+    realtime last;
+    offset = 0.41;
+    last = 12.0 * clk_period_ns + 6.0 * hclk_half_ns;
+    while (offset < last) begin
+      step_text = $sformatf("hclk %.2f ns, compute reset of 4 clk cycles alone, START %.2f ns after clk, reset at %.2f ns",
+                            2.0 * hclk_half_ns, phase, offset);
+      watch_step(phase, offset);
+      offset += clk_period_ns / 3.0;
+    end
+  endtask
+
   function automatic int step_count(int kind);
     int count;
     count = 0;
@@ -2237,16 +2526,61 @@
 
   // Six hclk periods on both sides of four clk periods, three phases of
   // the START against clk, then one search checked against the model.
+  // Before them, fabric resets of four hclk cycles alone from hclk five
+  // times faster than clk to ten clk periods per hclk, and compute resets
+  // alone with STATUS read on every transfer.
   task automatic test_reset_after_accept();
     search_t     s;
     logic [31:0] status;
     realtime     ratios [6];
+    realtime     short_ratios [8];
+    realtime     watch_ratios [6];
     realtime     phases [3];
     string       clock_text;
     ratios = '{0.7, 1.03, 2.35, 3.5, 4.5, 10.2};
+    short_ratios = '{0.2, 0.26, 0.4, 0.7, 1.03, 2.35, 4.5, 10.2};
+    watch_ratios = '{0.26, 0.7, 1.03, 2.35, 4.5, 10.2};
     phases = '{0.13, 0.46, 0.79};
     load_case("short");
     s = searches[0];
+
+    foreach (short_ratios[r]) begin
+      hclk_half_ns = short_ratios[r] * clk_period_ns / 2.0;
+      clock_text = $sformatf("hclk %.2f ns (%.2f clk)", 2.0 * hclk_half_ns, short_ratios[r]);
+      power_up(10, 4);
+      ready_mode = READY_RANDOM;
+      feed_limit = 0;
+      expect_no_report();
+      short_steps = 0;
+      short_taken = 0;
+      short_refused = 0;
+      short_orphans = 0;
+      short_proved = 0;
+      short_latest = 0.0;
+      foreach (phases[p])
+        short_reset_sweep(phases[p] * clk_period_ns);
+      $display("%s, fabric reset of 4 hclk cycles alone: %0d steps, %0d STARTs taken (%0d after a refusal, the latest %.2f ns after hresetn fell, window %.2f ns), %0d with a search from before the reset (%0d fed to their end)",
+               clock_text, short_steps, short_taken, short_refused, short_latest, refusal_window(),
+               short_orphans, short_proved);
+      if (short_taken == 0 || short_orphans == 0)
+        fail($sformatf("%s: the fabric reset sweep did not reach both ends of the handshake", clock_text));
+    end
+
+    foreach (watch_ratios[r]) begin
+      hclk_half_ns = watch_ratios[r] * clk_period_ns / 2.0;
+      clock_text = $sformatf("hclk %.2f ns (%.2f clk)", 2.0 * hclk_half_ns, watch_ratios[r]);
+      power_up(10, 4);
+      ready_mode = READY_RANDOM;
+      feed_limit = 0;
+      expect_no_report();
+      watch_steps = 0;
+      watch_dones = 0;
+      watch_faults = 0;
+      foreach (phases[p])
+        watch_sweep(phases[p] * clk_period_ns);
+      $display("%s, compute reset of 4 clk cycles alone, STATUS on every transfer: %0d steps, %0d ended with DONE, %0d out of order",
+               clock_text, watch_steps, watch_dones, watch_faults);
+    end
     foreach (ratios[r]) begin
       hclk_half_ns = ratios[r] * clk_period_ns / 2.0;
       clock_text = $sformatf("hclk %.2f ns (%.2f clk)", 2.0 * hclk_half_ns, ratios[r]);
