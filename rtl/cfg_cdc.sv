// ===========================================================================
// cfg_cdc.sv : start and status crossings between clk and hclk
// ===========================================================================

module cfg_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // fabric side
  input  logic        start,
  input  logic [23:0] cfg_code,
  input  logic [2:0]  cfg_coh_len_m1,
  input  logic [3:0]  cfg_ncoh_len_m1,
  input  logic [7:0]  cfg_pilot,
  input  logic [6:0]  cfg_tag,
  output logic        busy,
  output logic        creset,
  output logic        overrun_seen,
  output logic        done_set,
  output logic        done_ok,
  output logic [12:0] held_segment,
  output logic [12:0] held_transform,

  // compute side
  output logic        search_start,
  output logic [23:0] code_number,
  output logic [2:0]  coh_len_m1,
  output logic [3:0]  ncoh_len_m1,
  output logic [7:0]  pilot,
  output logic [6:0]  tag,
  input  logic        search_end,
  input  logic        search_ok,
  input  logic        overrun,
  input  logic [12:0] perf_segment,
  input  logic [12:0] perf_transform
);

  // ===========================================================================
  // hclk domain
  // ===========================================================================

  logic start_req;
  logic run_state;
  logic run;
  logic result_ok;
  logic overrun_flag;
  logic in_reset;
  logic refused;
  logic run_fabric;
  logic ok_fabric;
  logic refused_fabric;
  logic active;
  logic active_fabric;
  logic search_seen;

  sync_2ff u_sync_run (
    .clk (hclk),
    .d   (run),
    .q   (run_fabric)
  );

  sync_2ff u_sync_result_ok (
    .clk (hclk),
    .d   (result_ok),
    .q   (ok_fabric)
  );

  sync_2ff u_sync_overrun (
    .clk (hclk),
    .d   (overrun_flag),
    .q   (overrun_seen)
  );

  sync_2ff u_sync_creset (
    .clk (hclk),
    .d   (in_reset),
    .q   (creset)
  );

  sync_2ff u_sync_refused (
    .clk (hclk),
    .d   (refused),
    .q   (refused_fabric)
  );

  sync_2ff u_sync_active (
    .clk (hclk),
    .d   (active),
    .q   (active_fabric)
  );

  // A capture or a search in the compute domain, as seen from hclk. Its
  // synchronizer has no reset, so that it outlasts a fabric reset.
  assign search_seen = run_fabric | active_fabric;

  // request, then running until run has risen and fallen. A request that
  // the compute domain refuses after its reset ends as a search that ran
  // with no report. The refusal is taken only with active seen as well:
  // both rise on one clk edge but cross apart, and a refusal taken first
  // would raise DONE before active reaches hclk and raises BUSY again.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      start_req <= 1'b0;
      run_state <= 1'b0;
    end else if (start) begin
      start_req <= 1'b1;
    end else if (start_req && (run_fabric || (refused_fabric && active_fabric))) begin
      start_req <= 1'b0;
      run_state <= 1'b1;
    end else if (run_state && !search_seen) begin
      run_state <= 1'b0;
    end
  end

  // DONE waits for the fall of both levels, so that BUSY falls with it at
  // every clock ratio.
  assign busy     = start_req | run_state | search_seen;
  assign done_set = run_state & ~search_seen;
  assign done_ok  = ok_fabric;

  // performance figures, qualified by the fall of run
  logic perf_clk;

  clock_gate u_perf_gate (
    .clk     (hclk),
    .en      (done_set),
    .test_en (scan_en),
    .gclk    (perf_clk)
  );

  always_ff @(posedge perf_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      held_segment   <= 13'd0;
      held_transform <= 13'd0;
    end else begin
      held_segment   <= perf_segment;
      held_transform <= perf_transform;
    end
  end

  // ===========================================================================
  // clk domain
  // ===========================================================================

  logic start_seen;

  sync_2ff u_sync_start (
    .clk (clk),
    .d   (start_req),
    .q   (start_seen)
  );

  // The compute domain stays in reset, as seen from hclk, until it has seen
  // the request low. A request that is high when the reset ends may be one
  // that was accepted before it, so it is refused, and in_reset falls one
  // cycle after refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      refused  <= 1'b0;
    end else begin
      in_reset <= in_reset & (start_seen | refused);
      refused  <= in_reset & start_seen;
    end
  end

  // The request seen or a search running holds BUSY across a fabric reset
  // until the compute domain has dropped or ended what it took. It has no
  // reset, so that a compute reset cannot lower it while the request is
  // still seen, and a refusal is answered only once the request is seen low.
  always_ff @(posedge clk) begin
    active <= start_seen | run;
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // A request is new once it has been seen low since the last capture or
  // the last compute reset.
  logic       armed;
  logic       watching;
  logic [1:0] watch_count;
  logic       capture;
  logic       accept;

  assign capture = start_seen & armed & ~watching & ~run;
  assign accept  = watching & start_seen & (watch_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      watching    <= 1'b0;
      watch_count <= 2'd0;
    end else begin
      if (!start_seen) begin
        armed <= 1'b1;
      end else if (capture) begin
        armed <= 1'b0;
      end
      // a falling request drops the capture
      if (capture) begin
        watching    <= 1'b1;
        watch_count <= 2'd0;
      end else if (watching) begin
        watch_count <= watch_count + 2'd1;
        if (!start_seen || accept) begin
          watching <= 1'b0;
        end
      end
    end
  end

  // configuration, qualified by the synchronized request
  logic config_clk;

  clock_gate u_config_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_number <= 24'd0;
      coh_len_m1  <= 3'd0;
      ncoh_len_m1 <= 4'd0;
      pilot       <= 8'd0;
      tag         <= 7'd0;
    end else begin
      code_number <= cfg_code;
      coh_len_m1  <= cfg_coh_len_m1;
      ncoh_len_m1 <= cfg_ncoh_len_m1;
      pilot       <= cfg_pilot;
      tag         <= cfg_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Search levels
  // ---------------------------------------------------------------------------

  // Run stays high for eight cycles after the end, so that result_ok and the
  // overrun flag have crossed before the fall of run is seen, and until the
  // request has been seen low, so that the fabric has seen run high.
  logic       ending;
  logic [2:0] end_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      run          <= 1'b0;
      ending       <= 1'b0;
      end_count    <= 3'd0;
      result_ok    <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      search_start <= accept;
      if (accept) begin
        run          <= 1'b1;
        result_ok    <= 1'b0;
        overrun_flag <= 1'b0;
      end else begin
        if (overrun) begin
          overrun_flag <= 1'b1;
        end
        if (run && !ending && (search_end || overrun)) begin
          ending    <= 1'b1;
          end_count <= 3'd0;
          result_ok <= search_end & search_ok;
        end else if (ending) begin
          end_count <= end_count + 3'd1;
          if (end_count == 3'd7 && !start_seen) begin
            ending <= 1'b0;
            run    <= 1'b0;
          end
        end
      end
    end
  end

endmodule
