// ===========================================================================
// gate_check.sv : clock gate enables against their load conditions
// ===========================================================================

`ifdef GATE_CHECK

`timescale 1ns/1ps

module gate_check_tb;

  nettle_pse_tb bench ();

  // ---------------------------------------------------------------------------
  // Sequencer states
  // ---------------------------------------------------------------------------

  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] ARM       = 4'd1;
  localparam logic [3:0] CODE_LOAD = 4'd2;
  localparam logic [3:0] CODE_FFT  = 4'd3;
  localparam logic [3:0] LOAD0     = 4'd4;
  localparam logic [3:0] FWD0      = 4'd5;
  localparam logic [3:0] INV0      = 4'd6;
  localparam logic [3:0] LOAD1     = 4'd7;
  localparam logic [3:0] FWD1      = 4'd8;
  localparam logic [3:0] INV1      = 4'd9;
  localparam logic [3:0] TAIL      = 4'd10;
  localparam logic [3:0] SCAN      = 4'd11;
  localparam logic [3:0] REPORT    = 4'd12;

  localparam logic [12:0] TIME_LIMIT = 13'h1fff;

  localparam int GATES = 10;
  localparam int PEAK_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Load conditions
  // ---------------------------------------------------------------------------

  // Each register group captures only under its own load condition, stated
  // here from the register transfers of the RTL. The state condition keeps
  // the pulse flags and segment_end, which the enable leaves out as implied.
  logic [3:0]  state;
  logic [12:0] transform_time;
  logic        state_load;
  logic        code_load;
  logic        sample_load;
  logic        scan_load;
  logic        timer_load;
  logic        perf_load;
  logic        sorter_load;
  logic        config_load;
  logic        valid_load;
  logic        shift_load;

  assign state = bench.dut.u_seg_sched.state;

  always_comb begin
    state_load = bench.dut.u_seg_sched.fft_start | bench.dut.u_seg_sched.fft_abort
               | bench.dut.u_seg_sched.search_end | bench.dut.u_seg_sched.search_ok
               | bench.dut.u_seg_sched.overrun | bench.dut.u_seg_sched.overrun_event
               | bench.dut.u_seg_sched.segment_start | bench.dut.u_seg_sched.segment_end;
    case (state)
      IDLE:                    state_load |= bench.dut.u_seg_sched.search_start;
      ARM:                     state_load |= bench.dut.u_seg_sched.quarter_match & ~bench.dut.u_seg_sched.first_seen;
      CODE_LOAD, LOAD0, LOAD1: state_load |= bench.dut.u_seg_sched.load_last;
      CODE_FFT, INV0:          state_load |= bench.dut.u_seg_sched.fft_reads_done;
      FWD0, FWD1, INV1:        state_load |= bench.dut.u_seg_sched.fft_done;
      TAIL:                    state_load = 1'b1;
      SCAN:                    state_load |= bench.dut.u_seg_sched.scan_last;
      REPORT:                  state_load |= bench.dut.u_seg_sched.report_done;
      default:                 state_load = state_load;
    endcase
  end

  assign code_load = bench.dut.u_seg_sched.segment_start | bench.dut.u_seg_sched.code_point;

  // start, count, delay line and the read enable
  assign sample_load = (((state == CODE_FFT) | (state == INV0)) & bench.dut.u_seg_sched.fft_reads_done)
                     | bench.dut.u_seg_sched.sample_active
                     | (bench.dut.u_seg_sched.sample_delay != 3'd0)
                     | bench.dut.u_seg_sched.smp_rd_en;

  assign scan_load = ((state == SCAN) & ~bench.dut.u_seg_sched.scan_count[9])
                   | ((state != SCAN) & (bench.dut.u_seg_sched.scan_count != 10'd0))
                   | (bench.dut.u_seg_sched.scan_delay != 3'd0)
                   | bench.dut.u_seg_sched.lag_valid
                   | bench.dut.u_seg_sched.scan_finish
                   | bench.dut.u_seg_sched.scan_done;

  assign timer_load = bench.dut.u_seg_sched.segment_start
                    | (bench.dut.u_seg_sched.working & (bench.dut.u_seg_sched.segment_timer != TIME_LIMIT))
                    | (bench.dut.u_seg_sched.fft_busy & (bench.dut.u_seg_sched.transform_timer != TIME_LIMIT))
                    | (~bench.dut.u_seg_sched.fft_busy & (bench.dut.u_seg_sched.transform_timer != 13'd0));

  assign transform_time = (bench.dut.u_seg_sched.transform_timer == TIME_LIMIT)
                        ? TIME_LIMIT : bench.dut.u_seg_sched.transform_timer + 13'd1;

  assign perf_load = ((state == IDLE) & bench.dut.u_seg_sched.search_start)
                   | (bench.dut.u_seg_sched.segment_end
                      & (bench.dut.u_seg_sched.segment_timer > bench.dut.u_seg_sched.perf_segment))
                   | (bench.dut.u_seg_sched.fft_done & (transform_time > bench.dut.u_seg_sched.perf_transform));

  // input register after lag_valid, report counter and port flags
  assign sorter_load = bench.dut.u_peak_sorter.lag_valid | bench.dut.u_peak_sorter.new_valid
                     | bench.dut.u_peak_sorter.scan_done | bench.dut.u_peak_sorter.reporting
                     | bench.dut.u_peak_sorter.pk_tvalid | bench.dut.u_peak_sorter.report_done;

  assign config_load = bench.dut.u_ahb_regs.commit
                     & ((bench.dut.u_ahb_regs.data_word == 6'h02) | (bench.dut.u_ahb_regs.data_word == 6'h03)
                        | (bench.dut.u_ahb_regs.data_word == 6'h04));

  assign valid_load = bench.dut.u_coh_accum.coh_read | bench.dut.u_coh_accum.a_en[0]
                    | bench.dut.u_coh_accum.a_pending | bench.dut.u_coh_accum.b_load
                    | bench.dut.u_coh_accum.b_en[0] | bench.dut.u_coh_accum.b_fetched
                    | bench.dut.u_coh_accum.b_pending
                    | (bench.dut.u_coh_accum.coh_write & bench.dut.u_coh_accum.last_segment)
                    | bench.dut.u_coh_accum.sum_valid | bench.dut.u_coh_accum.square_valid
                    | bench.dut.u_coh_accum.energy_valid;

  assign shift_load = bench.dut.u_smp_writer.smp_tvalid;

  // ---------------------------------------------------------------------------
  // Gates, load conditions and register groups
  // ---------------------------------------------------------------------------

  string        gate_name [GATES] = '{"u_seg_sched.u_state_gate", "u_seg_sched.u_code_gate",
                                      "u_seg_sched.u_sample_gate", "u_seg_sched.u_scan_control_gate",
                                      "u_seg_sched.u_timer_gate", "u_seg_sched.u_perf_gate",
                                      "u_peak_sorter.u_control_gate", "u_ahb_regs.u_config_gate",
                                      "u_coh_accum.u_valid_gate", "u_smp_writer.u_shift_gate"};
  logic [GATES-1:0] enable;
  logic [GATES-1:0] test_enable;
  logic [GATES-1:0] gated_clock;
  logic [GATES-1:0] load;
  logic [GATES-1:0] on_hclk = GATES'(1) << 7;
  logic [127:0]     group [GATES];

  assign enable = {bench.dut.u_smp_writer.u_shift_gate.en, bench.dut.u_coh_accum.u_valid_gate.en,
                   bench.dut.u_ahb_regs.u_config_gate.en, bench.dut.u_peak_sorter.u_control_gate.en,
                   bench.dut.u_seg_sched.u_perf_gate.en, bench.dut.u_seg_sched.u_timer_gate.en,
                   bench.dut.u_seg_sched.u_scan_control_gate.en, bench.dut.u_seg_sched.u_sample_gate.en,
                   bench.dut.u_seg_sched.u_code_gate.en, bench.dut.u_seg_sched.u_state_gate.en};

  assign test_enable = {bench.dut.u_smp_writer.u_shift_gate.test_en, bench.dut.u_coh_accum.u_valid_gate.test_en,
                        bench.dut.u_ahb_regs.u_config_gate.test_en, bench.dut.u_peak_sorter.u_control_gate.test_en,
                        bench.dut.u_seg_sched.u_perf_gate.test_en, bench.dut.u_seg_sched.u_timer_gate.test_en,
                        bench.dut.u_seg_sched.u_scan_control_gate.test_en, bench.dut.u_seg_sched.u_sample_gate.test_en,
                        bench.dut.u_seg_sched.u_code_gate.test_en, bench.dut.u_seg_sched.u_state_gate.test_en};

  assign gated_clock = {bench.dut.u_smp_writer.u_shift_gate.gclk, bench.dut.u_coh_accum.u_valid_gate.gclk,
                        bench.dut.u_ahb_regs.u_config_gate.gclk, bench.dut.u_peak_sorter.u_control_gate.gclk,
                        bench.dut.u_seg_sched.u_perf_gate.gclk, bench.dut.u_seg_sched.u_timer_gate.gclk,
                        bench.dut.u_seg_sched.u_scan_control_gate.gclk, bench.dut.u_seg_sched.u_sample_gate.gclk,
                        bench.dut.u_seg_sched.u_code_gate.gclk, bench.dut.u_seg_sched.u_state_gate.gclk};

  assign load = {shift_load, valid_load, config_load, sorter_load, perf_load, timer_load, scan_load,
                 sample_load, code_load, state_load};

  assign group[0] = 128'({bench.dut.u_seg_sched.state, bench.dut.u_seg_sched.expected_slot,
                          bench.dut.u_seg_sched.first_seen, bench.dut.u_seg_sched.segment_slot,
                          bench.dut.u_seg_sched.position, bench.dut.u_seg_sched.period,
                          bench.dut.u_seg_sched.tail_count, bench.dut.u_seg_sched.antenna,
                          bench.dut.u_seg_sched.fft_start, bench.dut.u_seg_sched.fft_kind,
                          bench.dut.u_seg_sched.fft_abort, bench.dut.u_seg_sched.search_end,
                          bench.dut.u_seg_sched.search_ok, bench.dut.u_seg_sched.overrun});
  assign group[1] = 128'(bench.dut.u_seg_sched.code_count);
  assign group[2] = 128'({bench.dut.u_seg_sched.sample_active, bench.dut.u_seg_sched.sample_count,
                          bench.dut.u_seg_sched.load_antenna, bench.dut.u_seg_sched.sample_delay,
                          bench.dut.u_seg_sched.smp_rd_en, bench.dut.u_seg_sched.smp_rd_addr,
                          bench.dut.u_seg_sched.sample_index_1, bench.dut.u_seg_sched.sample_index_2,
                          bench.dut.u_seg_sched.sample_index_3});
  assign group[3] = 128'({bench.dut.u_seg_sched.scan_count, bench.dut.u_seg_sched.scan_delay,
                          bench.dut.u_seg_sched.lag_valid, bench.dut.u_seg_sched.scan_finish,
                          bench.dut.u_seg_sched.scan_done});
  assign group[4] = 128'({bench.dut.u_seg_sched.segment_timer, bench.dut.u_seg_sched.transform_timer});
  assign group[5] = 128'({bench.dut.u_seg_sched.perf_segment, bench.dut.u_seg_sched.perf_transform});
  assign group[6] = 128'({bench.dut.u_peak_sorter.new_valid, bench.dut.u_peak_sorter.new_lag,
                          bench.dut.u_peak_sorter.new_energy, bench.dut.u_peak_sorter.remaining,
                          bench.dut.u_peak_sorter.pk_tvalid, bench.dut.u_peak_sorter.report_done});
  assign group[7] = 128'({bench.dut.u_ahb_regs.cfg_code, bench.dut.u_ahb_regs.cfg_coh_len_m1,
                          bench.dut.u_ahb_regs.cfg_ncoh_len_m1, bench.dut.u_ahb_regs.cfg_pilot,
                          bench.dut.u_ahb_regs.cfg_tag});
  assign group[8] = 128'({bench.dut.u_coh_accum.a_en, bench.dut.u_coh_accum.a_pending,
                          bench.dut.u_coh_accum.b_en, bench.dut.u_coh_accum.b_we,
                          bench.dut.u_coh_accum.b_fetched, bench.dut.u_coh_accum.b_pending,
                          bench.dut.u_coh_accum.sum_valid, bench.dut.u_coh_accum.square_valid,
                          bench.dut.u_coh_accum.energy_valid});
  assign group[9] = 128'({bench.dut.u_smp_writer.beat_count, bench.dut.u_smp_writer.write_slot,
                          bench.dut.u_smp_writer.next_quarter, bench.dut.u_smp_writer.next_slot});

  `ifdef GATE_CHECK_OPEN
  // deliberately wrong design: the perf gate never closes
  initial begin
    force bench.dut.u_seg_sched.u_perf_gate.en = 1'b1;
  end
  `endif

  `ifdef GATE_CHECK_EARLY
  // deliberately wrong design: the state gate misses its TAIL term
  logic early_event;

  always_comb begin
    case (state)
      IDLE:                    early_event = bench.dut.u_seg_sched.search_start;
      ARM:                     early_event = bench.dut.u_seg_sched.quarter_match & ~bench.dut.u_seg_sched.first_seen;
      CODE_LOAD, LOAD0, LOAD1: early_event = bench.dut.u_seg_sched.load_last;
      CODE_FFT, INV0:          early_event = bench.dut.u_seg_sched.fft_reads_done;
      FWD0, FWD1, INV1:        early_event = bench.dut.u_seg_sched.fft_done;
      SCAN:                    early_event = bench.dut.u_seg_sched.scan_last;
      REPORT:                  early_event = bench.dut.u_seg_sched.report_done;
      default:                 early_event = 1'b0;
    endcase
  end

  initial begin
    force bench.dut.u_seg_sched.u_state_gate.en = early_event | bench.dut.u_seg_sched.overrun_event
                                                | bench.dut.u_seg_sched.segment_start
                                                | bench.dut.u_seg_sched.fft_start
                                                | bench.dut.u_seg_sched.search_end;
  end
  `endif

  // ---------------------------------------------------------------------------
  // Cycle checks
  // ---------------------------------------------------------------------------

  // Signals are sampled at the rising edge, before the registers move. A
  // group that changed between two samples was clocked at the first one.
  longint open_cycles  [GATES] = '{default: 0};
  longint load_cycles  [GATES] = '{default: 0};
  longint change_edges [GATES] = '{default: 0};
  longint pulses       [GATES] = '{default: 0};
  longint cycles       [2]     = '{default: 0};
  longint errors               = 0;
  logic [127:0] group_last [GATES];
  logic [GATES-1:0] load_last = '0;
  logic [1:0]       armed = 2'b00;

  function automatic void gate_fail(int gate, string reason);
    errors++;
    if (errors <= 20) begin
      $display("GATE FAIL %s: %s at %.1f ns", gate_name[gate], reason, $realtime);
    end
  endfunction

  // The first cycle after a reset has no earlier sample to compare with.
  task automatic check_gate(int gate, bit compare);
    if (test_enable[gate] !== 1'b0) begin
      gate_fail(gate, "test enable not low");
    end
    if (enable[gate] === 1'b1) begin
      open_cycles[gate]++;
    end
    if (load[gate] === 1'b1) begin
      load_cycles[gate]++;
    end
    if (enable[gate] !== load[gate]) begin
      gate_fail(gate, $sformatf("enable %b with load condition %b", enable[gate], load[gate]));
    end
    if (compare && group[gate] !== group_last[gate]) begin
      change_edges[gate]++;
      if (load_last[gate] !== 1'b1) begin
        gate_fail(gate, "group changed outside its load condition");
      end
    end
    group_last[gate] = group[gate];
    load_last[gate] = load[gate];
  endtask

  always @(posedge bench.clk) begin
    if (bench.dut.crst_n === 1'b1) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (!on_hclk[gate]) begin
          check_gate(gate, armed[0]);
        end
      end
      cycles[0]++;
    end
    armed[0] = bench.dut.crst_n === 1'b1;
  end

  always @(posedge bench.hclk) begin
    if (bench.dut.hrst_n === 1'b1) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (on_hclk[gate]) begin
          check_gate(gate, armed[1]);
        end
      end
      cycles[1]++;
    end
    armed[1] = bench.dut.hrst_n === 1'b1;
  end

  // gated clock pulses, against the open cycles at the end
  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulse
    always @(posedge gated_clock[gate]) begin
      if ((on_hclk[gate] ? bench.dut.hrst_n : bench.dut.crst_n) === 1'b1) begin
        pulses[gate]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held registers at their use
  // ---------------------------------------------------------------------------

  // These registers no longer follow their inputs in every cycle. Each must
  // equal a copy that still does wherever it is read.
  logic [8:0]  ring_address;
  logic [7:0]  index_1;
  logic [7:0]  index_2;
  logic [7:0]  index_3;
  logic [8:0]  sorter_lag;
  logic [23:0] sorter_energy;
  longint      held_reads = 0;

  always @(posedge bench.clk) begin
    if (armed[0] === 1'b1) begin
      if (bench.dut.u_seg_sched.smp_rd_en === 1'b1) begin
        held_reads++;
        if (bench.dut.u_seg_sched.smp_rd_addr !== ring_address) begin
          errors++;
          $display("GATE FAIL smp_rd_addr %03h read, %03h expected at %.1f ns",
                   bench.dut.u_seg_sched.smp_rd_addr, ring_address, $realtime);
        end
      end
      if (bench.dut.u_seg_sched.sample_delay[2] === 1'b1) begin
        held_reads++;
        if (bench.dut.u_seg_sched.sample_index_3 !== index_3) begin
          errors++;
          $display("GATE FAIL sample_index_3 %02h read, %02h expected at %.1f ns",
                   bench.dut.u_seg_sched.sample_index_3, index_3, $realtime);
        end
      end
      if (bench.dut.u_peak_sorter.new_valid === 1'b1) begin
        held_reads++;
        if ({bench.dut.u_peak_sorter.new_lag, bench.dut.u_peak_sorter.new_energy} !== {sorter_lag, sorter_energy}) begin
          errors++;
          $display("GATE FAIL new_lag and new_energy differ from lag and energy at %.1f ns", $realtime);
        end
      end
    end
    ring_address  <= {bench.dut.u_seg_sched.segment_slot + {1'b0, bench.dut.u_seg_sched.sample_count[7]},
                      bench.dut.u_seg_sched.load_antenna, bench.dut.u_seg_sched.sample_count[6:1]};
    index_1       <= bench.dut.u_seg_sched.sample_count;
    index_2       <= index_1;
    index_3       <= index_2;
    sorter_lag    <= bench.dut.u_seg_sched.lag;
    sorter_energy <= bench.dut.u_seg_sched.energy;
  end

  // ---------------------------------------------------------------------------
  // Reference modules
  // ---------------------------------------------------------------------------

  // Copies of the modules from before the 1.3 gates take the inputs of the
  // design's instances and must drive the same outputs. Registers that are
  // now held are compared only where they are read: the ring address with
  // its read enable, and the report data on beats of valid entries. The list
  // writes the held input register into invalid entries on a clear, so those
  // entries differ from the reference.

  seg_sched_reference u_seg_sched_reference (
    .clk              (bench.dut.u_seg_sched.clk),
    .rst_n            (bench.dut.u_seg_sched.rst_n),
    .scan_en          (bench.dut.u_seg_sched.scan_en),
    .search_start     (bench.dut.u_seg_sched.search_start),
    .coh_len_m1       (bench.dut.u_seg_sched.coh_len_m1),
    .ncoh_len_m1      (bench.dut.u_seg_sched.ncoh_len_m1),
    .pilot            (bench.dut.u_seg_sched.pilot),
    .search_end       (),
    .search_ok        (),
    .overrun          (),
    .perf_segment     (),
    .perf_transform   (),
    .quarter_done     (bench.dut.u_seg_sched.quarter_done),
    .quarter_slot     (bench.dut.u_seg_sched.quarter_slot),
    .next_quarter     (bench.dut.u_seg_sched.next_quarter),
    .next_slot        (bench.dut.u_seg_sched.next_slot),
    .smp_rd_en        (),
    .smp_rd_addr      (),
    .smp_rd_data      (bench.dut.u_seg_sched.smp_rd_data),
    .code_seed        (),
    .code_target      (),
    .code_ready       (bench.dut.u_seg_sched.code_ready),
    .code_step        (),
    .chip_i_neg       (bench.dut.u_seg_sched.chip_i_neg),
    .chip_q_neg       (bench.dut.u_seg_sched.chip_q_neg),
    .load_valid       (),
    .load_index       (),
    .load_points      (),
    .fft_start        (),
    .fft_kind         (),
    .fft_abort        (),
    .fft_busy         (bench.dut.u_seg_sched.fft_busy),
    .fft_reads_done   (bench.dut.u_seg_sched.fft_reads_done),
    .fft_done         (bench.dut.u_seg_sched.fft_done),
    .antenna          (),
    .first_segment    (),
    .last_segment     (),
    .first_period     (),
    .negate           (),
    .spec_read        (bench.dut.u_seg_sched.spec_read),
    .spec_read_index  (bench.dut.u_seg_sched.spec_read_index),
    .spec_write       (bench.dut.u_seg_sched.spec_write),
    .spec_write_index (bench.dut.u_seg_sched.spec_write_index),
    .spec_write_word  (bench.dut.u_seg_sched.spec_write_word),
    .ncoh_read        (bench.dut.u_seg_sched.ncoh_read),
    .ncoh_read_index  (bench.dut.u_seg_sched.ncoh_read_index),
    .ncoh_write       (bench.dut.u_seg_sched.ncoh_write),
    .ncoh_write_index (bench.dut.u_seg_sched.ncoh_write_index),
    .ncoh_write_word  (bench.dut.u_seg_sched.ncoh_write_word),
    .mem_en           (),
    .mem_we           (),
    .mem_addr         (),
    .mem_wdata        (),
    .mem_rdata        (bench.dut.u_seg_sched.mem_rdata),
    .capture_word     (),
    .lag_valid        (),
    .lag              (),
    .energy           (),
    .scan_done        (),
    .report_done      (bench.dut.u_seg_sched.report_done)
  );

  peak_sorter_reference #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_peak_sorter_reference (
    .clk         (bench.dut.u_peak_sorter.clk),
    .rst_n       (bench.dut.u_peak_sorter.rst_n),
    .scan_en     (bench.dut.u_peak_sorter.scan_en),
    .clear       (bench.dut.u_peak_sorter.clear),
    .tag         (bench.dut.u_peak_sorter.tag),
    .lag_valid   (bench.dut.u_peak_sorter.lag_valid),
    .lag         (bench.dut.u_peak_sorter.lag),
    .energy      (bench.dut.u_peak_sorter.energy),
    .scan_done   (bench.dut.u_peak_sorter.scan_done),
    .pk_tvalid   (),
    .pk_tlast    (),
    .pk_tdata    (),
    .pk_tready   (bench.dut.u_peak_sorter.pk_tready),
    .report_done ()
  );

  coh_accum_reference u_coh_accum_reference (
    .clk             (bench.dut.u_coh_accum.clk),
    .rst_n           (bench.dut.u_coh_accum.rst_n),
    .scan_en         (bench.dut.u_coh_accum.scan_en),
    .antenna         (bench.dut.u_coh_accum.antenna),
    .first_segment   (bench.dut.u_coh_accum.first_segment),
    .last_segment    (bench.dut.u_coh_accum.last_segment),
    .negate          (bench.dut.u_coh_accum.negate),
    .coh_read        (bench.dut.u_coh_accum.coh_read),
    .coh_read_index  (bench.dut.u_coh_accum.coh_read_index),
    .coh_write       (bench.dut.u_coh_accum.coh_write),
    .coh_write_index (bench.dut.u_coh_accum.coh_write_index),
    .lags            (bench.dut.u_coh_accum.lags),
    .a_en            (),
    .a_addr          (),
    .a_rdata         (bench.dut.u_coh_accum.a_rdata),
    .b_en            (),
    .b_we            (),
    .b_addr          (),
    .b_wdata         (),
    .b_rdata         (bench.dut.u_coh_accum.b_rdata),
    .energy_valid    (),
    .energy_index    (),
    .energy          (),
    .partial_read    (),
    .partial_sum     (bench.dut.u_coh_accum.partial_sum)
  );

  smp_writer_reference u_smp_writer_reference (
    .clk          (bench.dut.u_smp_writer.clk),
    .rst_n        (bench.dut.u_smp_writer.rst_n),
    .scan_en      (bench.dut.u_smp_writer.scan_en),
    .smp_tvalid   (bench.dut.u_smp_writer.smp_tvalid),
    .smp_tdata    (bench.dut.u_smp_writer.smp_tdata),
    .rd_en        (bench.dut.u_smp_writer.rd_en),
    .rd_addr      (bench.dut.u_smp_writer.rd_addr),
    .rd_data      (),
    .mem_en       (),
    .mem_we       (),
    .mem_addr     (),
    .mem_wdata    (),
    .mem_rdata    (bench.dut.u_smp_writer.mem_rdata),
    .quarter_done (),
    .quarter_slot (),
    .next_quarter (),
    .next_slot    ()
  );

  ahb_regs_reference #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_ahb_regs_reference (
    .hclk            (bench.dut.u_ahb_regs.hclk),
    .hrst_n          (bench.dut.u_ahb_regs.hrst_n),
    .hsel            (bench.dut.u_ahb_regs.hsel),
    .haddr           (bench.dut.u_ahb_regs.haddr),
    .htrans          (bench.dut.u_ahb_regs.htrans),
    .hsize           (bench.dut.u_ahb_regs.hsize),
    .hwdata          (bench.dut.u_ahb_regs.hwdata),
    .hwrite          (bench.dut.u_ahb_regs.hwrite),
    .hready          (bench.dut.u_ahb_regs.hready),
    .hreadyout       (),
    .hresp           (),
    .hrdata          (),
    .irq_done        (),
    .start           (),
    .cfg_code        (),
    .cfg_coh_len_m1  (),
    .cfg_ncoh_len_m1 (),
    .cfg_pilot       (),
    .cfg_tag         (),
    .busy            (bench.dut.u_ahb_regs.busy),
    .creset          (bench.dut.u_ahb_regs.creset),
    .overrun_seen    (bench.dut.u_ahb_regs.overrun_seen),
    .done_set        (bench.dut.u_ahb_regs.done_set),
    .done_ok         (bench.dut.u_ahb_regs.done_ok),
    .held_segment    (bench.dut.u_ahb_regs.held_segment),
    .held_transform  (bench.dut.u_ahb_regs.held_transform)
  );

  longint reference_checks = 0;
  longint report_beats     = 0;
  longint compared_beats   = 0;
  logic   reported_valid   = 1'b0;

  function automatic void compare(string port, logic qualifier, logic [127:0] actual, logic [127:0] expected);
    if (qualifier === 1'b1) begin
      reference_checks++;
      if (actual !== expected) begin
        errors++;
        if (errors <= 20) begin
          $display("GATE FAIL %s %0h, reference %0h at %.1f ns", port, actual, expected, $realtime);
        end
      end
    end
  endfunction

  always @(posedge bench.clk) begin
    if (bench.dut.crst_n === 1'b1) begin
      compare("u_seg_sched.search_end", 1'b1, 128'(bench.dut.u_seg_sched.search_end),
              128'(u_seg_sched_reference.search_end));
      compare("u_seg_sched.search_ok", 1'b1, 128'(bench.dut.u_seg_sched.search_ok),
              128'(u_seg_sched_reference.search_ok));
      compare("u_seg_sched.overrun", 1'b1, 128'(bench.dut.u_seg_sched.overrun),
              128'(u_seg_sched_reference.overrun));
      compare("u_seg_sched.perf_segment", 1'b1, 128'(bench.dut.u_seg_sched.perf_segment),
              128'(u_seg_sched_reference.perf_segment));
      compare("u_seg_sched.perf_transform", 1'b1, 128'(bench.dut.u_seg_sched.perf_transform),
              128'(u_seg_sched_reference.perf_transform));
      compare("u_seg_sched.smp_rd_en", 1'b1, 128'(bench.dut.u_seg_sched.smp_rd_en),
              128'(u_seg_sched_reference.smp_rd_en));
      compare("u_seg_sched.smp_rd_addr", bench.dut.u_seg_sched.smp_rd_en, 128'(bench.dut.u_seg_sched.smp_rd_addr),
              128'(u_seg_sched_reference.smp_rd_addr));
      compare("u_seg_sched.code_seed", 1'b1, 128'(bench.dut.u_seg_sched.code_seed),
              128'(u_seg_sched_reference.code_seed));
      compare("u_seg_sched.code_target", 1'b1, 128'(bench.dut.u_seg_sched.code_target),
              128'(u_seg_sched_reference.code_target));
      compare("u_seg_sched.code_step", 1'b1, 128'(bench.dut.u_seg_sched.code_step),
              128'(u_seg_sched_reference.code_step));
      compare("u_seg_sched.load_valid", 1'b1, 128'(bench.dut.u_seg_sched.load_valid),
              128'(u_seg_sched_reference.load_valid));
      compare("u_seg_sched.load_index", 1'b1, 128'(bench.dut.u_seg_sched.load_index),
              128'(u_seg_sched_reference.load_index));
      compare("u_seg_sched.load_points", 1'b1, 128'(bench.dut.u_seg_sched.load_points),
              128'(u_seg_sched_reference.load_points));
      compare("u_seg_sched.fft_start", 1'b1, 128'(bench.dut.u_seg_sched.fft_start),
              128'(u_seg_sched_reference.fft_start));
      compare("u_seg_sched.fft_kind", 1'b1, 128'(bench.dut.u_seg_sched.fft_kind),
              128'(u_seg_sched_reference.fft_kind));
      compare("u_seg_sched.fft_abort", 1'b1, 128'(bench.dut.u_seg_sched.fft_abort),
              128'(u_seg_sched_reference.fft_abort));
      compare("u_seg_sched.antenna", 1'b1, 128'(bench.dut.u_seg_sched.antenna),
              128'(u_seg_sched_reference.antenna));
      compare("u_seg_sched.first_segment", 1'b1, 128'(bench.dut.u_seg_sched.first_segment),
              128'(u_seg_sched_reference.first_segment));
      compare("u_seg_sched.last_segment", 1'b1, 128'(bench.dut.u_seg_sched.last_segment),
              128'(u_seg_sched_reference.last_segment));
      compare("u_seg_sched.first_period", 1'b1, 128'(bench.dut.u_seg_sched.first_period),
              128'(u_seg_sched_reference.first_period));
      compare("u_seg_sched.negate", 1'b1, 128'(bench.dut.u_seg_sched.negate),
              128'(u_seg_sched_reference.negate));
      compare("u_seg_sched.mem_en", 1'b1, 128'(bench.dut.u_seg_sched.mem_en),
              128'(u_seg_sched_reference.mem_en));
      compare("u_seg_sched.mem_we", 1'b1, 128'(bench.dut.u_seg_sched.mem_we),
              128'(u_seg_sched_reference.mem_we));
      compare("u_seg_sched.mem_addr", 1'b1, 128'(bench.dut.u_seg_sched.mem_addr),
              128'(u_seg_sched_reference.mem_addr));
      compare("u_seg_sched.mem_wdata", 1'b1, 128'(bench.dut.u_seg_sched.mem_wdata),
              128'(u_seg_sched_reference.mem_wdata));
      compare("u_seg_sched.capture_word", 1'b1, 128'(bench.dut.u_seg_sched.capture_word),
              128'(u_seg_sched_reference.capture_word));
      compare("u_seg_sched.lag_valid", 1'b1, 128'(bench.dut.u_seg_sched.lag_valid),
              128'(u_seg_sched_reference.lag_valid));
      compare("u_seg_sched.lag", 1'b1, 128'(bench.dut.u_seg_sched.lag),
              128'(u_seg_sched_reference.lag));
      compare("u_seg_sched.energy", 1'b1, 128'(bench.dut.u_seg_sched.energy),
              128'(u_seg_sched_reference.energy));
      compare("u_seg_sched.scan_done", 1'b1, 128'(bench.dut.u_seg_sched.scan_done),
              128'(u_seg_sched_reference.scan_done));
      compare("u_peak_sorter.pk_tvalid", 1'b1, 128'(bench.dut.u_peak_sorter.pk_tvalid),
              128'(u_peak_sorter_reference.pk_tvalid));
      compare("u_peak_sorter.pk_tlast", 1'b1, 128'(bench.dut.u_peak_sorter.pk_tlast),
              128'(u_peak_sorter_reference.pk_tlast));
      compare("u_peak_sorter.pk_tdata", bench.dut.u_peak_sorter.pk_tvalid & reported_valid,
              128'(bench.dut.u_peak_sorter.pk_tdata), 128'(u_peak_sorter_reference.pk_tdata));
      compare("u_peak_sorter.report_done", 1'b1, 128'(bench.dut.u_peak_sorter.report_done),
              128'(u_peak_sorter_reference.report_done));
      compare("u_coh_accum.a_en", 1'b1, 128'(bench.dut.u_coh_accum.a_en),
              128'(u_coh_accum_reference.a_en));
      compare("u_coh_accum.a_addr", 1'b1, 128'(bench.dut.u_coh_accum.a_addr),
              128'(u_coh_accum_reference.a_addr));
      compare("u_coh_accum.b_en", 1'b1, 128'(bench.dut.u_coh_accum.b_en),
              128'(u_coh_accum_reference.b_en));
      compare("u_coh_accum.b_we", 1'b1, 128'(bench.dut.u_coh_accum.b_we),
              128'(u_coh_accum_reference.b_we));
      compare("u_coh_accum.b_addr", 1'b1, 128'(bench.dut.u_coh_accum.b_addr),
              128'(u_coh_accum_reference.b_addr));
      compare("u_coh_accum.b_wdata", 1'b1, 128'(bench.dut.u_coh_accum.b_wdata),
              128'(u_coh_accum_reference.b_wdata));
      compare("u_coh_accum.energy_valid", 1'b1, 128'(bench.dut.u_coh_accum.energy_valid),
              128'(u_coh_accum_reference.energy_valid));
      compare("u_coh_accum.energy_index", 1'b1, 128'(bench.dut.u_coh_accum.energy_index),
              128'(u_coh_accum_reference.energy_index));
      // The energy register also loads in the two cycles after the last
      // coherent write, where the isolated lags now give other values that
      // no valid energy carries.
      compare("u_coh_accum.energy", bench.dut.u_coh_accum.energy_valid, 128'(bench.dut.u_coh_accum.energy),
              128'(u_coh_accum_reference.energy));
      compare("u_coh_accum.partial_read", 1'b1, 128'(bench.dut.u_coh_accum.partial_read),
              128'(u_coh_accum_reference.partial_read));
      compare("u_smp_writer.rd_data", 1'b1, 128'(bench.dut.u_smp_writer.rd_data),
              128'(u_smp_writer_reference.rd_data));
      // The ring is no longer written while no search is accepted, so the
      // copy's writes count only while one is.
      compare("u_smp_writer.mem_en", 1'b1, 128'(bench.dut.u_smp_writer.mem_en),
              128'(u_smp_writer_reference.mem_en & (bench.dut.u_smp_writer.rd_en | bench.dut.u_smp_writer.accepted)));
      compare("u_smp_writer.mem_we", 1'b1, 128'(bench.dut.u_smp_writer.mem_we),
              128'(u_smp_writer_reference.mem_we & bench.dut.u_smp_writer.accepted));
      compare("u_smp_writer.mem_addr", 1'b1, 128'(bench.dut.u_smp_writer.mem_addr),
              128'(u_smp_writer_reference.mem_addr));
      compare("u_smp_writer.mem_wdata", 1'b1, 128'(bench.dut.u_smp_writer.mem_wdata),
              128'(u_smp_writer_reference.mem_wdata));
      compare("u_smp_writer.quarter_done", 1'b1, 128'(bench.dut.u_smp_writer.quarter_done),
              128'(u_smp_writer_reference.quarter_done));
      compare("u_smp_writer.quarter_slot", 1'b1, 128'(bench.dut.u_smp_writer.quarter_slot),
              128'(u_smp_writer_reference.quarter_slot));
      compare("u_smp_writer.next_quarter", 1'b1, 128'(bench.dut.u_smp_writer.next_quarter),
              128'(u_smp_writer_reference.next_quarter));
      compare("u_smp_writer.next_slot", 1'b1, 128'(bench.dut.u_smp_writer.next_slot),
              128'(u_smp_writer_reference.next_slot));
    end
    if (bench.dut.crst_n === 1'b1 && bench.dut.u_peak_sorter.pk_tvalid === 1'b1) begin
      report_beats++;
      compared_beats += longint'(reported_valid);
    end
    if (u_peak_sorter_reference.report_load === 1'b1) begin
      reported_valid <= u_peak_sorter_reference.entry_valid[0];
    end
  end

  always @(posedge bench.hclk) begin
    if (bench.dut.hrst_n === 1'b1) begin
      compare("u_ahb_regs.hreadyout", 1'b1, 128'(bench.dut.u_ahb_regs.hreadyout),
              128'(u_ahb_regs_reference.hreadyout));
      compare("u_ahb_regs.hresp", 1'b1, 128'(bench.dut.u_ahb_regs.hresp),
              128'(u_ahb_regs_reference.hresp));
      compare("u_ahb_regs.hrdata", 1'b1, 128'(bench.dut.u_ahb_regs.hrdata),
              128'(u_ahb_regs_reference.hrdata));
      compare("u_ahb_regs.irq_done", 1'b1, 128'(bench.dut.u_ahb_regs.irq_done),
              128'(u_ahb_regs_reference.irq_done));
      compare("u_ahb_regs.start", 1'b1, 128'(bench.dut.u_ahb_regs.start),
              128'(u_ahb_regs_reference.start));
      compare("u_ahb_regs.cfg_code", 1'b1, 128'(bench.dut.u_ahb_regs.cfg_code),
              128'(u_ahb_regs_reference.cfg_code));
      compare("u_ahb_regs.cfg_coh_len_m1", 1'b1, 128'(bench.dut.u_ahb_regs.cfg_coh_len_m1),
              128'(u_ahb_regs_reference.cfg_coh_len_m1));
      compare("u_ahb_regs.cfg_ncoh_len_m1", 1'b1, 128'(bench.dut.u_ahb_regs.cfg_ncoh_len_m1),
              128'(u_ahb_regs_reference.cfg_ncoh_len_m1));
      compare("u_ahb_regs.cfg_pilot", 1'b1, 128'(bench.dut.u_ahb_regs.cfg_pilot),
              128'(u_ahb_regs_reference.cfg_pilot));
      compare("u_ahb_regs.cfg_tag", 1'b1, 128'(bench.dut.u_ahb_regs.cfg_tag),
              128'(u_ahb_regs_reference.cfg_tag));
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (pulses[gate] != open_cycles[gate]) begin
        gate_fail(gate, $sformatf("%0d clock pulses for %0d open cycles", pulses[gate], open_cycles[gate]));
      end
      if (load_cycles[gate] == 0) begin
        gate_fail(gate, "load condition never true");
      end
      $display("gate %-34s open %8.4f %% of %0d cycles, %0d pulses, %0d load cycles, %0d edges with a change",
               gate_name[gate], 100.0 * open_cycles[gate] / (cycles[on_hclk[gate]] > 0 ? cycles[on_hclk[gate]] : 1),
               cycles[on_hclk[gate]], pulses[gate], load_cycles[gate], change_edges[gate]);
    end
    if (held_reads == 0) begin
      errors++;
      $display("GATE FAIL no held register was read");
    end
    if (reference_checks == 0) begin
      errors++;
      $display("GATE FAIL no output was compared with the reference");
    end
    if (report_beats > 0 && compared_beats == 0) begin
      errors++;
      $display("GATE FAIL no report beat was compared with the reference");
    end
    if (errors == 0) begin
      $display("PASS gate_check %0d gates, %0d reads of held registers, %0d reference comparisons, %0d of %0d report beats",
               GATES, held_reads, reference_checks, compared_beats, report_beats);
    end else begin
      $display("FAIL gate_check %0d errors", errors);
    end
  end

endmodule

`endif
