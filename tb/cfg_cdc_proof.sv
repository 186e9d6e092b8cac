// ===========================================================================
// cfg_cdc_proof.sv : formal harnesses of the start crossing
// ===========================================================================

// Latch model of the kit's clock gate, whose cell model the formal tools
// cannot read.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  always_latch begin
    if (!clk) begin
      enable = en | test_en;
    end
  end

  assign gclk = clk & enable;

endmodule

// ===========================================================================
// Tag register with and without its reset
// ===========================================================================

// The tag is read only by the report register of the sorter, so its reset
// value can be seen only if a report beat is loaded before the first capture
// after a reset. The three harnesses below follow that chain back, one unit
// each, with every input free after a power-up reset, clocks included. Each
// flag is cleared by the same compute reset.

// A report beat is loaded only after scan_done
module proof_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [6:0]  tag,
  input  logic        lag_valid,
  input  logic [8:0]  lag,
  input  logic [23:0] energy,
  input  logic        scan_done,
  input  logic        pk_tready
);

  (* gclk *) logic global_clock;
  logic powered = 1'b0;

  always_ff @(posedge global_clock) begin
    powered <= 1'b1;
  end

  always @(*) begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

  logic        pk_tvalid;
  logic        pk_tlast;
  logic [39:0] pk_tdata;
  logic        report_done;

  peak_sorter #(
    .PEAK_DEPTH (8)
  ) u_peak_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .tag         (tag),
    .lag_valid   (lag_valid),
    .lag         (lag),
    .energy      (energy),
    .scan_done   (scan_done),
    .pk_tvalid   (pk_tvalid),
    .pk_tlast    (pk_tlast),
    .pk_tdata    (pk_tdata),
    .pk_tready   (pk_tready),
    .report_done (report_done)
  );

  logic scanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned <= 1'b0;
    end else if (scan_done) begin
      scanned <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_peak_sorter.report_load) begin
      assert (scanned);
    end
  end

endmodule

// scan_done only after search_start
module proof_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic [2:0]  coh_len_m1,
  input  logic [3:0]  ncoh_len_m1,
  input  logic [7:0]  pilot,
  input  logic        quarter_done,
  input  logic [1:0]  quarter_slot,
  input  logic [7:0]  next_quarter,
  input  logic [1:0]  next_slot,
  input  logic [63:0] smp_rd_data,
  input  logic        code_ready,
  input  logic [1:0]  chip_i_neg,
  input  logic [1:0]  chip_q_neg,
  input  logic        fft_busy,
  input  logic        fft_reads_done,
  input  logic        fft_done,
  input  logic        spec_read,
  input  logic [7:0]  spec_read_index,
  input  logic        spec_write,
  input  logic [7:0]  spec_write_index,
  input  logic [63:0] spec_write_word,
  input  logic        ncoh_read,
  input  logic [7:0]  ncoh_read_index,
  input  logic        ncoh_write,
  input  logic [7:0]  ncoh_write_index,
  input  logic [63:0] ncoh_write_word,
  input  logic [63:0] mem_rdata,
  input  logic        report_done
);

  (* gclk *) logic global_clock;
  logic powered = 1'b0;

  always_ff @(posedge global_clock) begin
    powered <= 1'b1;
  end

  always @(*) begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

  logic             search_end;
  logic             search_ok;
  logic             overrun;
  logic [12:0]      perf_segment;
  logic [12:0]      perf_transform;
  logic             smp_rd_en;
  logic [8:0]       smp_rd_addr;
  logic             code_seed;
  logic [15:0]      code_target;
  logic             code_step;
  logic             load_valid;
  logic [7:0]       load_index;
  logic [3:0][31:0] load_points;
  logic             fft_start;
  logic [1:0]       fft_kind;
  logic             fft_abort;
  logic             antenna;
  logic             first_segment;
  logic             last_segment;
  logic             first_period;
  logic             negate;
  logic             mem_en;
  logic             mem_we;
  logic [8:0]       mem_addr;
  logic [63:0]      mem_wdata;
  logic [63:0]      capture_word;
  logic             lag_valid;
  logic [8:0]       lag;
  logic [23:0]      energy;
  logic             scan_done;

  seg_sched u_seg_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .search_start     (search_start),
    .coh_len_m1       (coh_len_m1),
    .ncoh_len_m1      (ncoh_len_m1),
    .pilot            (pilot),
    .search_end       (search_end),
    .search_ok        (search_ok),
    .overrun          (overrun),
    .perf_segment     (perf_segment),
    .perf_transform   (perf_transform),
    .quarter_done     (quarter_done),
    .quarter_slot     (quarter_slot),
    .next_quarter     (next_quarter),
    .next_slot        (next_slot),
    .smp_rd_en        (smp_rd_en),
    .smp_rd_addr      (smp_rd_addr),
    .smp_rd_data      (smp_rd_data),
    .code_seed        (code_seed),
    .code_target      (code_target),
    .code_ready       (code_ready),
    .code_step        (code_step),
    .chip_i_neg       (chip_i_neg),
    .chip_q_neg       (chip_q_neg),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_points      (load_points),
    .fft_start        (fft_start),
    .fft_kind         (fft_kind),
    .fft_abort        (fft_abort),
    .fft_busy         (fft_busy),
    .fft_reads_done   (fft_reads_done),
    .fft_done         (fft_done),
    .antenna          (antenna),
    .first_segment    (first_segment),
    .last_segment     (last_segment),
    .first_period     (first_period),
    .negate           (negate),
    .spec_read        (spec_read),
    .spec_read_index  (spec_read_index),
    .spec_write       (spec_write),
    .spec_write_index (spec_write_index),
    .spec_write_word  (spec_write_word),
    .ncoh_read        (ncoh_read),
    .ncoh_read_index  (ncoh_read_index),
    .ncoh_write       (ncoh_write),
    .ncoh_write_index (ncoh_write_index),
    .ncoh_write_word  (ncoh_write_word),
    .mem_en           (mem_en),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .capture_word     (capture_word),
    .lag_valid        (lag_valid),
    .lag              (lag),
    .energy           (energy),
    .scan_done        (scan_done),
    .report_done      (report_done)
  );

  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (search_start) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && scan_done) begin
      assert (started);
    end
  end

  // Lemmas for induction
  // The clock can stop for any number of steps, so the check above is not
  // inductive at any depth and pdr did not end on it alone. Every state but
  // IDLE and every stage of the scan pipeline follow search_start, and a
  // closed gate only holds its registers, so the lemmas hold whatever the
  // enables of the sequencer's gates are.
  localparam logic [3:0] IDLE = 4'd0;

  always @(*) begin
    if (4'(u_seg_sched.state) != IDLE) begin
      assert (started);
    end
    if (|{u_seg_sched.scan_delay, u_seg_sched.scan_finish, scan_done}) begin
      assert (started);
    end
  end

endmodule

// After search_start the tag equals the mutant's until the next reset
module proof_tag (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hrst_n,
  input  logic        start,
  input  logic [23:0] cfg_code,
  input  logic [2:0]  cfg_coh_len_m1,
  input  logic [3:0]  cfg_ncoh_len_m1,
  input  logic [7:0]  cfg_pilot,
  input  logic [6:0]  cfg_tag,
  input  logic        search_end,
  input  logic        search_ok,
  input  logic        overrun,
  input  logic [12:0] perf_segment,
  input  logic [12:0] perf_transform
);

  (* gclk *) logic global_clock;
  logic powered = 1'b0;

  always_ff @(posedge global_clock) begin
    powered <= 1'b1;
  end

  always @(*) begin
    if (!powered) begin
      assume (!rst_n && !hrst_n);
    end
  end

  logic        busy;
  logic        creset;
  logic        overrun_seen;
  logic        done_set;
  logic        done_ok;
  logic [12:0] held_segment;
  logic [12:0] held_transform;
  logic        search_start;
  logic [23:0] code_number;
  logic [2:0]  coh_len_m1;
  logic [3:0]  ncoh_len_m1;
  logic [7:0]  pilot;
  logic [6:0]  tag;

  cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (1'b0),
    .start           (start),
    .cfg_code        (cfg_code),
    .cfg_coh_len_m1  (cfg_coh_len_m1),
    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
    .cfg_pilot       (cfg_pilot),
    .cfg_tag         (cfg_tag),
    .busy            (busy),
    .creset          (creset),
    .overrun_seen    (overrun_seen),
    .done_set        (done_set),
    .done_ok         (done_ok),
    .held_segment    (held_segment),
    .held_transform  (held_transform),
    .search_start    (search_start),
    .code_number     (code_number),
    .coh_len_m1      (coh_len_m1),
    .ncoh_len_m1     (ncoh_len_m1),
    .pilot           (pilot),
    .tag             (tag),
    .search_end      (search_end),
    .search_ok       (search_ok),
    .overrun         (overrun),
    .perf_segment    (perf_segment),
    .perf_transform  (perf_transform)
  );

  // the tag register of the mutant, loaded on the same gated clock
  logic [6:0] unreset_tag;

  always_ff @(posedge u_cfg_cdc.config_clk) begin
    unreset_tag <= cfg_tag;
  end

  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (search_start) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && started) begin
      assert (unreset_tag == tag);
    end
  end

endmodule

// ===========================================================================
// Transform kind with and without its reset
// ===========================================================================

// The engine takes fft_kind only with fft_start. The scheduler with every
// input free must present the kind of the state that it has just entered at
// each start. The script of the task kind_unreset removes the reset of
// fft_kind, whose start value is then free. With EARLY set, the kind must
// also keep its reset value up to the first start, which the register
// without its reset does not.
module proof_kind #(
  parameter bit EARLY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic [2:0]  coh_len_m1,
  input  logic [3:0]  ncoh_len_m1,
  input  logic [7:0]  pilot,
  input  logic        quarter_done,
  input  logic [1:0]  quarter_slot,
  input  logic [7:0]  next_quarter,
  input  logic [1:0]  next_slot,
  input  logic [63:0] smp_rd_data,
  input  logic        code_ready,
  input  logic [1:0]  chip_i_neg,
  input  logic [1:0]  chip_q_neg,
  input  logic        fft_busy,
  input  logic        fft_reads_done,
  input  logic        fft_done,
  input  logic        spec_read,
  input  logic [7:0]  spec_read_index,
  input  logic        spec_write,
  input  logic [7:0]  spec_write_index,
  input  logic [63:0] spec_write_word,
  input  logic        ncoh_read,
  input  logic [7:0]  ncoh_read_index,
  input  logic        ncoh_write,
  input  logic [7:0]  ncoh_write_index,
  input  logic [63:0] ncoh_write_word,
  input  logic [63:0] mem_rdata,
  input  logic        report_done
);

  (* gclk *) logic global_clock;
  logic powered = 1'b0;

  always_ff @(posedge global_clock) begin
    powered <= 1'b1;
  end

  always @(*) begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

  logic             search_end;
  logic             search_ok;
  logic             overrun;
  logic [12:0]      perf_segment;
  logic [12:0]      perf_transform;
  logic             smp_rd_en;
  logic [8:0]       smp_rd_addr;
  logic             code_seed;
  logic [15:0]      code_target;
  logic             code_step;
  logic             load_valid;
  logic [7:0]       load_index;
  logic [3:0][31:0] load_points;
  logic             fft_start;
  logic [1:0]       fft_kind;
  logic             fft_abort;
  logic             antenna;
  logic             first_segment;
  logic             last_segment;
  logic             first_period;
  logic             negate;
  logic             mem_en;
  logic             mem_we;
  logic [8:0]       mem_addr;
  logic [63:0]      mem_wdata;
  logic [63:0]      capture_word;
  logic             lag_valid;
  logic [8:0]       lag;
  logic [23:0]      energy;
  logic             scan_done;

  seg_sched u_seg_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .search_start     (search_start),
    .coh_len_m1       (coh_len_m1),
    .ncoh_len_m1      (ncoh_len_m1),
    .pilot            (pilot),
    .search_end       (search_end),
    .search_ok        (search_ok),
    .overrun          (overrun),
    .perf_segment     (perf_segment),
    .perf_transform   (perf_transform),
    .quarter_done     (quarter_done),
    .quarter_slot     (quarter_slot),
    .next_quarter     (next_quarter),
    .next_slot        (next_slot),
    .smp_rd_en        (smp_rd_en),
    .smp_rd_addr      (smp_rd_addr),
    .smp_rd_data      (smp_rd_data),
    .code_seed        (code_seed),
    .code_target      (code_target),
    .code_ready       (code_ready),
    .code_step        (code_step),
    .chip_i_neg       (chip_i_neg),
    .chip_q_neg       (chip_q_neg),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_points      (load_points),
    .fft_start        (fft_start),
    .fft_kind         (fft_kind),
    .fft_abort        (fft_abort),
    .fft_busy         (fft_busy),
    .fft_reads_done   (fft_reads_done),
    .fft_done         (fft_done),
    .antenna          (antenna),
    .first_segment    (first_segment),
    .last_segment     (last_segment),
    .first_period     (first_period),
    .negate           (negate),
    .spec_read        (spec_read),
    .spec_read_index  (spec_read_index),
    .spec_write       (spec_write),
    .spec_write_index (spec_write_index),
    .spec_write_word  (spec_write_word),
    .ncoh_read        (ncoh_read),
    .ncoh_read_index  (ncoh_read_index),
    .ncoh_write       (ncoh_write),
    .ncoh_write_index (ncoh_write_index),
    .ncoh_write_word  (ncoh_write_word),
    .mem_en           (mem_en),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .capture_word     (capture_word),
    .lag_valid        (lag_valid),
    .lag              (lag),
    .energy           (energy),
    .scan_done        (scan_done),
    .report_done      (report_done)
  );

  // states that follow a start, and their kinds
  localparam logic [3:0] CODE_FFT = 4'd3;
  localparam logic [3:0] FWD0     = 4'd5;
  localparam logic [3:0] INV0     = 4'd6;
  localparam logic [3:0] FWD1     = 4'd8;
  localparam logic [3:0] INV1     = 4'd9;

  logic       expected_valid;
  logic [1:0] expected_kind;

  always_comb begin
    expected_valid = 1'b1;
    expected_kind  = 2'd0;
    case (4'(u_seg_sched.state))
      CODE_FFT:   expected_kind = 2'd0;
      FWD0, FWD1: expected_kind = 2'd1;
      INV0, INV1: expected_kind = 2'd2;
      default:    expected_valid = 1'b0;
    endcase
  end

  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (fft_start) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && fft_start) begin
      assert (expected_valid && fft_kind == expected_kind);
    end
    if (EARLY && rst_n && !started && !fft_start) begin
      assert (fft_kind == 2'd0);
    end
  end

endmodule

// ===========================================================================
// Start handshake under the specified clocks and reset lengths
// ===========================================================================

// A step of the global clock is a quarter of a clk period at most. clk has
// half periods of 2 or 3 steps and hclk of 4 to 6 steps, so that the hclk
// period lies between 1.3 and 3 clk periods (2.35 in the specification)
// at every phase and with jitter. Each reset stays low for RESET_EDGES
// rising edges of its clock or more. The bus and the compute side of the
// crossing are free.
module proof_start #(
  parameter int RESET_EDGES = 4
) (
  input  logic        clk_stretch,
  input  logic [1:0]  hclk_stretch,
  input  logic        rst_assert,
  input  logic        rst_release,
  input  logic        hrst_assert,
  input  logic        hrst_release,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        search_end,
  input  logic        search_ok,
  input  logic        overrun,
  input  logic [12:0] perf_segment,
  input  logic [12:0] perf_transform
);

  (* gclk *) logic global_clock;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [1:0] clk_steps = 2'd0;
  logic [2:0] hclk_steps = 3'd0;
  logic       clk_toggle;
  logic       hclk_toggle;

  assign clk_toggle  = (clk_steps == 2'd2) || (clk_steps == 2'd1 && !clk_stretch);
  assign hclk_toggle = (hclk_steps == 3'd5) || (hclk_steps == 3'd3 && hclk_stretch == 2'd0)
                       || (hclk_steps == 3'd4 && hclk_stretch != 2'd2);

  always_ff @(posedge global_clock) begin
    clk_steps  <= clk_toggle ? 2'd0 : clk_steps + 2'd1;
    hclk_steps <= hclk_toggle ? 3'd0 : hclk_steps + 3'd1;
    if (clk_toggle) begin
      clk <= !clk;
    end
    if (hclk_toggle) begin
      hclk <= !hclk;
    end
  end

  logic       rst_n = 1'b0;
  logic       hresetn = 1'b0;
  logic [2:0] rst_edges = 3'd0;
  logic [2:0] hrst_edges = 3'd0;

  always_ff @(posedge global_clock) begin
    if (rst_n) begin
      if (rst_assert) begin
        rst_n     <= 1'b0;
        rst_edges <= 3'd0;
      end
    end else begin
      if (clk_toggle && !clk && rst_edges != 3'(RESET_EDGES)) begin
        rst_edges <= rst_edges + 3'd1;
      end
      if (rst_release && rst_edges == 3'(RESET_EDGES)) begin
        rst_n <= 1'b1;
      end
    end
    if (hresetn) begin
      if (hrst_assert) begin
        hresetn    <= 1'b0;
        hrst_edges <= 3'd0;
      end
    end else begin
      if (hclk_toggle && !hclk && hrst_edges != 3'd4) begin
        hrst_edges <= hrst_edges + 3'd1;
      end
      if (hrst_release && hrst_edges == 3'd4) begin
        hresetn <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic crst_n;
  logic hrst_n;

  reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (crst_n)
  );

  reset_sync u_rst_sync_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (hrst_n)
  );

  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq_done;
  logic        cfg_start;
  logic [23:0] cfg_code;
  logic [2:0]  cfg_coh_len_m1;
  logic [3:0]  cfg_ncoh_len_m1;
  logic [7:0]  cfg_pilot;
  logic [6:0]  cfg_tag;
  logic        status_busy;
  logic        status_creset;
  logic        status_overrun;
  logic        status_done_set;
  logic        status_done_ok;
  logic [12:0] held_segment;
  logic [12:0] held_transform;

  ahb_regs #(
    .PEAK_DEPTH (8)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hwrite          (hwrite),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq_done        (irq_done),
    .start           (cfg_start),
    .cfg_code        (cfg_code),
    .cfg_coh_len_m1  (cfg_coh_len_m1),
    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
    .cfg_pilot       (cfg_pilot),
    .cfg_tag         (cfg_tag),
    .busy            (status_busy),
    .creset          (status_creset),
    .overrun_seen    (status_overrun),
    .done_set        (status_done_set),
    .done_ok         (status_done_ok),
    .held_segment    (held_segment),
    .held_transform  (held_transform)
  );

  logic        search_start;
  logic [23:0] code_number;
  logic [2:0]  coh_len_m1;
  logic [3:0]  ncoh_len_m1;
  logic [7:0]  pilot;
  logic [6:0]  tag;

  cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (crst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (1'b0),
    .start           (cfg_start),
    .cfg_code        (cfg_code),
    .cfg_coh_len_m1  (cfg_coh_len_m1),
    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
    .cfg_pilot       (cfg_pilot),
    .cfg_tag         (cfg_tag),
    .busy            (status_busy),
    .creset          (status_creset),
    .overrun_seen    (status_overrun),
    .done_set        (status_done_set),
    .done_ok         (status_done_ok),
    .held_segment    (held_segment),
    .held_transform  (held_transform),
    .search_start    (search_start),
    .code_number     (code_number),
    .coh_len_m1      (coh_len_m1),
    .ncoh_len_m1     (ncoh_len_m1),
    .pilot           (pilot),
    .tag             (tag),
    .search_end      (search_end),
    .search_ok       (search_ok),
    .overrun         (overrun),
    .perf_segment    (perf_segment),
    .perf_transform  (perf_transform)
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The fabric has seen the request running once it lowers start_req for
  // it, and only a new START makes a request again.
  logic taken = 1'b0;

  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      if (cfg_start) begin
        taken <= 1'b0;
      end else if (u_cfg_cdc.start_req && u_cfg_cdc.run_fabric) begin
        taken <= 1'b1;
      end
    end
  end

  // Since release 1.2 a request that the fabric has seen running is not
  // even captured again, because a compute reset leaves it unarmed.
  always @(posedge clk) begin
    if (crst_n && u_cfg_cdc.accept) begin
      assert (!taken);
    end
    if (crst_n && u_cfg_cdc.capture) begin
      assert (!taken);
    end
  end

  // the case that the proof must reach
  always @(posedge clk) begin
    cover (crst_n && u_cfg_cdc.accept);
  end

endmodule

// ===========================================================================
// Start handshake at a free clock ratio
// ===========================================================================

// A step of the global clock is the time unit. Each clock keeps a half
// period chosen in the first step from its range, and hclk starts at a free
// level and point of its half period. Each reset is asserted at any step and
// released at any step after its minimum: rst_n after 4 rising clk edges,
// hresetn after 4 rising hclk edges, with no clk edge at all. The bus and the
// compute side are free. These tasks read sync_2ff_formal.sv, whose first
// stage may resolve one edge late.
module proof_ratio #(
  parameter int CLK_HALF_MIN  = 1,
  parameter int CLK_HALF_MAX  = 3,
  parameter int HCLK_HALF_MIN = 1,
  parameter int HCLK_HALF_MAX = 30,
  parameter int WAIT_ROUNDS   = 16,
  parameter bit FREE_CLOCKS   = 1'b0
) (
  input  logic [$clog2(CLK_HALF_MAX+1)-1:0]  clk_half_pick,
  input  logic [$clog2(HCLK_HALF_MAX+1)-1:0] hclk_half_pick,
  input  logic [$clog2(HCLK_HALF_MAX+1)-1:0] hclk_phase,
  input  logic                               hclk_level,
  input  logic                               clk_step,
  input  logic                               hclk_step,
  input  logic                               rst_assert,
  input  logic                               rst_release,
  input  logic                               hrst_assert,
  input  logic                               hrst_release,
  input  logic                               hsel,
  input  logic [7:0]                         haddr,
  input  logic [1:0]                         htrans,
  input  logic [2:0]                         hsize,
  input  logic [31:0]                        hwdata,
  input  logic                               hwrite,
  input  logic                               hready,
  input  logic                               search_end,
  input  logic                               search_ok,
  input  logic                               overrun,
  input  logic [12:0]                        perf_segment,
  input  logic [12:0]                        perf_transform
);

  localparam int CLK_BITS  = $clog2(CLK_HALF_MAX + 1);
  localparam int HCLK_BITS = $clog2(HCLK_HALF_MAX + 1);

  (* gclk *) logic global_clock;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic                 powered = 1'b0;
  logic [CLK_BITS-1:0]  clk_half;
  logic [HCLK_BITS-1:0] hclk_half;
  logic                 clk = 1'b0;
  logic                 hclk = 1'b0;
  logic [CLK_BITS-1:0]  clk_steps = '0;
  logic [HCLK_BITS-1:0] hclk_steps = '0;
  logic                 clk_toggle;
  logic                 hclk_toggle;
  logic                 clk_rise;
  logic                 hclk_rise;

  // The first step sets the level and phase of hclk. With FREE_CLOCKS each
  // clock may toggle in any step instead, which holds every ratio, phase and
  // jitter at once.
  assign clk_toggle  = FREE_CLOCKS ? clk_step
                                   : powered && clk_steps == clk_half - 1'b1;
  assign hclk_toggle = FREE_CLOCKS ? hclk_step
                                   : powered ? hclk_steps == hclk_half - 1'b1 : hclk_level;
  assign clk_rise    = clk_toggle && !clk;
  assign hclk_rise   = hclk_toggle && !hclk;

  // The second group restates what the first step sets, which keeps
  // unreachable counter values out of an unbounded proof.
  always @(*) begin
    if (!powered) begin
      assume (clk_half_pick >= CLK_HALF_MIN && clk_half_pick <= CLK_HALF_MAX);
      assume (hclk_half_pick >= HCLK_HALF_MIN && hclk_half_pick <= HCLK_HALF_MAX);
      assume (hclk_phase < hclk_half_pick);
    end else if (!FREE_CLOCKS) begin
      assume (clk_half >= CLK_HALF_MIN && clk_half <= CLK_HALF_MAX);
      assume (hclk_half >= HCLK_HALF_MIN && hclk_half <= HCLK_HALF_MAX);
      assume (clk_steps < clk_half);
      assume (hclk_steps < hclk_half);
    end
  end

  always_ff @(posedge global_clock) begin
    if (!powered) begin
      clk_half  <= clk_half_pick;
      hclk_half <= hclk_half_pick;
    end
  end

  always_ff @(posedge global_clock) begin
    powered    <= 1'b1;
    clk_steps  <= !powered || clk_toggle ? '0 : clk_steps + 1'b1;
    hclk_steps <= !powered ? HCLK_BITS'(hclk_phase) : hclk_toggle ? '0 : hclk_steps + 1'b1;
    if (clk_toggle) begin
      clk <= !clk;
    end
    if (hclk_toggle) begin
      hclk <= !hclk;
    end
  end

  logic       rst_n = 1'b0;
  logic       hresetn = 1'b0;
  logic [2:0] rst_edges = 3'd0;
  logic [2:0] hrst_edges = 3'd0;

  always_ff @(posedge global_clock) begin
    if (rst_n) begin
      if (rst_assert) begin
        rst_n     <= 1'b0;
        rst_edges <= 3'd0;
      end
    end else begin
      if (clk_rise && rst_edges != 3'd4) begin
        rst_edges <= rst_edges + 3'd1;
      end
      if (rst_release && rst_edges == 3'd4) begin
        rst_n <= 1'b1;
      end
    end
    if (hresetn) begin
      if (hrst_assert) begin
        hresetn    <= 1'b0;
        hrst_edges <= 3'd0;
      end
    end else begin
      if (hclk_rise && hrst_edges != 3'd4) begin
        hrst_edges <= hrst_edges + 3'd1;
      end
      if (hrst_release && hrst_edges == 3'd4) begin
        hresetn <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic crst_n;
  logic hrst_n;

  reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (crst_n)
  );

  reset_sync u_rst_sync_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (hrst_n)
  );

  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq_done;
  logic        cfg_start;
  logic [23:0] cfg_code;
  logic [2:0]  cfg_coh_len_m1;
  logic [3:0]  cfg_ncoh_len_m1;
  logic [7:0]  cfg_pilot;
  logic [6:0]  cfg_tag;
  logic        status_busy;
  logic        status_creset;
  logic        status_overrun;
  logic        status_done_set;
  logic        status_done_ok;
  logic [12:0] held_segment;
  logic [12:0] held_transform;

  ahb_regs #(
    .PEAK_DEPTH (8)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hwrite          (hwrite),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq_done        (irq_done),
    .start           (cfg_start),
    .cfg_code        (cfg_code),
    .cfg_coh_len_m1  (cfg_coh_len_m1),
    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
    .cfg_pilot       (cfg_pilot),
    .cfg_tag         (cfg_tag),
    .busy            (status_busy),
    .creset          (status_creset),
    .overrun_seen    (status_overrun),
    .done_set        (status_done_set),
    .done_ok         (status_done_ok),
    .held_segment    (held_segment),
    .held_transform  (held_transform)
  );

  logic        search_start;
  logic [23:0] code_number;
  logic [2:0]  coh_len_m1;
  logic [3:0]  ncoh_len_m1;
  logic [7:0]  pilot;
  logic [6:0]  tag;

  cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (crst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (1'b0),
    .start           (cfg_start),
    .cfg_code        (cfg_code),
    .cfg_coh_len_m1  (cfg_coh_len_m1),
    .cfg_ncoh_len_m1 (cfg_ncoh_len_m1),
    .cfg_pilot       (cfg_pilot),
    .cfg_tag         (cfg_tag),
    .busy            (status_busy),
    .creset          (status_creset),
    .overrun_seen    (status_overrun),
    .done_set        (status_done_set),
    .done_ok         (status_done_ok),
    .held_segment    (held_segment),
    .held_transform  (held_transform),
    .search_start    (search_start),
    .code_number     (code_number),
    .coh_len_m1      (coh_len_m1),
    .ncoh_len_m1     (ncoh_len_m1),
    .pilot           (pilot),
    .tag             (tag),
    .search_end      (search_end),
    .search_ok       (search_ok),
    .overrun         (overrun),
    .perf_segment    (perf_segment),
    .perf_transform  (perf_transform)
  );

  // ---------------------------------------------------------------------------
  // Handshake events
  // ---------------------------------------------------------------------------

  // Each event is seen in the step in which its register has changed.
  logic request_last = 1'b0;
  logic search_last = 1'b0;
  logic state_last = 1'b0;
  logic fabric_run_last = 1'b0;
  logic request_new;
  logic answered;
  logic refusal;
  logic search_new;
  logic done_new;

  always_ff @(posedge global_clock) begin
    request_last    <= u_cfg_cdc.start_req;
    search_last     <= search_start;
    state_last      <= u_cfg_cdc.run_state;
    fabric_run_last <= u_cfg_cdc.run_fabric;
  end

  assign request_new = u_cfg_cdc.start_req && !request_last;
  assign answered    = !u_cfg_cdc.start_req && request_last && hrst_n;
  assign refusal     = answered && !fabric_run_last;
  assign search_new  = search_start && !search_last;
  assign done_new    = !u_cfg_cdc.run_state && state_last && hrst_n;

  // request state as the fabric sees it
  logic       unanswered = 1'b0;
  logic       unaccepted = 1'b0;
  logic       asked = 1'b0;
  logic       searched = 1'b0;
  logic       reset_seen = 1'b0;
  logic [2:0] low_edges = 3'd0;

  always_ff @(posedge global_clock) begin
    if (request_new) begin
      unanswered <= 1'b1;
    end else if (answered) begin
      unanswered <= 1'b0;
    end

    if (request_new) begin
      unaccepted <= 1'b1;
    end else if (search_new) begin
      unaccepted <= 1'b0;
    end

    if (!hrst_n || done_new) begin
      asked <= 1'b0;
    end else if (request_new) begin
      asked <= 1'b1;
    end

    if (request_new) begin
      searched <= 1'b0;
    end else if (search_new) begin
      searched <= 1'b1;
    end

    if (request_new) begin
      reset_seen <= !crst_n;
    end else if (!crst_n) begin
      reset_seen <= 1'b1;
    end

    if (u_cfg_cdc.start_req) begin
      low_edges <= 3'd0;
    end else if (clk_rise && low_edges != 3'd4) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // clk edges since a request rose, for the deadlock check
  logic [1:0] high_edges = 2'd0;

  always_ff @(posedge global_clock) begin
    if (!u_cfg_cdc.start_req || !crst_n) begin
      high_edges <= 2'd0;
    end else if (clk_rise && high_edges != 2'd3) begin
      high_edges <= high_edges + 2'd1;
    end
  end

  // BUSY with no search running, outside the resets, counted in rounds. A
  // round ends once both clocks have risen, so it is at most one period of
  // the slower clock at a fixed ratio, and a bound on rounds holds at every
  // ratio. BUSY now waits for the request level to fall in clk and cross
  // back, so a request refused after a compute reset takes up to 15 rounds.
  logic                            waiting;
  logic                            clk_risen = 1'b0;
  logic                            hclk_risen = 1'b0;
  logic                            round_end;
  logic [$clog2(WAIT_ROUNDS+1)-1:0] rounds = '0;

  assign waiting   = status_busy && !u_cfg_cdc.run && rst_n && hresetn;
  assign round_end = (clk_risen || clk_rise) && (hclk_risen || hclk_rise);

  always_ff @(posedge global_clock) begin
    if (!waiting || round_end) begin
      clk_risen  <= 1'b0;
      hclk_risen <= 1'b0;
    end else begin
      clk_risen  <= clk_risen || clk_rise;
      hclk_risen <= hclk_risen || hclk_rise;
    end
    if (!waiting) begin
      rounds <= '0;
    end else if (round_end && rounds != WAIT_ROUNDS) begin
      rounds <= rounds + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // A withdrawn request can still be accepted at the first three clk edges
  // after its fall, while the synchronizer with a late first stage shows it.
  // A request that the clk domain sees is answered by a capture, a refusal
  // or a run that the fabric has sampled. A run that answers a request, and
  // DONE, follow a search accepted after the request or a compute reset, so
  // that a search accepted from a request withdrawn by a fabric reset never
  // answers a later START.
  always @(*) begin
    if (search_new) begin
      accept_withdrawn: assert (low_edges != 3'd4);
    end
    if (answered && fabric_run_last) begin
      answer_searched: assert (searched);
    end
    if (done_new) begin
      done_asked: assert (asked);
      done_answered: assert (!unanswered);
      done_searched: assert (searched || reset_seen);
    end
    done_idle: assert (!(u_ahb_regs.done && status_busy));
    if (crst_n && high_edges == 2'd3 && u_cfg_cdc.start_seen) begin
      no_deadlock: assert (u_cfg_cdc.armed || u_cfg_cdc.watching || u_cfg_cdc.run
                           || u_cfg_cdc.in_reset || u_cfg_cdc.u_sync_run.stage1
                           || u_cfg_cdc.run_fabric);
    end
    busy_bounded: assert (rounds != WAIT_ROUNDS);
  end

  // These two hold at a fixed ratio only. With free edges a search accepted
  // just after a fabric reset shows run to the fabric after the first START
  // that follows a reset of minimum length, and a long hclk gap lets a stale
  // run or refusal answer a new request.
  if (!FREE_CLOCKS) begin : g_fixed_ratio
    always @(*) begin
      if (search_new) begin
        accept_unanswered: assert (unanswered);
      end
      if (refusal) begin
        refusal_after_reset: assert (reset_seen);
      end
    end
  end

  always @(*) begin
    if (search_new) begin
      accept_once: assert (unaccepted);
    end
    if (u_cfg_cdc.refused) begin
      refused_in_reset: assert (u_cfg_cdc.in_reset);
    end
  end

  // ---------------------------------------------------------------------------
  // Cases to reach
  // ---------------------------------------------------------------------------

  logic slow;
  logic fast;
  logic accepted = 1'b0;

  // hclk period beyond 4 clk periods, or shorter than one
  assign slow = hclk_half > 4 * clk_half;
  assign fast = hclk_half < clk_half;

  always_ff @(posedge global_clock) begin
    if (search_new) begin
      accepted <= 1'b1;
    end else if (!u_cfg_cdc.start_req) begin
      accepted <= 1'b0;
    end
  end

  always @(*) begin
    reach_accept: cover (search_new);
    reach_fast_accept: cover (fast && search_new);
    reach_refusal: cover (refusal);
    reach_done_ok: cover (done_new && u_ahb_regs.ok);
    reach_slow_reset_after_accept: cover (slow && accepted && u_cfg_cdc.start_req && !rst_n);
    reach_slow_refusal: cover (slow && refusal);
    reach_slow_done_after_reset: cover (slow && done_new && reset_seen);
    reach_late_request: cover (u_cfg_cdc.start_req && u_cfg_cdc.u_sync_start.held);
    reach_fast_busy_after_reset: cover (fast && hrst_n && status_busy && !u_cfg_cdc.start_req
                                        && !u_cfg_cdc.run_state && !u_cfg_cdc.run_fabric);
    reach_fast_search_after_reset: cover (fast && search_new && hrst_n && !asked);
  end

endmodule
