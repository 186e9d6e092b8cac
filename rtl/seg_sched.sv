// ===========================================================================
// seg_sched.sv : search and segment sequencing, loads, scan, counters
// ===========================================================================

module seg_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // search control
  input  logic             search_start,
  input  logic [2:0]       coh_len_m1,
  input  logic [3:0]       ncoh_len_m1,
  input  logic [7:0]       pilot,
  output logic             accepted,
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
  output logic             load_padding,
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
  logic       state_event;
  logic       state_load;
  logic       state_clk;

  // transitions of the state machine
  assign state_event = ((state == IDLE) & search_start)
                     | ((state == ARM) & quarter_match & ~first_seen)
                     | (((state == CODE_LOAD) | (state == LOAD0) | (state == LOAD1)) & load_last)
                     | (((state == CODE_FFT) | (state == INV0)) & fft_reads_done)
                     | (((state == FWD0) | (state == FWD1) | (state == INV1)) & fft_done)
                     | (state == TAIL)
                     | ((state == SCAN) & scan_last)
                     | ((state == REPORT) & report_done);

  // The pulse flags are cleared in the cycle after they are set. fft_abort,
  // search_ok and overrun are set only with search_end, whose term clears
  // them too, and segment_end is a state event.
  assign state_load = state_event | overrun_event | segment_start | fft_start | search_end;

  clock_gate u_state_gate (
    .clk     (clk),
    .en      (state_load),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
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

  assign accepted    = state != IDLE;
  assign code_seed   = search_start & (state == IDLE);
  assign code_target = {next_quarter, 8'd0};

  // ---------------------------------------------------------------------------
  // Code load
  // ---------------------------------------------------------------------------

  // Chips p and p+1 give points 4i to 4i+3, two points a chip. The second
  // half of the block is zero.
  logic [8:0] code_count;
  logic       code_point;
  logic       code_clk;

  assign code_point = (state == CODE_LOAD) & ~code_count[8] & (code_count[7] | code_ready);
  assign code_step  = code_point & ~code_count[7];

  clock_gate u_code_gate (
    .clk     (clk),
    .en      (segment_start | code_point),
    .test_en (scan_en),
    .gclk    (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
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
  logic       sample_start;
  logic       sample_clk;

  assign sample_start = ((state == CODE_FFT) | (state == INV0)) & fft_reads_done;

  // Open from the start of a load until its last index has left the delay
  // line. The ring address is then held until the next load, which the ring
  // ignores because smp_rd_en is low.
  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_start | sample_active | (|sample_delay)),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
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
      end else if (sample_start) begin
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

  always_ff @(posedge sample_clk) begin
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
    load_padding <= code_point & code_count[7];
    load_index   <= point_index;
    load_points  <= code_point ? code_points : sample_points;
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

  logic       scan_step;
  logic       scan_control_clk;

  assign scan_issue = (state == SCAN) & ~scan_count[9];
  assign scan_read  = scan_issue & ~scan_count[0];
  assign scan_last  = scan_delay[2] & (scan_count_3 == 9'd511);

  // the count is cleared after the scan
  assign scan_step = scan_issue | (|scan_delay) | lag_valid | scan_finish | scan_done
                   | ((state != SCAN) & (|scan_count));

  clock_gate u_scan_control_gate (
    .clk     (clk),
    .en      (scan_step),
    .test_en (scan_en),
    .gclk    (scan_control_clk)
  );

  always_ff @(posedge scan_control_clk or negedge rst_n) begin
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
  logic        segment_step;
  logic        transform_step;
  logic        timer_clk;

  assign transform_time = (transform_timer == TIME_LIMIT) ? TIME_LIMIT : transform_timer + 13'd1;

  assign segment_step   = working & (segment_timer != TIME_LIMIT);
  assign transform_step = fft_busy ? (transform_timer != TIME_LIMIT) : (|transform_timer);

  clock_gate u_timer_gate (
    .clk     (clk),
    .en      (segment_start | segment_step | transform_step),
    .test_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_timer   <= 13'd0;
      transform_timer <= 13'd0;
    end else begin
      if (segment_start) begin
        segment_timer <= 13'd1;
      end else if (segment_step) begin
        segment_timer <= segment_timer + 13'd1;
      end

      if (!fft_busy) begin
        transform_timer <= 13'd0;
      end else if (transform_timer != TIME_LIMIT) begin
        transform_timer <= transform_timer + 13'd1;
      end
    end
  end

  // largest times of the search
  logic perf_clear;
  logic segment_record;
  logic transform_record;
  logic perf_clk;

  assign perf_clear       = search_start & (state == IDLE);
  assign segment_record   = segment_end & (segment_timer > perf_segment);
  assign transform_record = fft_done & (transform_time > perf_transform);

  clock_gate u_perf_gate (
    .clk     (clk),
    .en      (perf_clear | segment_record | transform_record),
    .test_en (scan_en),
    .gclk    (perf_clk)
  );

  always_ff @(posedge perf_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_segment   <= 13'd0;
      perf_transform <= 13'd0;
    end else if (perf_clear) begin
      perf_segment   <= 13'd0;
      perf_transform <= 13'd0;
    end else begin
      if (segment_record) begin
        perf_segment <= segment_timer;
      end
      if (transform_record) begin
        perf_transform <= transform_time;
      end
    end
  end

endmodule
