// ===========================================================================
// butterfly_proof.sv : formal harness of the butterfly's product flags
// ===========================================================================

// Each product flag moves with the valid of its stage and is read only
// together with it. The script of the task product_unreset removes the reset
// of product_layer in u_mutant alone, as in the mutant, and product_stuck
// holds that flag at zero instead, which must fail. The two copies share
// every input, and their outputs must agree once each has been loaded after
// power-up.
module proof_product (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             inverse,
  input  logic             product,
  input  logic [3:0][31:0] legs,
  input  logic [2:0][19:0] twiddles,
  input  logic             bypass,
  input  logic [3:0][31:0] product_points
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

  // Reference and mutated copies
  // scan_en is held low. It opens every gate for scan shifting, when the
  // flags are read without their valids and the copies can differ.
  logic [3:0][31:0] reference_scaled;
  logic [3:0][31:0] reference_points;
  logic [3:0][31:0] mutant_scaled;
  logic [3:0][31:0] mutant_points;

  fft_butterfly u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .inverse        (inverse),
    .product        (product),
    .legs           (legs),
    .twiddles       (twiddles),
    .bypass         (bypass),
    .scaled         (reference_scaled),
    .product_points (product_points),
    .out_points     (reference_points)
  );

  fft_butterfly u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .inverse        (inverse),
    .product        (product),
    .legs           (legs),
    .twiddles       (twiddles),
    .bypass         (bypass),
    .scaled         (mutant_scaled),
    .product_points (product_points),
    .out_points     (mutant_points)
  );

  // Loads since power-up
  // The data registers have no reset, so each output is compared only after
  // the edge that first loads it.
  logic scaled_loaded = 1'b0;
  logic points_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (u_reference.valid_layer) begin
      scaled_loaded <= 1'b1;
    end
    if (u_reference.valid_combine) begin
      points_loaded <= 1'b1;
    end
  end

  always @(*) begin
    if (scaled_loaded) begin
      scaled_equal: assert (mutant_scaled == reference_scaled);
    end
    if (points_loaded) begin
      points_equal: assert (mutant_points == reference_points);
    end
  end

endmodule
