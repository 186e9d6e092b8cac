// ===========================================================================
// isolation_check.sv : operand holds and engine clock checks
// ===========================================================================

// Bound into the testbench and built only by the isolation check, because
// it probes inside the design. Every signal is sampled on the falling edge,
// half a cycle before the rising edge on which the registers act.
module isolation_check;

  localparam int DRAIN      = 11;
  localparam int MAX_REPORT = 10;

  int errors = 0;

  function automatic void report(string reason);
    errors++;
    if (errors <= MAX_REPORT)
      $display("ISOLATION FAIL %s at %.1f ns", reason, $realtime);
  endfunction

  // ---------------------------------------------------------------------------
  // Deliberately wrong enables
  // ---------------------------------------------------------------------------

`ifdef ISOLATION_FORCE_OPERANDS
  initial begin
    force nettle_pse_tb.dut.u_spec_product.operand = nettle_pse_tb.dut.scaled;
    force nettle_pse_tb.dut.u_spec_product.code_operand = nettle_pse_tb.dut.out_points;
    force nettle_pse_tb.dut.u_coh_accum.lag_operand = nettle_pse_tb.dut.out_points[1:0];
  end
`endif

`ifdef ISOLATION_FORCE_ENGINE
  initial force nettle_pse_tb.dut.engine_enable = 1'b1;
`endif

`ifdef ISOLATION_FORCE_NO_DRAIN
  initial force nettle_pse_tb.dut.u_fft_ctrl.drain = 4'd0;
`endif

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic on;
  logic sustained;

  assign on        = nettle_pse_tb.dut.crst_n === 1'b1;
  assign sustained = nettle_pse_tb.window_from_beat >= 0 && nettle_pse_tb.beat >= nettle_pse_tb.window_from_beat
                     && nettle_pse_tb.beat < nettle_pse_tb.window_to_beat;

  // ---------------------------------------------------------------------------
  // Operand holds
  // ---------------------------------------------------------------------------

  // An operand may change only in a cycle in which its enable is high or was
  // high one cycle before.
  string operand_names [3] = '{"u_spec_product multiply operand", "u_spec_product code operand",
                               "u_coh_accum lag operand"};
  int    operand_changes [3] = '{default: 0};
  int    operand_enabled [3] = '{default: 0};
  int    operand_sustained [3] = '{default: 0};

  logic [3:0][31:0] product_operand_last;
  logic [3:0][31:0] code_operand_last;
  logic [1:0][31:0] lag_operand_last;
  logic [2:0]       operand_enable_last = '0;
  bit               operand_primed = 1'b0;

  function automatic void check_operand(int index, logic changed, logic enable, logic enable_last);
    if (enable)
      operand_enabled[index]++;
    if (changed) begin
      operand_changes[index]++;
      if (sustained)
        operand_sustained[index]++;
      if (!enable && !enable_last)
        report($sformatf("%s changed while its registers were closed", operand_names[index]));
    end
  endfunction

  always @(negedge nettle_pse_tb.clk) begin : operands
    logic [2:0] enable;
    enable = {nettle_pse_tb.dut.coh_write === 1'b1, nettle_pse_tb.dut.spec_write === 1'b1,
              nettle_pse_tb.dut.u_spec_product.valid_spectrum === 1'b1};
    if (!on) begin
      operand_primed = 1'b0;
    end else begin
      if (operand_primed) begin
        check_operand(0, nettle_pse_tb.dut.u_spec_product.operand !== product_operand_last, enable[0], operand_enable_last[0]);
        check_operand(1, nettle_pse_tb.dut.u_spec_product.code_operand !== code_operand_last, enable[1], operand_enable_last[1]);
        check_operand(2, nettle_pse_tb.dut.u_coh_accum.lag_operand !== lag_operand_last, enable[2], operand_enable_last[2]);
      end
      operand_primed = 1'b1;
    end
    product_operand_last = nettle_pse_tb.dut.u_spec_product.operand;
    code_operand_last    = nettle_pse_tb.dut.u_spec_product.code_operand;
    lag_operand_last     = nettle_pse_tb.dut.u_coh_accum.lag_operand;
    operand_enable_last  = enable;
  end

  // ---------------------------------------------------------------------------
  // Engine clock
  // ---------------------------------------------------------------------------

  // A register behind the engine gate needs the edge that ends a cycle in
  // which a start is pending, the controller is busy, a tag is valid, any
  // gate behind it is enabled, or any of its valid bits without a gate is
  // set. The gate may open beyond that for at most DRAIN cycles after the
  // last cycle with a start or busy, the drain after an abort.
  logic needed;
  logic working;

  assign working = nettle_pse_tb.dut.fft_start === 1'b1 || nettle_pse_tb.dut.fft_busy === 1'b1;

  always_comb begin
    needed = working
             || nettle_pse_tb.dut.u_fft_ctrl.tag_valid !== '0
             || nettle_pse_tb.dut.u_fft_ctrl.u_tag_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_sum_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_layer_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_scale_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_multiply_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_combine_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.u_output_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_twiddle_rom.u_table_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_bank_xbar.u_address_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_bank_xbar.u_out_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_bank_xbar.u_legs_gate.en !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.valid_combine !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.product_sum !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.product_layer !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.product_scale !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.product_multiply !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.product_combine !== 1'b0
             || nettle_pse_tb.dut.u_fft_butterfly.inverse_sum !== nettle_pse_tb.dut.bfly_inverse
             || nettle_pse_tb.dut.u_bank_xbar.bank_rd_en !== '0
             || nettle_pse_tb.dut.u_twiddle_rom.valid_table !== 1'b0;
  end

  int  cycles = 0;
  int  pulses = 0;
  int  needed_cycles = 0;
  int  working_cycles = 0;
  int  sustained_cycles = 0;
  int  sustained_pulses = 0;
  int  idle_run = DRAIN + 1;
  bit  pulse_seen = 1'b0;
  bit  needed_last = 1'b0;
  int  idle_run_last = DRAIN + 1;
  bit  engine_primed = 1'b0;

  always @(posedge nettle_pse_tb.dut.engine_clk) begin
    pulse_seen = 1'b1;
  end

  // The pulse seen in a cycle is the edge that ended the cycle before.
  always @(negedge nettle_pse_tb.clk) begin : engine
    if (!on) begin
      engine_primed = 1'b0;
      idle_run      = DRAIN + 1;
    end else begin
      if (engine_primed) begin
        cycles++;
        if (pulse_seen)
          pulses++;
        if (sustained) begin
          sustained_cycles++;
          if (pulse_seen)
            sustained_pulses++;
        end
        if (needed_last && !pulse_seen)
          report("engine clock closed while a register behind it needed the edge");
        if (pulse_seen && idle_run_last > DRAIN)
          report($sformatf("engine clock open after %0d idle cycles", idle_run_last));
      end
      engine_primed = 1'b1;
      if (needed)
        needed_cycles++;
      if (working) begin
        working_cycles++;
        idle_run = 0;
      end else if (idle_run <= DRAIN) begin
        idle_run++;
      end
    end
    needed_last   = on && needed;
    idle_run_last = idle_run;
    pulse_seen    = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final begin
    for (int index = 0; index < 3; index++)
      $display("isolation: %s changed in %0d cycles (%0d in the sustained window), enabled in %0d",
               operand_names[index], operand_changes[index], operand_sustained[index], operand_enabled[index]);
    $display("isolation: engine clock %0d pulses in %0d cycles, %0d cycles needed, %0d with a start or busy",
             pulses, cycles, needed_cycles, working_cycles);
    $display("isolation: engine clock %0d pulses in %0d cycles of the sustained window",
             sustained_pulses, sustained_cycles);
    if (cycles == 0 || pulses == 0)
      report("no engine clock cycles were counted");
    if (errors == 0)
      $display("ISOLATION PASS");
    else
      $display("ISOLATION FAIL %0d errors", errors);
  end

endmodule

bind nettle_pse_tb isolation_check u_isolation_check ();
