// ===========================================================================
// spec_product.sv : products against the code spectrum, spectrum bytes
// ===========================================================================

module spec_product (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // product pass
  input  logic             in_valid,
  input  logic [63:0]      spectrum_word,
  input  logic [3:0][31:0] scaled,
  output logic [3:0][31:0] product_points,

  // code transform output
  input  logic             code_valid,
  input  logic [3:0][31:0] code_points,
  output logic [63:0]      code_word
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [7:0] spectrum_byte(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd4) >>> 3;
    if (rounded > 17'sd127) begin
      return 8'h7f;
    end else if (rounded < -17'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Spectrum bytes
  // ---------------------------------------------------------------------------

  // The butterfly output changes in every pass cycle, and only the code
  // transform's write-back takes the bytes, so the points are held at zero
  // outside it.
  logic [3:0][31:0] code_operand;

  assign code_operand = code_valid ? code_points : '0;

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      code_word[16*leg +: 8]     = spectrum_byte(code_operand[leg][15:0]);
      code_word[16*leg + 8 +: 8] = spectrum_byte(code_operand[leg][31:16]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic valid_spectrum;
  logic valid_multiply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_spectrum <= 1'b0;
      valid_multiply <= 1'b0;
    end else begin
      valid_spectrum <= in_valid;
      valid_multiply <= valid_spectrum;
    end
  end

  // ---------------------------------------------------------------------------
  // Spectrum register
  // ---------------------------------------------------------------------------

  // A second register after the capture at the memory pins, so that the
  // product sees a local copy of the word.
  logic        spectrum_clk;
  logic [63:0] spectrum;

  clock_gate u_spectrum_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (spectrum_clk)
  );

  always_ff @(posedge spectrum_clk) begin
    spectrum <= spectrum_word;
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------

  // The scaled points change in every pass cycle, so they are held at zero
  // while the multiply registers are closed. The hold sits on the operand
  // from the butterfly's scale register, never inside its multiplier paths.
  logic [3:0][31:0]   operand;
  logic signed [15:0] z_real [4];
  logic signed [15:0] z_imag [4];
  logic signed [7:0]  c_real [4];
  logic signed [7:0]  c_imag [4];

  assign operand = valid_spectrum ? scaled : '0;

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      z_real[leg] = operand[leg][15:0];
      z_imag[leg] = operand[leg][31:16];
      c_real[leg] = spectrum[16*leg +: 8];
      c_imag[leg] = spectrum[16*leg + 8 +: 8];
    end
  end

  logic               multiply_clk;
  logic signed [23:0] real_by_real [4];
  logic signed [23:0] imag_by_imag [4];
  logic signed [23:0] imag_by_real [4];
  logic signed [23:0] real_by_imag [4];

  clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (valid_spectrum),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      real_by_real[leg] <= z_real[leg] * c_real[leg];
      imag_by_imag[leg] <= z_imag[leg] * c_imag[leg];
      imag_by_real[leg] <= z_imag[leg] * c_real[leg];
      real_by_imag[leg] <= z_real[leg] * c_imag[leg];
    end
  end

  // ---------------------------------------------------------------------------
  // Conjugate sums
  // ---------------------------------------------------------------------------

  logic               combine_clk;
  logic signed [24:0] p_real [4];
  logic signed [24:0] p_imag [4];

  clock_gate u_combine_gate (
    .clk     (clk),
    .en      (valid_multiply),
    .test_en (scan_en),
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      p_real[leg] <= 25'(real_by_real[leg]) + 25'(imag_by_imag[leg]);
      p_imag[leg] <= 25'(imag_by_real[leg]) - 25'(real_by_imag[leg]);
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      product_points[leg] = {saturate16((p_imag[leg] + 25'sd1) >>> 1), saturate16((p_real[leg] + 25'sd1) >>> 1)};
    end
  end

endmodule
