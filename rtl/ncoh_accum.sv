// ===========================================================================
// ncoh_accum.sv : noncoherent sums
// ===========================================================================

module ncoh_accum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // segment flags, held through the step and its tail
  input  logic             antenna,
  input  logic             last_segment,
  input  logic             first_period,

  // last inverse pass
  input  logic             coh_read,
  input  logic [7:0]       coh_read_index,

  // noncoherent words of u_spec_ncoh
  output logic             mem_read,
  output logic [7:0]       mem_read_index,
  input  logic [47:0]      mem_rdata,
  output logic             mem_write,
  output logic [7:0]       mem_write_index,
  output logic [63:0]      mem_wdata,

  // energies and partial sums
  input  logic             energy_valid,
  input  logic [7:0]       energy_index,
  input  logic [1:0][17:0] energy,
  input  logic [1:0][23:0] partial_read,
  output logic [1:0][23:0] partial_sum
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] add_saturate(input logic [23:0] sum, input logic [17:0] value);
    logic [24:0] total;
    total = {1'b0, sum} + 25'(value);
    return total[24] ? 24'hffffff : total[23:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Old sums
  // ---------------------------------------------------------------------------

  // Read in antenna 0's last pass of a period, except in the first period,
  // whose old sums are zero.
  logic       fetch;
  logic [4:0] fetch_valid;
  logic [7:0] fetch_index_delay;
  logic       fetch_clk;

  assign fetch = coh_read & last_segment & ~antenna & ~first_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 5'd0;
    end else begin
      fetch_valid <= {fetch_valid[3:0], fetch};
    end
  end

  clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetch | fetch_valid[0]),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  logic [7:0] fetch_index;

  always_ff @(posedge fetch_clk) begin
    fetch_index       <= coh_read_index;
    fetch_index_delay <= fetch_index;
  end

  assign mem_read       = fetch_valid[1];
  assign mem_read_index = fetch_index_delay;

  // The word is captured at the memory pins and copied once more here,
  // because the sums lie on the far side of the block.
  logic        old_clk;
  logic [47:0] old_word;

  clock_gate u_old_gate (
    .clk     (clk),
    .en      (fetch_valid[4]),
    .test_en (scan_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_word <= mem_rdata;
  end

  // ---------------------------------------------------------------------------
  // Partial sums of antenna 0
  // ---------------------------------------------------------------------------

  logic [1:0][23:0] old_sum;

  assign old_sum[0] = first_period ? 24'd0 : old_word[23:0];
  assign old_sum[1] = first_period ? 24'd0 : old_word[47:24];

  assign partial_sum[0] = add_saturate(old_sum[0], energy[0]);
  assign partial_sum[1] = add_saturate(old_sum[1], energy[1]);

  // ---------------------------------------------------------------------------
  // Final sums of antenna 1
  // ---------------------------------------------------------------------------

  logic store;
  logic store_clk;

  assign store = energy_valid & antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
    end else begin
      mem_write <= store;
    end
  end

  clock_gate u_store_gate (
    .clk     (clk),
    .en      (store),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    mem_write_index <= energy_index;
    mem_wdata       <= {16'd0, add_saturate(partial_read[1], energy[1]), add_saturate(partial_read[0], energy[0])};
  end

endmodule
