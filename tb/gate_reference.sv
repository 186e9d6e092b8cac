// ===========================================================================
// gate_reference.sv : modules as they were before the 1.3 gates
// ===========================================================================

`ifdef GATE_CHECK

// ===========================================================================
// seg_sched_reference : search and segment sequencing, loads, scan, counters
// ===========================================================================

module seg_sched_reference (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // search control
  input  logic             search_start,
  input  logic [2:0]       coh_len_m1,
  input  logic [3:0]       ncoh_len_m1,
  input  logic [7:0]       pilot,
  output logic             search_end,
  output logic             search_ok,
  output logic             overrun,
  output logic [12:0]      perf_segment,
  output logic [12:0]      perf_transform,

  // sample ring
  input  logic             quarter_done,
  input  logic [1:0]       quarter_slot,
  input  logic [7:0]       next_quarter,
  input  logic [1:0]       next_slot,
  output logic             smp_rd_en,
  output logic [8:0]       smp_rd_addr,
  input  logic [63:0]      smp_rd_data,

  // code generator
  output logic             code_seed,
  output logic [15:0]      code_target,
  input  logic             code_ready,
  output logic             code_step,
  input  logic [1:0]       chip_i_neg,
  input  logic [1:0]       chip_q_neg,

  // loads
  output logic             load_valid,
  output logic [7:0]       load_index,
  output logic [3:0][31:0] load_points,

  // transform engine
  output logic             fft_start,
  output logic [1:0]       fft_kind,
  output logic             fft_abort,
  input  logic             fft_busy,
  input  logic             fft_reads_done,
  input  logic             fft_done,

  // segment flags
  output logic             antenna,
  output logic             first_segment,
  output logic             last_segment,
  output logic             first_period,
  output logic             negate,

  // u_spec_ncoh requests
  input  logic             spec_read,
  input  logic [7:0]       spec_read_index,
  input  logic             spec_write,
  input  logic [7:0]       spec_write_index,
  input  logic [63:0]      spec_write_word,
  input  logic             ncoh_read,
  input  logic [7:0]       ncoh_read_index,
  input  logic             ncoh_write,
  input  logic [7:0]       ncoh_write_index,
  input  logic [63:0]      ncoh_write_word,

  // u_spec_ncoh port
  output logic             mem_en,
  output logic             mem_we,
  output logic [8:0]       mem_addr,
  output logic [63:0]      mem_wdata,
  input  logic [63:0]      mem_rdata,
  output logic [63:0]      capture_word,

  // peak sorter
  output logic             lag_valid,
  output logic [8:0]       lag,
  output logic [23:0]      energy,
  output logic             scan_done,
  input  logic             report_done
);

  localparam logic [1:0] KIND_CODE    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;

  localparam logic [12:0] TIME_LIMIT = 13'h1fff;

  typedef enum logic [3:0] {
    IDLE,
    ARM,
    CODE_LOAD,
    CODE_FFT,
    LOAD0,
    FWD0,
    INV0,
    LOAD1,
    FWD1,
    INV1,
    TAIL,
    SCAN,
    REPORT
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Segment position
  // ---------------------------------------------------------------------------

  logic [2:0] position;
  logic [3:0] period;
  logic       last_period;
  logic       final_segment;

  assign first_segment = position == 3'd0;
  assign last_segment  = position == coh_len_m1;
  assign first_period  = period == 4'd0;
  assign last_period   = period == ncoh_len_m1;
  assign final_segment = last_segment & last_period;
  assign negate        = pilot[position];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic       working;
  logic [1:0] expected_slot;
  logic       first_seen;
  logic       quarter_match;
  logic [1:0] tail_count;
  logic       segment_end;
  logic       segment_ready;
  logic       segment_start;
  logic       overrun_event;
  logic       load_last;
  logic       scan_last;

  assign working       = (state >= CODE_LOAD) & (state <= TAIL);
  assign quarter_match = quarter_done & (quarter_slot == expected_slot);
  assign segment_end   = ((state == INV1) & fft_done & ~last_segment) | ((state == TAIL) & (tail_count == 2'd3));

  // The next quarter of the search makes the next segment ready. A quarter
  // that completes while a segment is worked, the last one's wait for the
  // code generator included, and not at its end, is an overrun: the ring
  // slot it opens holds samples that the segment still reads.
  assign segment_ready = quarter_match & first_seen & ((state == ARM) | (working & ~final_segment));
  assign segment_start = segment_ready & ((state == ARM) | segment_end);
  assign overrun_event = quarter_match & first_seen & working & ~segment_end;

  // ---------------------------------------------------------------------------
  // Search and segment state
  // ---------------------------------------------------------------------------

  logic [1:0] segment_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      expected_slot <= 2'd0;
      first_seen    <= 1'b0;
      segment_slot  <= 2'd0;
      position      <= 3'd0;
      period        <= 4'd0;
      tail_count    <= 2'd0;
      antenna       <= 1'b0;
      fft_start     <= 1'b0;
      fft_kind      <= KIND_CODE;
      fft_abort     <= 1'b0;
      search_end    <= 1'b0;
      search_ok     <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      fft_start  <= 1'b0;
      fft_abort  <= 1'b0;
      search_end <= 1'b0;
      search_ok  <= 1'b0;
      overrun    <= 1'b0;

      // the first quarter of the search completes the arming
      if (state == ARM && quarter_match && !first_seen) begin
        expected_slot <= expected_slot + 2'd1;
        first_seen    <= 1'b1;
      end

      // segment counters move at the end of each segment
      if (segment_end) begin
        if (last_segment) begin
          position <= 3'd0;
          period   <= period + 4'd1;
        end else begin
          position <= position + 3'd1;
        end
      end

      if (overrun_event) begin
        state      <= IDLE;
        fft_abort  <= 1'b1;
        search_end <= 1'b1;
        overrun    <= 1'b1;
      end else if (segment_start) begin
        state         <= CODE_LOAD;
        expected_slot <= expected_slot + 2'd1;
        segment_slot  <= expected_slot - 2'd1;
        antenna       <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (search_start) begin
              state         <= ARM;
              expected_slot <= next_slot;
              first_seen    <= 1'b0;
              position      <= 3'd0;
              period        <= 4'd0;
            end
          end
          CODE_LOAD: begin
            if (load_last) begin
              state     <= CODE_FFT;
              fft_start <= 1'b1;
              fft_kind  <= KIND_CODE;
            end
          end
          CODE_FFT: begin
            if (fft_reads_done) begin
              state <= LOAD0;
            end
          end
          LOAD0: begin
            if (load_last) begin
              state     <= FWD0;
              fft_start <= 1'b1;
              fft_kind  <= KIND_FORWARD;
            end
          end
          FWD0: begin
            if (fft_done) begin
              state     <= INV0;
              fft_start <= 1'b1;
              fft_kind  <= KIND_INVERSE;
            end
          end
          INV0: begin
            if (fft_reads_done) begin
              state <= LOAD1;
            end
          end
          LOAD1: begin
            if (load_last) begin
              state     <= FWD1;
              fft_start <= 1'b1;
              fft_kind  <= KIND_FORWARD;
              antenna   <= 1'b1;
            end
          end
          FWD1: begin
            if (fft_done) begin
              state     <= INV1;
              fft_start <= 1'b1;
              fft_kind  <= KIND_INVERSE;
            end
          end
          INV1: begin
            if (fft_done) begin
              if (last_segment) begin
                state      <= TAIL;
                tail_count <= 2'd0;
              end else begin
                state <= ARM;
              end
            end
          end
          TAIL: begin
            tail_count <= tail_count + 2'd1;
            if (tail_count == 2'd3) begin
              state <= final_segment ? SCAN : ARM;
            end
          end
          SCAN: begin
            if (scan_last) begin
              state <= REPORT;
            end
          end
          REPORT: begin
            if (report_done) begin
              state      <= IDLE;
              search_end <= 1'b1;
              search_ok  <= 1'b1;
            end
          end
          default: begin
            state <= state;
          end
        endcase
      end
    end
  end

  assign code_seed   = search_start & (state == IDLE);
  assign code_target = {next_quarter, 8'd0};

  // ---------------------------------------------------------------------------
  // Code load
  // ---------------------------------------------------------------------------

  // Chips p and p+1 give points 4i to 4i+3, two points a chip. The second
  // half of the block is zero.
  logic [8:0] code_count;
  logic       code_point;

  assign code_point = (state == CODE_LOAD) & ~code_count[8] & (code_count[7] | code_ready);
  assign code_step  = code_point & ~code_count[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_count <= 9'd0;
    end else if (segment_start) begin
      code_count <= 9'd0;
    end else if (code_point) begin
      code_count <= code_count + 9'd1;
    end
  end

  logic [3:0][31:0] code_points;

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      if (code_count[7]) begin
        code_points[leg] = 32'd0;
      end else begin
        code_points[leg][15:0]  = chip_i_neg[leg/2] ? 16'he000 : 16'h2000;
        code_points[leg][31:16] = chip_q_neg[leg/2] ? 16'he000 : 16'h2000;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample load
  // ---------------------------------------------------------------------------

  // One ring word every second cycle gives eight samples, four points a
  // cycle. The request is registered, and the data arrive two cycles later.
  logic       sample_active;
  logic [7:0] sample_count;
  logic       load_antenna;
  logic [2:0] sample_delay;
  logic [7:0] sample_index_1;
  logic [7:0] sample_index_2;
  logic [7:0] sample_index_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_active <= 1'b0;
      sample_count  <= 8'd0;
      load_antenna  <= 1'b0;
      sample_delay  <= 3'd0;
      smp_rd_en     <= 1'b0;
    end else begin
      sample_delay <= {sample_delay[1:0], sample_active};
      smp_rd_en    <= sample_active & ~sample_count[0] & ~overrun_event;
      if (overrun_event) begin
        sample_active <= 1'b0;
      end else if ((state == CODE_FFT || state == INV0) && fft_reads_done) begin
        sample_active <= 1'b1;
        sample_count  <= 8'd0;
        load_antenna  <= state == INV0;
      end else if (sample_active) begin
        sample_count <= sample_count + 8'd1;
        if (sample_count == 8'd255) begin
          sample_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    smp_rd_addr    <= {segment_slot + {1'b0, sample_count[7]}, load_antenna, sample_count[6:1]};
    sample_index_1 <= sample_count;
    sample_index_2 <= sample_index_1;
    sample_index_3 <= sample_index_2;
  end

  logic [31:0]      sample_half;
  logic [3:0][31:0] sample_points;

  assign sample_half = sample_index_3[0] ? smp_rd_data[63:32] : smp_rd_data[31:0];

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      sample_points[leg] = {sample_half[8*leg+4 +: 4], 12'd0, sample_half[8*leg +: 4], 12'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Load registers
  // ---------------------------------------------------------------------------

  logic       point_valid;
  logic [7:0] point_index;
  logic       load_clk;

  assign point_valid = code_point | sample_delay[2];
  assign point_index = code_point ? code_count[7:0] : sample_index_3;
  assign load_last   = point_valid & (point_index == 8'd255) & ~overrun_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= point_valid & ~overrun_event;
    end
  end

  clock_gate u_load_gate (
    .clk     (clk),
    .en      (point_valid),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_index  <= point_index;
    load_points <= code_point ? code_points : sample_points;
  end

  // ---------------------------------------------------------------------------
  // Spectrum and noncoherent memory port
  // ---------------------------------------------------------------------------

  logic [9:0]  scan_count;
  logic        scan_read;
  logic        request;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [63:0] request_data;

  always_comb begin
    request       = 1'b1;
    request_write = 1'b0;
    request_addr  = {1'b1, scan_count[8:1]};
    request_data  = spec_write_word;
    if (spec_read) begin
      request_addr = {1'b0, spec_read_index};
    end else if (spec_write) begin
      request_write = 1'b1;
      request_addr  = {1'b0, spec_write_index};
    end else if (ncoh_read) begin
      request_addr = {1'b1, ncoh_read_index};
    end else if (ncoh_write) begin
      request_write = 1'b1;
      request_addr  = {1'b1, ncoh_write_index};
      request_data  = ncoh_write_word;
    end else if (!scan_read) begin
      request = 1'b0;
    end
  end

  logic port_clk;
  logic read_issued;

  clock_gate u_port_gate (
    .clk     (clk),
    .en      (request),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    mem_addr  <= request_addr;
    mem_wdata <= request_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en      <= 1'b0;
      mem_we      <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      mem_en      <= request;
      mem_we      <= request_write;
      read_issued <= mem_en & ~mem_we;
    end
  end

  // capture straight from the memory pins
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_issued),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= mem_rdata;
  end

  // ---------------------------------------------------------------------------
  // Scan to the sorter
  // ---------------------------------------------------------------------------

  // Word 256 + w holds lags w and w + 256, sent in that order.
  logic       scan_issue;
  logic [2:0] scan_delay;
  logic [8:0] scan_count_1;
  logic [8:0] scan_count_2;
  logic [8:0] scan_count_3;
  logic       scan_finish;

  assign scan_issue = (state == SCAN) & ~scan_count[9];
  assign scan_read  = scan_issue & ~scan_count[0];
  assign scan_last  = scan_delay[2] & (scan_count_3 == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count  <= 10'd0;
      scan_delay  <= 3'd0;
      lag_valid   <= 1'b0;
      scan_finish <= 1'b0;
      scan_done   <= 1'b0;
    end else begin
      scan_delay  <= {scan_delay[1:0], scan_issue};
      lag_valid   <= scan_delay[2];
      scan_finish <= scan_last;
      scan_done   <= scan_finish;
      if (state != SCAN) begin
        scan_count <= 10'd0;
      end else if (scan_issue) begin
        scan_count <= scan_count + 10'd1;
      end
    end
  end

  logic scan_clk;

  clock_gate u_scan_gate (
    .clk     (clk),
    .en      (scan_issue | (|scan_delay)),
    .test_en (scan_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_count_1 <= scan_count[8:0];
    scan_count_2 <= scan_count_1;
    scan_count_3 <= scan_count_2;
    lag          <= {scan_count_3[0], scan_count_3[8:1]};
    energy       <= scan_count_3[0] ? capture_word[47:24] : capture_word[23:0];
  end

  // ---------------------------------------------------------------------------
  // Performance counters
  // ---------------------------------------------------------------------------

  // Segment time runs from the first cycle of the work to its last memory
  // write, transform time over the busy cycles of the engine.
  logic [12:0] segment_timer;
  logic [12:0] transform_timer;
  logic [12:0] transform_time;

  assign transform_time = (transform_timer == TIME_LIMIT) ? TIME_LIMIT : transform_timer + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_timer   <= 13'd0;
      transform_timer <= 13'd0;
      perf_segment    <= 13'd0;
      perf_transform  <= 13'd0;
    end else begin
      if (segment_start) begin
        segment_timer <= 13'd1;
      end else if (working && segment_timer != TIME_LIMIT) begin
        segment_timer <= segment_timer + 13'd1;
      end

      if (!fft_busy) begin
        transform_timer <= 13'd0;
      end else if (transform_timer != TIME_LIMIT) begin
        transform_timer <= transform_timer + 13'd1;
      end

      if (search_start && state == IDLE) begin
        perf_segment   <= 13'd0;
        perf_transform <= 13'd0;
      end else begin
        if (segment_end && segment_timer > perf_segment) begin
          perf_segment <= segment_timer;
        end
        if (fft_done && transform_time > perf_transform) begin
          perf_transform <= transform_time;
        end
      end
    end
  end

endmodule

// ===========================================================================
// peak_sorter_reference : sorted peak list and peak report port
// ===========================================================================

module peak_sorter_reference #(
  parameter int PEAK_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic [6:0]  tag,
  input  logic        lag_valid,
  input  logic [8:0]  lag,
  input  logic [23:0] energy,
  input  logic        scan_done,

  output logic        pk_tvalid,
  output logic        pk_tlast,
  output logic [39:0] pk_tdata,
  input  logic        pk_tready,
  output logic        report_done
);

  localparam int COUNT_BITS = $clog2(PEAK_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        new_valid;
  logic [8:0]  new_lag;
  logic [23:0] new_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= lag_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_lag    <= lag;
    new_energy <= energy;
  end

  // ---------------------------------------------------------------------------
  // Report control
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] remaining;
  logic                  reporting;
  logic                  report_load;

  // pk_tready reaches only the clock gates and the valid flop. The list
  // selects its shift from the registered count, to keep the port path short.
  assign reporting   = remaining != '0;
  assign report_load = reporting & (~pk_tvalid | pk_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining   <= '0;
      pk_tvalid   <= 1'b0;
      report_done <= 1'b0;
    end else begin
      if (scan_done) begin
        remaining <= COUNT_BITS'(PEAK_DEPTH);
      end else if (report_load) begin
        remaining <= remaining - 1'b1;
      end
      pk_tvalid   <= report_load | (pk_tvalid & ~pk_tready);
      report_done <= pk_tvalid & pk_tready & pk_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak list
  // ---------------------------------------------------------------------------

  logic [23:0]           entry_energy    [PEAK_DEPTH];
  logic [8:0]            entry_lag       [PEAK_DEPTH];
  logic [PEAK_DEPTH-1:0] entry_valid;
  logic [PEAK_DEPTH-1:0] not_less;
  logic [23:0]           shifted_energy  [PEAK_DEPTH];
  logic [8:0]            shifted_lag     [PEAK_DEPTH];
  logic [23:0]           inserted_energy [PEAK_DEPTH];
  logic [8:0]            inserted_lag    [PEAK_DEPTH];
  logic                  list_clk;

  // An entry of equal energy stays ahead of the new one.
  always_comb begin
    for (int k = 0; k < PEAK_DEPTH; k++) begin
      not_less[k] = entry_valid[k] & (entry_energy[k] >= new_energy);
    end
  end

  // next values for insertion and for the report shift
  always_comb begin
    inserted_energy[0] = new_energy;
    inserted_lag[0]    = new_lag;
    for (int k = 1; k < PEAK_DEPTH; k++) begin
      if (not_less[k-1]) begin
        inserted_energy[k] = new_energy;
        inserted_lag[k]    = new_lag;
      end else begin
        inserted_energy[k] = entry_energy[k-1];
        inserted_lag[k]    = entry_lag[k-1];
      end
    end
    for (int k = 0; k < PEAK_DEPTH - 1; k++) begin
      shifted_energy[k] = entry_energy[k+1];
      shifted_lag[k]    = entry_lag[k+1];
    end
    shifted_energy[PEAK_DEPTH-1] = entry_energy[PEAK_DEPTH-1];
    shifted_lag[PEAK_DEPTH-1]    = entry_lag[PEAK_DEPTH-1];
  end

  clock_gate u_list_gate (
    .clk     (clk),
    .en      (new_valid | clear | report_load),
    .test_en (scan_en),
    .gclk    (list_clk)
  );

  // valid bits
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (reporting) begin
      entry_valid <= {1'b0, entry_valid[PEAK_DEPTH-1:1]};
    end else begin
      entry_valid <= {entry_valid[PEAK_DEPTH-2:0], 1'b1} | not_less;
    end
  end

  // energies and lags
  always_ff @(posedge list_clk) begin
    for (int k = 0; k < PEAK_DEPTH; k++) begin
      if (reporting) begin
        entry_energy[k] <= shifted_energy[k];
        entry_lag[k]    <= shifted_lag[k];
      end else if (!not_less[k]) begin
        entry_energy[k] <= inserted_energy[k];
        entry_lag[k]    <= inserted_lag[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report register
  // ---------------------------------------------------------------------------

  logic report_clk;

  clock_gate u_report_gate (
    .clk     (clk),
    .en      (report_load),
    .test_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_tdata <= '0;
      pk_tlast <= 1'b0;
    end else begin
      pk_tdata <= {tag, entry_lag[0], entry_energy[0]};
      pk_tlast <= remaining == COUNT_BITS'(1);
    end
  end

endmodule

// ===========================================================================
// coh_accum_reference : coherent sums with pilot signs, energies
// ===========================================================================

module coh_accum_reference (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // segment flags, held through the step and its tail
  input  logic             antenna,
  input  logic             first_segment,
  input  logic             last_segment,
  input  logic             negate,

  // last inverse pass
  input  logic             coh_read,
  input  logic [7:0]       coh_read_index,
  input  logic             coh_write,
  input  logic [7:0]       coh_write_index,
  input  logic [1:0][31:0] lags,

  // u_coh_lo (0) and u_coh_hi (1)
  output logic [1:0]       a_en,
  output logic [1:0][8:0]  a_addr,
  input  logic [1:0][31:0] a_rdata,
  output logic [1:0]       b_en,
  output logic [1:0]       b_we,
  output logic [1:0][8:0]  b_addr,
  output logic [1:0][31:0] b_wdata,
  input  logic [1:0][31:0] b_rdata,

  // energies and partial noncoherent sums
  output logic             energy_valid,
  output logic [7:0]       energy_index,
  output logic [1:0][17:0] energy,
  output logic [1:0][23:0] partial_read,
  input  logic [1:0][23:0] partial_sum
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Old sums, port A
  // ---------------------------------------------------------------------------

  logic a_clk;
  logic a_pending;
  logic read_clk;

  clock_gate u_a_gate (
    .clk     (clk),
    .en      (coh_read),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_addr[0] <= {antenna, coh_read_index};
    a_addr[1] <= {antenna, coh_read_index};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en      <= 2'b00;
      a_pending <= 1'b0;
    end else begin
      a_en      <= {2{coh_read & ~first_segment}};
      a_pending <= a_en[0];
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (a_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  logic [1:0][31:0] old_sum;

  always_ff @(posedge read_clk) begin
    old_sum <= a_rdata;
  end

  // ---------------------------------------------------------------------------
  // New sums
  // ---------------------------------------------------------------------------

  // The first segment of a period takes the signed lag value alone.
  logic [1:0][31:0] new_sum;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [15:0] lag_value;
        logic signed [15:0] signed_value;
        logic signed [15:0] old_value;
        lag_value    = lags[half][16*part +: 16];
        old_value    = old_sum[half][16*part +: 16];
        signed_value = negate ? saturate16(-17'(lag_value)) : lag_value;
        if (first_segment) begin
          new_sum[half][16*part +: 16] = signed_value;
        end else begin
          new_sum[half][16*part +: 16] = saturate16(17'(old_value) + 17'(signed_value));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  // Ordinary segments write the new sum. The last segment of a period writes
  // the partial noncoherent sums of antenna 0 and reads them back for antenna 1.
  logic sum_write;
  logic partial_fetch;
  logic partial_store;
  logic b_load;
  logic b_clk;
  logic b_fetched;
  logic b_pending;

  assign sum_write     = coh_write & ~last_segment;
  assign partial_fetch = coh_write & last_segment & antenna;
  assign partial_store = energy_valid & ~antenna;
  assign b_load        = sum_write | partial_fetch | partial_store;

  clock_gate u_b_gate (
    .clk     (clk),
    .en      (b_load),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (partial_store) begin
        b_addr[half]  <= {1'b0, energy_index};
        b_wdata[half] <= {8'd0, partial_sum[half]};
      end else begin
        b_addr[half]  <= {antenna & ~partial_fetch, coh_write_index};
        b_wdata[half] <= new_sum[half];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en      <= 2'b00;
      b_we      <= 2'b00;
      b_fetched <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      b_en      <= {2{b_load}};
      b_we      <= {2{sum_write | partial_store}};
      b_fetched <= partial_fetch;
      b_pending <= b_fetched;
    end
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (b_pending),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  logic [1:0][31:0] partial_word;

  always_ff @(posedge partial_clk) begin
    partial_word <= b_rdata;
  end

  assign partial_read[0] = partial_word[0][23:0];
  assign partial_read[1] = partial_word[1][23:0];

  // ---------------------------------------------------------------------------
  // Energies
  // ---------------------------------------------------------------------------

  logic             sum_valid;
  logic             square_valid;
  logic [7:0]       sum_index;
  logic [7:0]       square_index;
  logic [1:0][31:0] last_sum;
  logic             energy_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      sum_valid    <= coh_write & last_segment;
      square_valid <= sum_valid;
      energy_valid <= square_valid;
    end
  end

  clock_gate u_energy_gate (
    .clk     (clk),
    .en      ((coh_write & last_segment) | sum_valid | square_valid),
    .test_en (scan_en),
    .gclk    (energy_clk)
  );

  logic signed [15:0] sum_real [2];
  logic signed [15:0] sum_imag [2];
  logic [1:0][30:0]   square_real;
  logic [1:0][30:0]   square_imag;
  logic [1:0][31:0]   square_total;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      sum_real[half]     = last_sum[half][15:0];
      sum_imag[half]     = last_sum[half][31:16];
      square_total[half] = 32'(square_real[half]) + 32'(square_imag[half]);
    end
  end

  always_ff @(posedge energy_clk) begin
    last_sum     <= new_sum;
    sum_index    <= coh_write_index;
    square_index <= sum_index;
    energy_index <= square_index;
    for (int half = 0; half < 2; half++) begin
      square_real[half] <= 31'(sum_real[half] * sum_real[half]);
      square_imag[half] <= 31'(sum_imag[half] * sum_imag[half]);
      energy[half]      <= square_total[half][31:14];
    end
  end

endmodule

// ===========================================================================
// smp_writer_reference : sample ring writer and beat counters
// ===========================================================================

module smp_writer_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_tvalid,
  input  logic [15:0] smp_tdata,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic        quarter_done,
  output logic [1:0]  quarter_slot,
  output logic [7:0]  next_quarter,
  output logic [1:0]  next_slot
);

  localparam logic [7:0] LAST_QUARTER = 8'd149;

  // ---------------------------------------------------------------------------
  // Beat counters
  // ---------------------------------------------------------------------------

  logic [8:0] beat_count;
  logic [1:0] write_slot;
  logic       group_full;

  assign group_full = smp_tvalid & (beat_count[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count   <= 9'd0;
      write_slot   <= 2'd0;
      next_quarter <= 8'd0;
      next_slot    <= 2'd0;
    end else if (smp_tvalid) begin
      beat_count <= beat_count + 9'd1;
      if (beat_count == 9'd511) begin
        write_slot <= write_slot + 2'd1;
      end
      // first beat of a quarter moves ceil(b/512) on
      if (beat_count == 9'd0) begin
        next_slot <= next_slot + 2'd1;
        if (next_quarter == LAST_QUARTER) begin
          next_quarter <= 8'd0;
        end else begin
          next_quarter <= next_quarter + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample assembly
  // ---------------------------------------------------------------------------

  logic        shift_clk;
  logic [55:0] shift_antenna0;
  logic [55:0] shift_antenna1;

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (smp_tvalid),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_antenna0 <= {smp_tdata[7:0], shift_antenna0[55:8]};
    shift_antenna1 <= {smp_tdata[15:8], shift_antenna1[55:8]};
  end

  // staged words of the last full group
  logic        stage_clk;
  logic [63:0] stage_antenna0;
  logic [63:0] stage_antenna1;
  logic [1:0]  stage_slot;
  logic [5:0]  stage_group;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (group_full),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_antenna0 <= {smp_tdata[7:0], shift_antenna0};
    stage_antenna1 <= {smp_tdata[15:8], shift_antenna1};
    stage_slot     <= write_slot;
    stage_group    <= beat_count[8:3];
  end

  // ---------------------------------------------------------------------------
  // Ring port
  // ---------------------------------------------------------------------------

  // Reads take the port whenever they ask. The staged words wait for the
  // next free cycles, which come at least every second cycle.
  logic pending0;
  logic pending1;
  logic write0;
  logic write1;

  assign write0 = ~rd_en & pending0;
  assign write1 = ~rd_en & ~pending0 & pending1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending0 <= 1'b0;
      pending1 <= 1'b0;
    end else if (group_full) begin
      pending0 <= 1'b1;
      pending1 <= 1'b1;
    end else begin
      if (write0) begin
        pending0 <= 1'b0;
      end
      if (write1) begin
        pending1 <= 1'b0;
      end
    end
  end

  assign mem_en    = rd_en | pending0 | pending1;
  assign mem_we    = write0 | write1;
  assign mem_addr  = rd_en ? rd_addr : {stage_slot, ~pending0, stage_group};
  assign mem_wdata = pending0 ? stage_antenna0 : stage_antenna1;

  // quarter complete after the antenna 1 word of group 63
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_done <= 1'b0;
      quarter_slot <= 2'd0;
    end else begin
      quarter_done <= write1 & (stage_group == 6'd63);
      quarter_slot <= stage_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= mem_rdata;
  end

endmodule

// ===========================================================================
// ahb_regs_reference : AHB-Lite slave and register file
// ===========================================================================

module ahb_regs_reference #(
  parameter int PEAK_DEPTH = 16
) (
  input  logic        hclk,
  input  logic        hrst_n,

  // bus
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq_done,

  // crossings
  output logic        start,
  output logic [23:0] cfg_code,
  output logic [2:0]  cfg_coh_len_m1,
  output logic [3:0]  cfg_ncoh_len_m1,
  output logic [7:0]  cfg_pilot,
  output logic [6:0]  cfg_tag,
  input  logic        busy,
  input  logic        creset,
  input  logic        overrun_seen,
  input  logic        done_set,
  input  logic        done_ok,
  input  logic [12:0] held_segment,
  input  logic [12:0] held_transform
);

  localparam logic [5:0] ADDR_START  = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_CODE   = 6'h02;
  localparam logic [5:0] ADDR_SEARCH = 6'h03;
  localparam logic [5:0] ADDR_PILOT  = 6'h04;
  localparam logic [5:0] ADDR_PERF   = 6'h05;
  localparam logic [5:0] ADDR_INFO   = 6'h06;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  // Every transfer acts on a whole word, so size and the byte offset are not
  // decoded.
  logic       transfer;
  logic [5:0] word;
  logic       config_target;
  logic       refused;

  assign transfer      = hsel & hready & htrans[1];
  assign word          = haddr[7:2];
  assign config_target = (word == ADDR_CODE) | (word == ADDR_SEARCH) | (word == ADDR_PILOT);
  assign refused       = transfer & hwrite & (((word == ADDR_START) & (busy | creset)) | (config_target & busy));
  assign start         = transfer & hwrite & (word == ADDR_START) & ~busy & ~creset;

  logic       data_valid;
  logic       data_write;
  logic [5:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_word    <= 6'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid   <= transfer;
      error_first  <= refused;
      error_second <= error_first;
      if (transfer) begin
        data_write <= hwrite;
        data_word  <= word;
      end
    end
  end

  assign hreadyout = ~error_first;
  assign hresp     = error_first | error_second;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // A refused write is in its first error cycle during its data phase, so
  // error_first also blocks its update.
  logic commit;
  logic done;
  logic ok;

  assign commit = data_valid & data_write & ~error_first;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_code        <= 24'd0;
      cfg_coh_len_m1  <= 3'd0;
      cfg_ncoh_len_m1 <= 4'd0;
      cfg_pilot       <= 8'd0;
      cfg_tag         <= 7'd0;
    end else if (commit) begin
      if (data_word == ADDR_CODE) begin
        cfg_code <= hwdata[23:0];
      end
      if (data_word == ADDR_SEARCH) begin
        cfg_coh_len_m1  <= hwdata[2:0];
        cfg_ncoh_len_m1 <= hwdata[11:8];
        cfg_tag         <= hwdata[22:16];
      end
      if (data_word == ADDR_PILOT) begin
        cfg_pilot <= hwdata[7:0];
      end
    end
  end

  // The done event wins over a clear in the same cycle.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      done <= 1'b0;
      ok   <= 1'b0;
    end else if (done_set) begin
      done <= 1'b1;
      ok   <= done_ok;
    end else if (start || (commit && data_word == ADDR_STATUS && hwdata[1])) begin
      done <= 1'b0;
    end
  end

  assign irq_done = done;

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (data_word)
      ADDR_STATUS : read_value[4:0]   = {creset, overrun_seen, ok, done, busy};
      ADDR_CODE   : read_value[23:0]  = cfg_code;
      ADDR_SEARCH : read_value        = {9'd0, cfg_tag, 4'd0, cfg_ncoh_len_m1, 5'd0, cfg_coh_len_m1};
      ADDR_PILOT  : read_value[7:0]   = cfg_pilot;
      ADDR_PERF   : read_value        = {3'd0, held_transform, 3'd0, held_segment};
      ADDR_INFO   : read_value[5:0]   = 6'(PEAK_DEPTH);
      default     : read_value        = 32'd0;
    endcase
  end

  assign hrdata = (data_valid & ~data_write) ? read_value : 32'd0;

endmodule

`endif
