// ===========================================================================
// coh_accum.sv : coherent sums with pilot signs, energies
// ===========================================================================

module coh_accum (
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
  logic valid_clk;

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

  always_ff @(posedge valid_clk or negedge rst_n) begin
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

  // The butterfly output changes in every pass cycle, so the lags are held
  // at zero outside the write-back of the last inverse pass.
  logic [1:0][31:0] lag_operand;

  assign lag_operand = coh_write ? lags : '0;

  // The first segment of a period takes the signed lag value alone.
  logic [1:0][31:0] new_sum;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [15:0] lag_value;
        logic signed [15:0] signed_value;
        logic signed [15:0] old_value;
        lag_value    = lag_operand[half][16*part +: 16];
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

  always_ff @(posedge valid_clk or negedge rst_n) begin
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

  always_ff @(posedge valid_clk or negedge rst_n) begin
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

  // ---------------------------------------------------------------------------
  // Port enables and valid flags
  // ---------------------------------------------------------------------------

  // Open while a pass reads or writes and until the flags have drained.
  clock_gate u_valid_gate (
    .clk     (clk),
    .en      (coh_read | coh_write | a_en[0] | a_pending | b_en[0] | b_fetched | b_pending
              | sum_valid | square_valid | energy_valid),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

endmodule
