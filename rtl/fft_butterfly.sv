// ===========================================================================
// fft_butterfly.sv : radix-4 butterfly, scaling, three twiddle multipliers
// ===========================================================================

module fft_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             inverse,
  input  logic             product,
  input  logic [3:0][31:0] legs,

  input  logic [2:0][19:0] twiddles,
  input  logic             bypass,

  output logic [3:0][31:0] scaled,
  input  logic [3:0][31:0] product_points,

  output logic [3:0][31:0] out_points
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic valid_sum;
  logic valid_layer;
  logic valid_scale;
  logic valid_multiply;
  logic valid_combine;
  logic inverse_sum;
  logic product_sum;
  logic product_layer;
  logic product_scale;
  logic product_multiply;
  logic product_combine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum        <= 1'b0;
      valid_layer      <= 1'b0;
      valid_scale      <= 1'b0;
      valid_multiply   <= 1'b0;
      valid_combine    <= 1'b0;
      inverse_sum      <= 1'b0;
      product_sum      <= 1'b0;
      product_layer    <= 1'b0;
      product_scale    <= 1'b0;
      product_multiply <= 1'b0;
      product_combine  <= 1'b0;
    end else begin
      valid_sum        <= in_valid;
      valid_layer      <= valid_sum;
      valid_scale      <= valid_layer;
      valid_multiply   <= valid_scale;
      valid_combine    <= valid_multiply;
      inverse_sum      <= inverse;
      product_sum      <= product;
      product_layer    <= product_sum;
      product_scale    <= product_layer;
      product_multiply <= product_scale;
      product_combine  <= product_multiply;
    end
  end

  // ---------------------------------------------------------------------------
  // First add layer
  // ---------------------------------------------------------------------------

  logic signed [15:0] a_real [4];
  logic signed [15:0] a_imag [4];

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      a_real[leg] = legs[leg][15:0];
      a_imag[leg] = legs[leg][31:16];
    end
  end

  logic               sum_clk;
  logic signed [16:0] s_real [4];
  logic signed [16:0] s_imag [4];

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s_real[0] <= 17'(a_real[0]) + 17'(a_real[2]);
    s_imag[0] <= 17'(a_imag[0]) + 17'(a_imag[2]);
    s_real[1] <= 17'(a_real[0]) - 17'(a_real[2]);
    s_imag[1] <= 17'(a_imag[0]) - 17'(a_imag[2]);
    s_real[2] <= 17'(a_real[1]) + 17'(a_real[3]);
    s_imag[2] <= 17'(a_imag[1]) + 17'(a_imag[3]);
    s_real[3] <= 17'(a_real[1]) - 17'(a_real[3]);
    s_imag[3] <= 17'(a_imag[1]) - 17'(a_imag[3]);
  end

  // ---------------------------------------------------------------------------
  // Second add layer
  // ---------------------------------------------------------------------------

  // Legs 1 and 3 take s1 - j*s3 and s1 + j*s3, swapped in the inverse direction.
  logic signed [17:0] minus_real;
  logic signed [17:0] minus_imag;
  logic signed [17:0] plus_real;
  logic signed [17:0] plus_imag;

  assign minus_real = 18'(s_real[1]) + 18'(s_imag[3]);
  assign minus_imag = 18'(s_imag[1]) - 18'(s_real[3]);
  assign plus_real  = 18'(s_real[1]) - 18'(s_imag[3]);
  assign plus_imag  = 18'(s_imag[1]) + 18'(s_real[3]);

  logic               layer_clk;
  logic signed [17:0] y_real [4];
  logic signed [17:0] y_imag [4];

  clock_gate u_layer_gate (
    .clk     (clk),
    .en      (valid_sum),
    .test_en (scan_en),
    .gclk    (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    y_real[0] <= 18'(s_real[0]) + 18'(s_real[2]);
    y_imag[0] <= 18'(s_imag[0]) + 18'(s_imag[2]);
    y_real[2] <= 18'(s_real[0]) - 18'(s_real[2]);
    y_imag[2] <= 18'(s_imag[0]) - 18'(s_imag[2]);
    y_real[1] <= inverse_sum ? plus_real : minus_real;
    y_imag[1] <= inverse_sum ? plus_imag : minus_imag;
    y_real[3] <= inverse_sum ? minus_real : plus_real;
    y_imag[3] <= inverse_sum ? minus_imag : plus_imag;
  end

  // ---------------------------------------------------------------------------
  // Quarter scale
  // ---------------------------------------------------------------------------

  logic scale_clk;

  clock_gate u_scale_gate (
    .clk     (clk),
    .en      (valid_layer),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      scaled[leg] <= {saturate16((19'(y_imag[leg]) + 19'sd2) >>> 2), saturate16((19'(y_real[leg]) + 19'sd2) >>> 2)};
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle multipliers
  // ---------------------------------------------------------------------------

  // A unity twiddle is not representable in 10 bits, so a bypassed leg
  // passes z * 512 and the rounding stage returns z exactly.
  logic signed [15:0] z_real [4];
  logic signed [15:0] z_imag [4];
  logic signed [9:0]  w_real [3];
  logic signed [9:0]  w_imag [3];

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      z_real[leg] = scaled[leg][15:0];
      z_imag[leg] = scaled[leg][31:16];
    end
    for (int leg = 0; leg < 3; leg++) begin
      w_real[leg] = twiddles[leg][9:0];
      w_imag[leg] = twiddles[leg][19:10];
    end
  end

  logic               multiply_clk;
  logic signed [25:0] real_by_real [3];
  logic signed [25:0] imag_by_imag [3];
  logic signed [25:0] real_by_imag [3];
  logic signed [25:0] imag_by_real [3];
  logic [31:0]        unity_multiply;

  clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (valid_scale & ~product_scale),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int leg = 0; leg < 3; leg++) begin
      if (bypass) begin
        real_by_real[leg] <= 26'(z_real[leg+1]) <<< 9;
        imag_by_imag[leg] <= 26'sd0;
        real_by_imag[leg] <= 26'sd0;
        imag_by_real[leg] <= 26'(z_imag[leg+1]) <<< 9;
      end else begin
        real_by_real[leg] <= z_real[leg+1] * w_real[leg];
        imag_by_imag[leg] <= z_imag[leg+1] * w_imag[leg];
        real_by_imag[leg] <= z_real[leg+1] * w_imag[leg];
        imag_by_real[leg] <= z_imag[leg+1] * w_real[leg];
      end
    end
    unity_multiply <= scaled[0];
  end

  // ---------------------------------------------------------------------------
  // Complex sums
  // ---------------------------------------------------------------------------

  logic               combine_clk;
  logic signed [26:0] p_real [3];
  logic signed [26:0] p_imag [3];
  logic [31:0]        unity_combine;

  clock_gate u_combine_gate (
    .clk     (clk),
    .en      (valid_multiply & ~product_multiply),
    .test_en (scan_en),
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    for (int leg = 0; leg < 3; leg++) begin
      p_real[leg] <= 27'(real_by_real[leg]) - 27'(imag_by_imag[leg]);
      p_imag[leg] <= 27'(real_by_imag[leg]) + 27'(imag_by_real[leg]);
    end
    unity_combine <= unity_multiply;
  end

  // ---------------------------------------------------------------------------
  // Rounding and output
  // ---------------------------------------------------------------------------

  logic signed [27:0] round_real [3];
  logic signed [27:0] round_imag [3];

  always_comb begin
    for (int leg = 0; leg < 3; leg++) begin
      round_real[leg] = (28'(p_real[leg]) + 28'sd256) >>> 9;
      round_imag[leg] = (28'(p_imag[leg]) + 28'sd256) >>> 9;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (valid_combine),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (product_combine) begin
      out_points <= product_points;
    end else begin
      out_points[0] <= unity_combine;
      for (int leg = 1; leg < 4; leg++) begin
        out_points[leg] <= {saturate16(19'(round_imag[leg-1])), saturate16(19'(round_real[leg-1]))};
      end
    end
  end

endmodule
