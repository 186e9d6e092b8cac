// ===========================================================================
// smp_writer.sv : sample ring writer and beat counters
// ===========================================================================

module smp_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_tvalid,
  input  logic [15:0] smp_tdata,
  input  logic        accepted,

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
  logic       shift_clk;

  assign group_full = smp_tvalid & (beat_count[2:0] == 3'd7);

  // counters and shift registers move on each beat
  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (smp_tvalid),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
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

  logic [55:0] shift_antenna0;
  logic [55:0] shift_antenna1;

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
  // next free cycles, which come at least every second cycle. A search reads
  // only quarters that begin after it was accepted, so the words are written
  // only while a search is accepted. Their turns still pass, so that the
  // quarter count keeps its timing.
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

  assign mem_en    = rd_en | (accepted & (pending0 | pending1));
  assign mem_we    = accepted & (write0 | write1);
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
