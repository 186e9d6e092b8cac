// ===========================================================================
// peak_sorter.sv : sorted peak list and peak report port
// ===========================================================================

module peak_sorter #(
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
  // Control clock
  // ---------------------------------------------------------------------------

  logic                  new_valid;
  logic [COUNT_BITS-1:0] remaining;
  logic                  reporting;
  logic                  report_load;
  logic                  control_clk;

  // pk_tready reaches only the clock gates and the valid flop. The list
  // selects its shift from the registered count, to keep the port path short.
  assign reporting   = remaining != '0;
  assign report_load = reporting & (~pk_tvalid | pk_tready);

  // Open through the scan and the report only, so the input register holds
  // lag and energy at other times. The list also loads on clear and then
  // writes the held values into entries that are not valid, which no report
  // reaches because every scan inserts all 512 lags.
  clock_gate u_control_gate (
    .clk     (clk),
    .en      (lag_valid | new_valid | scan_done | reporting | pk_tvalid | report_done),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [8:0]  new_lag;
  logic [23:0] new_energy;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= lag_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    new_lag    <= lag;
    new_energy <= energy;
  end

  // ---------------------------------------------------------------------------
  // Report control
  // ---------------------------------------------------------------------------

  always_ff @(posedge control_clk or negedge rst_n) begin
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
