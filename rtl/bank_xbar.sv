// ===========================================================================
// bank_xbar.sv : bank mapping, 4x4 read and write crossbars
// ===========================================================================

module bank_xbar (
  input  logic             clk,
  input  logic             engine_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // transform reads
  input  logic             rd_valid,
  input  logic             rd_padding,
  input  logic [1:0]       rd_rotate,
  input  logic [3:0][7:0]  rd_words,

  // bank read ports
  output logic [3:0]       bank_rd_en,
  output logic [3:0][7:0]  bank_rd_addr,
  input  logic [3:0][31:0] bank_rd_data,

  // butterfly legs
  output logic [3:0][31:0] legs,

  // transform writes
  input  logic             wr_valid,
  input  logic [1:0]       wr_rotate,
  input  logic [3:0][7:0]  wr_words,
  input  logic [3:0][31:0] wr_points,

  // loads, four consecutive points
  input  logic             load_valid,
  input  logic             load_padding,
  input  logic [7:0]       load_index,
  input  logic [3:0][31:0] load_points,

  // bank write ports
  output logic [3:0]       bank_wr_en,
  output logic [3:0][7:0]  bank_wr_addr,
  output logic [3:0][31:0] bank_wr_data
);

  // ---------------------------------------------------------------------------
  // Read address rotation
  // ---------------------------------------------------------------------------

  // The read side runs on the engine clock. The write side stays on clk,
  // because loads write the banks while the engine is stopped.

  // Leg m lies in bank (s + m) mod 4, so bank b serves leg (b - s) mod 4.
  // A bank whose leg is padding is not read, and its address holds.
  logic       address_clk;
  logic [3:0] bank_read;
  logic [1:0] rotate_issue;
  logic [1:0] rotate_read;
  logic [1:0] rotate_out;
  logic       padding_issue;
  logic       padding_read;
  logic       padding_out;
  logic       valid_out;
  logic       valid_legs;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] leg;
      leg             = 2'(bank) - rd_rotate;
      bank_read[bank] = rd_valid & ~(rd_padding & leg[1]);
    end
  end

  clock_gate u_address_gate (
    .clk     (engine_clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank]) begin
        bank_rd_addr[bank] <= rd_words[2'(bank) - rd_rotate];
      end
    end
    rotate_issue  <= rd_rotate;
    padding_issue <= rd_padding;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en   <= 4'd0;
      valid_out    <= 1'b0;
      valid_legs   <= 1'b0;
      rotate_read  <= 2'd0;
      padding_read <= 1'b0;
    end else begin
      bank_rd_en   <= bank_read;
      valid_out    <= |bank_rd_en;
      valid_legs   <= valid_out;
      rotate_read  <= rotate_issue;
      padding_read <= padding_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank output registers
  // ---------------------------------------------------------------------------

  // Loaded straight from the SRAM pins, with the enable on the clock.
  logic              out_clk;
  logic [3:0][31:0]  bank_out;

  clock_gate u_out_gate (
    .clk     (engine_clk),
    .en      (valid_out),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bank_out    <= bank_rd_data;
    rotate_out  <= rotate_read;
    padding_out <= padding_read;
  end

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------

  logic legs_clk;

  clock_gate u_legs_gate (
    .clk     (engine_clk),
    .en      (valid_legs),
    .test_en (scan_en),
    .gclk    (legs_clk)
  );

  // The padding legs' banks were not read, so the legs are loaded with zero.
  always_ff @(posedge legs_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      if (padding_out && leg >= 2) begin
        legs[leg] <= '0;
      end else begin
        legs[leg] <= bank_out[2'(leg) + rotate_out];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write crossbar
  // ---------------------------------------------------------------------------

  // A load writes point 4i + m as leg m at word i of every bank. The zero
  // half of the code block is never read, so it is not written.
  logic [1:0]       load_rotate;
  logic [1:0]       write_rotate;
  logic [3:0][7:0]  write_words;
  logic [3:0][31:0] write_points;
  logic             write_valid;
  logic             write_clk;

  assign load_rotate  = load_index[1:0] + load_index[3:2] + load_index[5:4] + load_index[7:6];
  assign write_rotate = load_valid ? load_rotate : wr_rotate;
  assign write_words  = load_valid ? {4{load_index}} : wr_words;
  assign write_points = load_valid ? load_points : wr_points;
  assign write_valid  = (load_valid & ~load_padding) | wr_valid;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_addr[bank] <= write_words[2'(bank) - write_rotate];
      bank_wr_data[bank] <= write_points[2'(bank) - write_rotate];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= 4'd0;
    end else begin
      bank_wr_en <= {4{write_valid}};
    end
  end

endmodule
