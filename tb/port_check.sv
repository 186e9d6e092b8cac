// ===========================================================================
// port_check.sv : SRAM port enables and held pins of each search
// ===========================================================================

// Bound into the testbench and built only by the port check, because it
// probes the SRAM wrappers inside the design. Every signal is sampled on the
// falling edge, half a cycle before the rising edge on which the SRAMs act.
module port_check;

  localparam int PASS       = 256;
  localparam int QUARTER    = 512;
  localparam int MAX_REPORT = 20;

  typedef struct packed {
    int bank_reads_0;
    int bank_reads_1;
    int bank_reads_2;
    int bank_reads_3;
    int padding_cycles;
    int bank_writes;
    int code_loads;
    int ring_reads;
    int spectrum_reads;
    int spectrum_writes;
    int scan_reads;
    int coherent_reads;
    int coherent_writes;
    int partial_reads;
  } port_counts_t;

  int errors      = 0;
  int searches    = 0;
  int ring_writes = 0;

  function automatic void report(string port, string reason);
    errors++;
    if (errors <= MAX_REPORT)
      $display("PORT FAIL %s: %s at %.1f ns", port, reason, $realtime);
  endfunction

  // ---------------------------------------------------------------------------
  // Deliberately wrong enables
  // ---------------------------------------------------------------------------

  // Each gives the same results with more accesses or input transitions, so
  // only this check can see it. +port_check_bad=read_padding reads every bank
  // in the code transform's first pass, write_padding writes the code block's
  // zero half, first_reads reads the coherent sums in the first segment of a
  // period too, port_gate loads the u_spec_ncoh address and data in every
  // cycle, and ring_idle writes the sample ring while no search is accepted.
  string      bad = "";
  logic [3:0] every_bank;
  logic [1:0] first_reads;

  assign every_bank = {4{nettle_pse_tb.dut.u_bank_xbar.rd_valid}};

  always @(posedge nettle_pse_tb.clk)
    first_reads <= {2{nettle_pse_tb.dut.u_coh_accum.coh_read}};

  // A force of a changing value is taken again at each change, so that the
  // forced signal follows it in the same cycle.
  initial begin
    void'($value$plusargs("port_check_bad=%s", bad));
    if (bad != "")
      $display("port_check: deliberately wrong design %s", bad);
    case (bad)
      "":              ;
      "read_padding":  forever begin
                         force nettle_pse_tb.dut.u_bank_xbar.bank_read = every_bank;
                         @(every_bank);
                       end
      "write_padding": force nettle_pse_tb.dut.u_bank_xbar.load_padding = 1'b0;
      "first_reads":   forever begin
                         force nettle_pse_tb.dut.u_coh_accum.a_en = first_reads;
                         @(first_reads);
                       end
      "port_gate":     force nettle_pse_tb.dut.u_seg_sched.u_port_gate.en = 1'b1;
      "ring_idle":     force nettle_pse_tb.dut.u_smp_writer.accepted = 1'b1;
      default:         $fatal(1, "port_check: unknown +port_check_bad=%s", bad);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Search window
  // ---------------------------------------------------------------------------

  // A search's ports may be enabled from its first segment start until the
  // last beat of its report. The lengths are taken at its acceptance.
  logic         on;
  bit           active = 1'b0;
  int           segments = 0;
  int           periods = 0;
  port_counts_t counts = '{default: 0};

  assign on = nettle_pse_tb.dut.crst_n === 1'b1;

  function automatic string counts_text(port_counts_t value);
    string banks;
    banks = $sformatf("bank reads %0d %0d %0d %0d, padding cycles %0d, bank writes %0d, code loads %0d",
                      value.bank_reads_0, value.bank_reads_1, value.bank_reads_2, value.bank_reads_3,
                      value.padding_cycles, value.bank_writes, value.code_loads);
    return $sformatf("%s, ring reads %0d, spectrum reads %0d, spectrum writes %0d, scan reads %0d, coherent reads %0d, coherent writes %0d, partial reads %0d",
                     banks, value.ring_reads, value.spectrum_reads, value.spectrum_writes, value.scan_reads,
                     value.coherent_reads, value.coherent_writes, value.partial_reads);
  endfunction

  // enabled cycles of one search against specification section 8.3
  function automatic void check_counts();
    port_counts_t wanted;
    int           bank_reads;
    bank_reads             = (25 * PASS - PASS / 2) * segments;
    wanted.bank_reads_0    = bank_reads;
    wanted.bank_reads_1    = bank_reads;
    wanted.bank_reads_2    = bank_reads;
    wanted.bank_reads_3    = bank_reads;
    wanted.padding_cycles  = PASS * segments;
    wanted.bank_writes     = (25 * PASS - PASS / 2) * segments;
    wanted.code_loads      = segments;
    wanted.ring_reads      = PASS * segments;
    wanted.spectrum_reads  = 2 * PASS * segments + PASS * (periods - 1);
    wanted.spectrum_writes = PASS * segments + PASS * periods;
    wanted.scan_reads      = PASS;
    wanted.coherent_reads  = 2 * PASS * (segments - periods);
    wanted.coherent_writes = 2 * PASS * (segments - periods) + PASS * periods;
    wanted.partial_reads   = PASS * periods;
    if (counts != wanted)
      report("memories", {"enabled cycles ", counts_text(counts), ", expected ", counts_text(wanted)});
    else
      $display("port_check: %0d segments, %s, ring writes %0d", segments, counts_text(counts), ring_writes);
    searches++;
  endfunction

  always @(negedge nettle_pse_tb.clk) begin : search_window
    if (!on) begin
      active = 1'b0;
      counts = '{default: 0};
      disable search_window;
    end
    if (nettle_pse_tb.dut.u_seg_sched.code_seed === 1'b1) begin
      segments = (int'(nettle_pse_tb.dut.u_seg_sched.coh_len_m1) + 1)
               * (int'(nettle_pse_tb.dut.u_seg_sched.ncoh_len_m1) + 1);
      periods  = int'(nettle_pse_tb.dut.u_seg_sched.ncoh_len_m1) + 1;
      counts   = '{default: 0};
      ring_writes = 0;
    end
    if (nettle_pse_tb.dut.u_seg_sched.segment_start === 1'b1)
      active = 1'b1;
    if (nettle_pse_tb.dut.u_seg_sched.search_end === 1'b1) begin
      active = 1'b0;
      if (nettle_pse_tb.dut.u_seg_sched.search_ok === 1'b1)
        check_counts();
      else
        $display("port_check: search ended without a report, its counts are not checked");
      counts = '{default: 0};
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Every read cycle enables all four banks, or in the code transform's
  // first pass the two banks of legs 0 and 1, which are neighbours. Writes
  // enable all four banks, and a run of enabled cycles is one pass or one
  // load, half a load for the code block.
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_rd_addr;
  logic [3:0][7:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;
  logic [3:0][7:0]  bank_rd_addr_last;
  logic [3:0][7:0]  bank_wr_addr_last;
  logic [3:0][31:0] bank_wr_data_last;
  int               read_run = 0;
  int               write_run = 0;

  assign bank_read    = {nettle_pse_tb.dut.u_bank3.rd_en, nettle_pse_tb.dut.u_bank2.rd_en,
                         nettle_pse_tb.dut.u_bank1.rd_en, nettle_pse_tb.dut.u_bank0.rd_en};
  assign bank_write   = {nettle_pse_tb.dut.u_bank3.wr_en, nettle_pse_tb.dut.u_bank2.wr_en,
                         nettle_pse_tb.dut.u_bank1.wr_en, nettle_pse_tb.dut.u_bank0.wr_en};
  assign bank_rd_addr = {nettle_pse_tb.dut.u_bank3.rd_addr, nettle_pse_tb.dut.u_bank2.rd_addr,
                         nettle_pse_tb.dut.u_bank1.rd_addr, nettle_pse_tb.dut.u_bank0.rd_addr};
  assign bank_wr_addr = {nettle_pse_tb.dut.u_bank3.wr_addr, nettle_pse_tb.dut.u_bank2.wr_addr,
                         nettle_pse_tb.dut.u_bank1.wr_addr, nettle_pse_tb.dut.u_bank0.wr_addr};
  assign bank_wr_data = {nettle_pse_tb.dut.u_bank3.wr_data, nettle_pse_tb.dut.u_bank2.wr_data,
                         nettle_pse_tb.dut.u_bank1.wr_data, nettle_pse_tb.dut.u_bank0.wr_data};

  always @(negedge nettle_pse_tb.clk) begin : banks
    if (!on)
      disable banks;

    case (bank_read)
      4'b0000: begin
        if (read_run != 0 && read_run != PASS)
          report("bank read ports", $sformatf("enabled for a run of %0d cycles, %0d expected", read_run, PASS));
        read_run = 0;
      end
      4'b1111: read_run++;
      4'b0011, 4'b0110, 4'b1100, 4'b1001: begin
        read_run++;
        counts.padding_cycles++;
      end
      default: report("bank read ports", $sformatf("banks %04b enabled together", bank_read));
    endcase
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank] !== 1'b1 && bank_rd_addr[bank] !== bank_rd_addr_last[bank])
        report($sformatf("u_bank%0d read port", bank), "address changed while disabled");
    end
    counts.bank_reads_0 += int'(bank_read[0] === 1'b1);
    counts.bank_reads_1 += int'(bank_read[1] === 1'b1);
    counts.bank_reads_2 += int'(bank_read[2] === 1'b1);
    counts.bank_reads_3 += int'(bank_read[3] === 1'b1);

    if (bank_write === 4'b1111) begin
      write_run++;
      counts.bank_writes++;
    end
    else if (bank_write === 4'b0000) begin
      if (write_run == PASS / 2)
        counts.code_loads++;
      else if (write_run != 0 && write_run != PASS)
        report("bank write ports", $sformatf("enabled for a run of %0d cycles", write_run));
      write_run = 0;
      if (bank_wr_addr !== bank_wr_addr_last || bank_wr_data !== bank_wr_data_last)
        report("bank write ports", "address or data changed while disabled");
    end
    else
      report("bank write ports", $sformatf("banks %04b enabled together", bank_write));

    bank_rd_addr_last = bank_rd_addr;
    bank_wr_addr_last = bank_wr_addr;
    bank_wr_data_last = bank_wr_data;
  end

  // ---------------------------------------------------------------------------
  // Spectrum, noncoherent and coherent memories
  // ---------------------------------------------------------------------------

  int          spectrum_run = 0;
  logic        spectrum_run_we = 1'b0;
  logic [8:0]  spectrum_run_addr = 9'h0;
  logic [8:0]  spectrum_addr_last;
  logic [63:0] spectrum_wdata_last;
  int          coherent_a_run = 0;
  int          coherent_b_run = 0;
  logic        coherent_b_we = 1'b0;
  logic [1:0][8:0]  coherent_b_addr_last;
  logic [1:0][31:0] coherent_b_wdata_last;

  function automatic void end_run(string port, ref int run);
    if (run != 0 && run != PASS)
      report(port, $sformatf("enabled for a run of %0d cycles, %0d expected", run, PASS));
    run = 0;
  endfunction

  always @(negedge nettle_pse_tb.clk) begin : memories
    logic spectrum_en;
    logic coherent_a;
    logic coherent_b;

    if (!on)
      disable memories;

    spectrum_en = nettle_pse_tb.dut.u_spec_ncoh.en;
    if (spectrum_en === 1'b1) begin
      if (spectrum_run > 0 && nettle_pse_tb.dut.u_spec_ncoh.we !== spectrum_run_we)
        report("u_spec_ncoh", "read and write in one run");
      spectrum_run++;
      spectrum_run_we = nettle_pse_tb.dut.u_spec_ncoh.we;
      spectrum_run_addr = nettle_pse_tb.dut.u_spec_ncoh.addr;
    end
    else begin
      if (spectrum_run == 1 && !spectrum_run_we && spectrum_run_addr[8])
        counts.scan_reads++;
      else if (spectrum_run == PASS && spectrum_run_we)
        counts.spectrum_writes += PASS;
      else if (spectrum_run == PASS)
        counts.spectrum_reads += PASS;
      else if (spectrum_run != 0)
        report("u_spec_ncoh", $sformatf("enabled for a run of %0d cycles", spectrum_run));
      spectrum_run = 0;
      if (nettle_pse_tb.dut.u_spec_ncoh.addr !== spectrum_addr_last
          || nettle_pse_tb.dut.u_spec_ncoh.wdata !== spectrum_wdata_last)
        report("u_spec_ncoh", "address or data changed while disabled");
    end
    spectrum_addr_last = nettle_pse_tb.dut.u_spec_ncoh.addr;
    spectrum_wdata_last = nettle_pse_tb.dut.u_spec_ncoh.wdata;

    // coherent memories move together
    coherent_a = nettle_pse_tb.dut.u_coh_lo.a_en;
    coherent_b = nettle_pse_tb.dut.u_coh_lo.b_en;
    if (nettle_pse_tb.dut.u_coh_hi.a_en !== coherent_a || nettle_pse_tb.dut.u_coh_hi.b_en !== coherent_b
        || nettle_pse_tb.dut.u_coh_hi.b_we !== nettle_pse_tb.dut.u_coh_lo.b_we)
      report("coherent memories", "enabled apart from each other");
    if (coherent_a === 1'b1) begin
      coherent_a_run++;
      counts.coherent_reads++;
    end
    else
      end_run("coherent port A", coherent_a_run);
    if (coherent_b === 1'b1) begin
      if (coherent_b_run > 0 && nettle_pse_tb.dut.u_coh_lo.b_we !== coherent_b_we)
        report("coherent port B", "read and write in one run");
      coherent_b_run++;
      coherent_b_we = nettle_pse_tb.dut.u_coh_lo.b_we;
      if (coherent_b_we)
        counts.coherent_writes++;
      else
        counts.partial_reads++;
    end
    else begin
      end_run("coherent port B", coherent_b_run);
      if ({nettle_pse_tb.dut.u_coh_hi.b_addr, nettle_pse_tb.dut.u_coh_lo.b_addr} !== coherent_b_addr_last
          || {nettle_pse_tb.dut.u_coh_hi.b_wdata, nettle_pse_tb.dut.u_coh_lo.b_wdata} !== coherent_b_wdata_last)
        report("coherent port B", "address or data changed while disabled");
    end
    coherent_b_addr_last = {nettle_pse_tb.dut.u_coh_hi.b_addr, nettle_pse_tb.dut.u_coh_lo.b_addr};
    coherent_b_wdata_last = {nettle_pse_tb.dut.u_coh_hi.b_wdata, nettle_pse_tb.dut.u_coh_lo.b_wdata};

    if (!active && (|bank_read || |bank_write || spectrum_en || coherent_a || coherent_b))
      report("memories", "a port enabled outside the work of a search");
    if ((nettle_pse_tb.dut.u_smp_buf.we === 1'b1 && nettle_pse_tb.dut.u_smp_buf.en !== 1'b1)
        || (nettle_pse_tb.dut.u_spec_ncoh.we === 1'b1 && spectrum_en !== 1'b1)
        || (nettle_pse_tb.dut.u_coh_lo.b_we === 1'b1 && coherent_b !== 1'b1))
      report("memories", "write enable without the chip enable");
  end

  // ---------------------------------------------------------------------------
  // Sample ring
  // ---------------------------------------------------------------------------

  // ring words expected from the beats taken
  int         ring_beats = 0;
  logic [8:0] ring_expected [$];
  bit         ring_read_last = 1'b0;

  always @(posedge nettle_pse_tb.clk) begin
    if (nettle_pse_tb.rst_n !== 1'b1) begin
      ring_beats = 0;
      ring_expected.delete();
    end
    else if (nettle_pse_tb.smp_tvalid === 1'b1 && nettle_pse_tb.edges_since_release >= 2) begin
      if (ring_beats % 8 == 7) begin
        ring_expected.push_back({2'((ring_beats / QUARTER) % 4), 1'b0, 6'((ring_beats % QUARTER) / 8)});
        ring_expected.push_back({2'((ring_beats / QUARTER) % 4), 1'b1, 6'((ring_beats % QUARTER) / 8)});
      end
      ring_beats++;
    end
  end

  // Group writes in order and only while a search is accepted, each in the
  // writer's turn, and reads never back to back.
  always @(negedge nettle_pse_tb.clk) begin : ring
    logic       accepted;
    logic       turn;
    logic       write;
    logic [8:0] expected;

    if (!on)
      disable ring;
    accepted = 4'(nettle_pse_tb.dut.u_seg_sched.state) != 4'd0;
    turn     = nettle_pse_tb.dut.u_smp_writer.write0 === 1'b1 || nettle_pse_tb.dut.u_smp_writer.write1 === 1'b1;
    write    = nettle_pse_tb.dut.u_smp_buf.en === 1'b1 && nettle_pse_tb.dut.u_smp_buf.we === 1'b1;
    if (turn) begin
      if (ring_expected.size() == 0)
        report("u_smp_buf", "a write turn with no group pending");
      else begin
        expected = ring_expected.pop_front();
        if (accepted && !write)
          report("u_smp_buf", $sformatf("word %03h not written while a search is accepted", expected));
        else if (!accepted && write)
          report("u_smp_buf", $sformatf("word %03h written while no search is accepted", expected));
        else if (write && nettle_pse_tb.dut.u_smp_buf.addr !== expected)
          report("u_smp_buf", $sformatf("write to %03h out of order", nettle_pse_tb.dut.u_smp_buf.addr));
        if (write)
          ring_writes++;
      end
    end
    else if (write)
      report("u_smp_buf", $sformatf("write to %03h outside the writer's turns", nettle_pse_tb.dut.u_smp_buf.addr));
    if (nettle_pse_tb.dut.u_smp_buf.en === 1'b1 && nettle_pse_tb.dut.u_smp_buf.we === 1'b0) begin
      if (ring_read_last)
        report("u_smp_buf", "reads in two cycles in a row");
      if (!active)
        report("u_smp_buf", "read outside the work of a search");
      counts.ring_reads++;
    end
    ring_read_last = nettle_pse_tb.dut.u_smp_buf.en === 1'b1 && nettle_pse_tb.dut.u_smp_buf.we === 1'b0;
    if (ring_expected.size() > 2)
      report("u_smp_buf", "a group of beats had no write turn");
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final begin
    if (searches == 0) begin
      errors++;
      $display("PORT FAIL no search was checked");
    end
    if (errors == 0)
      $display("PASS port_check %0d searches", searches);
    else
      $display("FAIL port_check %0d errors", errors);
  end

endmodule

bind nettle_pse_tb port_check u_port_check ();
