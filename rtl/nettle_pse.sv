// ===========================================================================
// nettle_pse.sv : path searcher macro top level
// ===========================================================================

module nettle_pse #(
  parameter int PEAK_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_tvalid,
  input  logic [15:0] smp_tdata,

  output logic        pk_tvalid,
  input  logic        pk_tready,
  output logic        pk_tlast,
  output logic [39:0] pk_tdata,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq_done,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic crst_n;
  logic hrst_n;

  reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (crst_n)
  );

  reset_sync u_rst_sync_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  // ---------------------------------------------------------------------------
  // Register file and crossings
  // ---------------------------------------------------------------------------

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
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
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
  logic        search_end;
  logic        search_ok;
  logic        overrun;
  logic [12:0] perf_segment;
  logic [12:0] perf_transform;

  cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (crst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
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
  // Sample ring
  // ---------------------------------------------------------------------------

  logic        quarter_done;
  logic [1:0]  quarter_slot;
  logic [7:0]  next_quarter;
  logic [1:0]  next_slot;
  logic        smp_rd_en;
  logic [8:0]  smp_rd_addr;
  logic [63:0] smp_rd_data;
  logic        smp_mem_en;
  logic        smp_mem_we;
  logic [8:0]  smp_mem_addr;
  logic [63:0] smp_mem_wdata;
  logic [63:0] smp_mem_rdata;
  logic        search_accepted;

  smp_writer u_smp_writer (
    .clk          (clk),
    .rst_n        (crst_n),
    .scan_en      (scan_en),
    .smp_tvalid   (smp_tvalid),
    .smp_tdata    (smp_tdata),
    .accepted     (search_accepted),
    .rd_en        (smp_rd_en),
    .rd_addr      (smp_rd_addr),
    .rd_data      (smp_rd_data),
    .mem_en       (smp_mem_en),
    .mem_we       (smp_mem_we),
    .mem_addr     (smp_mem_addr),
    .mem_wdata    (smp_mem_wdata),
    .mem_rdata    (smp_mem_rdata),
    .quarter_done (quarter_done),
    .quarter_slot (quarter_slot),
    .next_quarter (next_quarter),
    .next_slot    (next_slot)
  );

  sram_sp_512x64 u_smp_buf (
    .clk   (clk),
    .en    (smp_mem_en),
    .we    (smp_mem_we),
    .addr  (smp_mem_addr),
    .wdata (smp_mem_wdata),
    .rdata (smp_mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Code generator
  // ---------------------------------------------------------------------------

  logic        code_seed;
  logic [15:0] code_target;
  logic        code_ready;
  logic        code_step;
  logic [1:0]  chip_i_neg;
  logic [1:0]  chip_q_neg;

  code_gen u_code_gen (
    .clk         (clk),
    .rst_n       (crst_n),
    .scan_en     (scan_en),
    .seed_load   (code_seed),
    .code_number (code_number),
    .target_chip (code_target),
    .ready       (code_ready),
    .step        (code_step),
    .chip_i_neg  (chip_i_neg),
    .chip_q_neg  (chip_q_neg)
  );

  // ---------------------------------------------------------------------------
  // Segment schedule
  // ---------------------------------------------------------------------------

  logic             load_valid;
  logic             load_padding;
  logic [7:0]       load_index;
  logic [3:0][31:0] load_points;
  logic             fft_start;
  logic [1:0]       fft_kind;
  logic             fft_abort;
  logic             fft_busy;
  logic             fft_reads_done;
  logic             fft_done;
  logic             antenna;
  logic             first_segment;
  logic             last_segment;
  logic             first_period;
  logic             negate;
  logic             spec_read;
  logic [7:0]       spec_read_index;
  logic             spec_write;
  logic [7:0]       spec_write_index;
  logic [63:0]      spec_write_word;
  logic             ncoh_read;
  logic [7:0]       ncoh_read_index;
  logic             ncoh_write;
  logic [7:0]       ncoh_write_index;
  logic [63:0]      ncoh_write_word;
  logic             spec_mem_en;
  logic             spec_mem_we;
  logic [8:0]       spec_mem_addr;
  logic [63:0]      spec_mem_wdata;
  logic [63:0]      spec_mem_rdata;
  logic [63:0]      capture_word;
  logic             lag_valid;
  logic [8:0]       lag;
  logic [23:0]      lag_energy;
  logic             scan_done;
  logic             report_done;

  seg_sched u_seg_sched (
    .clk              (clk),
    .rst_n            (crst_n),
    .scan_en          (scan_en),
    .search_start     (search_start),
    .coh_len_m1       (coh_len_m1),
    .ncoh_len_m1      (ncoh_len_m1),
    .pilot            (pilot),
    .accepted         (search_accepted),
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
    .load_padding     (load_padding),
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
    .mem_en           (spec_mem_en),
    .mem_we           (spec_mem_we),
    .mem_addr         (spec_mem_addr),
    .mem_wdata        (spec_mem_wdata),
    .mem_rdata        (spec_mem_rdata),
    .capture_word     (capture_word),
    .lag_valid        (lag_valid),
    .lag              (lag),
    .energy           (lag_energy),
    .scan_done        (scan_done),
    .report_done      (report_done)
  );

  sram_sp_512x64 u_spec_ncoh (
    .clk   (clk),
    .en    (spec_mem_en),
    .we    (spec_mem_we),
    .addr  (spec_mem_addr),
    .wdata (spec_mem_wdata),
    .rdata (spec_mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Transform engine
  // ---------------------------------------------------------------------------

  // The engine clock feeds the controller, the butterfly, the twiddle table
  // and the crossbar's read side, and stops while no pass issues or drains.
  // A start opens it for the edge at which the controller takes the start.
  logic engine_active;
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = fft_start | engine_active;

  clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_enable),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  logic             rd_valid;
  logic             rd_padding;
  logic [1:0]       rd_rotate;
  logic [3:0][7:0]  rd_words;
  logic             bfly_valid;
  logic             bfly_inverse;
  logic             bfly_product;
  logic [7:0]       twiddle_exponent;
  logic             product_valid;
  logic             coh_read;
  logic [7:0]       coh_read_index;
  logic             coh_write;
  logic [7:0]       coh_write_index;
  logic             wr_valid;
  logic [1:0]       wr_rotate;
  logic [3:0][7:0]  wr_words;

  fft_ctrl u_fft_ctrl (
    .clk              (engine_clk),
    .rst_n            (crst_n),
    .scan_en          (scan_en),
    .start            (fft_start),
    .kind             (fft_kind),
    .abort            (fft_abort),
    .busy             (fft_busy),
    .reads_done       (fft_reads_done),
    .done             (fft_done),
    .active           (engine_active),
    .rd_valid         (rd_valid),
    .rd_padding       (rd_padding),
    .rd_rotate        (rd_rotate),
    .rd_words         (rd_words),
    .bfly_valid       (bfly_valid),
    .bfly_inverse     (bfly_inverse),
    .bfly_product     (bfly_product),
    .twiddle_exponent (twiddle_exponent),
    .spec_read        (spec_read),
    .spec_read_index  (spec_read_index),
    .product_valid    (product_valid),
    .spec_write       (spec_write),
    .spec_write_index (spec_write_index),
    .coh_read         (coh_read),
    .coh_read_index   (coh_read_index),
    .coh_write        (coh_write),
    .coh_write_index  (coh_write_index),
    .wr_valid         (wr_valid),
    .wr_rotate        (wr_rotate),
    .wr_words         (wr_words)
  );

  logic [3:0]       bank_rd_en;
  logic [3:0][7:0]  bank_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic [3:0]       bank_wr_en;
  logic [3:0][7:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;
  logic [3:0][31:0] legs;
  logic [3:0][31:0] out_points;

  bank_xbar u_bank_xbar (
    .clk          (clk),
    .engine_clk   (engine_clk),
    .rst_n        (crst_n),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_padding   (rd_padding),
    .rd_rotate    (rd_rotate),
    .rd_words     (rd_words),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .legs         (legs),
    .wr_valid     (wr_valid),
    .wr_rotate    (wr_rotate),
    .wr_words     (wr_words),
    .wr_points    (out_points),
    .load_valid   (load_valid),
    .load_padding (load_padding),
    .load_index   (load_index),
    .load_points  (load_points),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  sram_tp_256x32 u_bank0 (
    .clk     (clk),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0])
  );

  sram_tp_256x32 u_bank1 (
    .clk     (clk),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1])
  );

  sram_tp_256x32 u_bank2 (
    .clk     (clk),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2]),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2])
  );

  sram_tp_256x32 u_bank3 (
    .clk     (clk),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3]),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3])
  );

  logic [2:0][19:0] twiddles;
  logic             twiddle_bypass;

  twiddle_rom u_twiddle_rom (
    .clk      (engine_clk),
    .rst_n    (crst_n),
    .scan_en  (scan_en),
    .valid    (bfly_valid),
    .inverse  (bfly_inverse),
    .exponent (twiddle_exponent),
    .twiddles (twiddles),
    .bypass   (twiddle_bypass)
  );

  logic [3:0][31:0] scaled;
  logic [3:0][31:0] product_points;

  fft_butterfly u_fft_butterfly (
    .clk            (engine_clk),
    .rst_n          (crst_n),
    .scan_en        (scan_en),
    .in_valid       (bfly_valid),
    .inverse        (bfly_inverse),
    .product        (bfly_product),
    .legs           (legs),
    .twiddles       (twiddles),
    .bypass         (twiddle_bypass),
    .scaled         (scaled),
    .product_points (product_points),
    .out_points     (out_points)
  );

  spec_product u_spec_product (
    .clk            (clk),
    .rst_n          (crst_n),
    .scan_en        (scan_en),
    .in_valid       (product_valid),
    .spectrum_word  (capture_word),
    .scaled         (scaled),
    .product_points (product_points),
    .code_valid     (spec_write),
    .code_points    (out_points),
    .code_word      (spec_write_word)
  );

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------

  logic [1:0]       coh_a_en;
  logic [1:0][8:0]  coh_a_addr;
  logic [1:0][31:0] coh_a_rdata;
  logic [1:0]       coh_b_en;
  logic [1:0]       coh_b_we;
  logic [1:0][8:0]  coh_b_addr;
  logic [1:0][31:0] coh_b_wdata;
  logic [1:0][31:0] coh_b_rdata;
  logic             energy_valid;
  logic [7:0]       energy_index;
  logic [1:0][17:0] energy;
  logic [1:0][23:0] partial_read;
  logic [1:0][23:0] partial_sum;

  coh_accum u_coh_accum (
    .clk             (clk),
    .rst_n           (crst_n),
    .scan_en         (scan_en),
    .antenna         (antenna),
    .first_segment   (first_segment),
    .last_segment    (last_segment),
    .negate          (negate),
    .coh_read        (coh_read),
    .coh_read_index  (coh_read_index),
    .coh_write       (coh_write),
    .coh_write_index (coh_write_index),
    .lags            (out_points[1:0]),
    .a_en            (coh_a_en),
    .a_addr          (coh_a_addr),
    .a_rdata         (coh_a_rdata),
    .b_en            (coh_b_en),
    .b_we            (coh_b_we),
    .b_addr          (coh_b_addr),
    .b_wdata         (coh_b_wdata),
    .b_rdata         (coh_b_rdata),
    .energy_valid    (energy_valid),
    .energy_index    (energy_index),
    .energy          (energy),
    .partial_read    (partial_read),
    .partial_sum     (partial_sum)
  );

  sram_tp_512x32 u_coh_lo (
    .clk     (clk),
    .a_en    (coh_a_en[0]),
    .a_addr  (coh_a_addr[0]),
    .a_rdata (coh_a_rdata[0]),
    .b_en    (coh_b_en[0]),
    .b_we    (coh_b_we[0]),
    .b_addr  (coh_b_addr[0]),
    .b_wdata (coh_b_wdata[0]),
    .b_rdata (coh_b_rdata[0])
  );

  sram_tp_512x32 u_coh_hi (
    .clk     (clk),
    .a_en    (coh_a_en[1]),
    .a_addr  (coh_a_addr[1]),
    .a_rdata (coh_a_rdata[1]),
    .b_en    (coh_b_en[1]),
    .b_we    (coh_b_we[1]),
    .b_addr  (coh_b_addr[1]),
    .b_wdata (coh_b_wdata[1]),
    .b_rdata (coh_b_rdata[1])
  );

  ncoh_accum u_ncoh_accum (
    .clk             (clk),
    .rst_n           (crst_n),
    .scan_en         (scan_en),
    .antenna         (antenna),
    .last_segment    (last_segment),
    .first_period    (first_period),
    .coh_read        (coh_read),
    .coh_read_index  (coh_read_index),
    .mem_read        (ncoh_read),
    .mem_read_index  (ncoh_read_index),
    .mem_rdata       (capture_word[47:0]),
    .mem_write       (ncoh_write),
    .mem_write_index (ncoh_write_index),
    .mem_wdata       (ncoh_write_word),
    .energy_valid    (energy_valid),
    .energy_index    (energy_index),
    .energy          (energy),
    .partial_read    (partial_read),
    .partial_sum     (partial_sum)
  );

  // ---------------------------------------------------------------------------
  // Peak list
  // ---------------------------------------------------------------------------

  peak_sorter #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_peak_sorter (
    .clk         (clk),
    .rst_n       (crst_n),
    .scan_en     (scan_en),
    .clear       (search_start),
    .tag         (tag),
    .lag_valid   (lag_valid),
    .lag         (lag),
    .energy      (lag_energy),
    .scan_done   (scan_done),
    .pk_tvalid   (pk_tvalid),
    .pk_tlast    (pk_tlast),
    .pk_tdata    (pk_tdata),
    .pk_tready   (pk_tready),
    .report_done (report_done)
  );

endmodule
