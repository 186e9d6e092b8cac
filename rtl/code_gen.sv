// ===========================================================================
// code_gen.sv : uplink long scrambling code, two chips a cycle
// ===========================================================================

module code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seed_load,
  input  logic [23:0] code_number,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] target_chip,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ready,

  input  logic        step,
  output logic [1:0]  chip_i_neg,
  output logic [1:0]  chip_q_neg
);

  localparam int          DEGREE    = 25;
  localparam int          FAST_STEP = 8;
  localparam logic [14:0] LAST_PAIR = 15'd19199;

  // ---------------------------------------------------------------------------
  // Sequence advance
  // ---------------------------------------------------------------------------

  // State bit k holds element i+k of the sequence at position i. The
  // elements past the window follow from the recursion.
  function automatic logic [DEGREE-1:0] advance_x(input logic [DEGREE-1:0] state, input logic [5:0] steps);
    logic [DEGREE+FAST_STEP-1:0] sequence_bits;
    sequence_bits[DEGREE-1:0] = state;
    for (int i = DEGREE; i < DEGREE + FAST_STEP; i++) begin
      sequence_bits[i] = sequence_bits[i-25] ^ sequence_bits[i-22];
    end
    return sequence_bits[steps +: DEGREE];
  endfunction

  function automatic logic [DEGREE-1:0] advance_y(input logic [DEGREE-1:0] state, input logic [5:0] steps);
    logic [DEGREE+FAST_STEP-1:0] sequence_bits;
    sequence_bits[DEGREE-1:0] = state;
    for (int i = DEGREE; i < DEGREE + FAST_STEP; i++) begin
      sequence_bits[i] = sequence_bits[i-25] ^ sequence_bits[i-24] ^ sequence_bits[i-23] ^ sequence_bits[i-22];
    end
    return sequence_bits[steps +: DEGREE];
  endfunction

  logic [DEGREE-1:0] x_state;
  logic [DEGREE-1:0] y_state;
  logic [DEGREE-1:0] x_step;
  logic [DEGREE-1:0] y_step;
  logic [DEGREE-1:0] x_fast;
  logic [DEGREE-1:0] y_fast;
  logic [DEGREE-1:0] x_initial;
  logic [DEGREE-1:0] y_initial;

  assign x_step    = advance_x(x_state, 6'd2);
  assign y_step    = advance_y(y_state, 6'd2);
  assign x_fast    = advance_x(x_state, 6'(FAST_STEP));
  assign y_fast    = advance_y(y_state, 6'(FAST_STEP));
  assign x_initial = {1'b1, code_number};
  assign y_initial = {DEGREE{1'b1}};

  // ---------------------------------------------------------------------------
  // Position
  // ---------------------------------------------------------------------------

  // The position counts chip pairs. The target is a multiple of 256 chips, so
  // its upper byte is all that is kept.
  logic [14:0] pair;
  logic [14:0] pair_forward;
  logic [7:0]  target_block;
  logic        forwarding;
  logic        positioned;
  logic        arrived;
  logic        wrap;

  assign pair_forward = pair + 15'd4;
  assign arrived      = pair_forward == {target_block, 7'd0};
  assign wrap         = pair == LAST_PAIR;

  // state bank
  logic state_clk;
  logic advance;

  assign advance = seed_load | forwarding | (positioned & step);

  clock_gate u_state_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state      <= '0;
      y_state      <= '0;
      pair         <= 15'd0;
      target_block <= 8'd0;
      forwarding   <= 1'b0;
      positioned   <= 1'b0;
    end else if (seed_load) begin
      x_state      <= x_initial;
      y_state      <= y_initial;
      pair         <= 15'd0;
      target_block <= target_chip[15:8];
      forwarding   <= target_chip[15:8] != 8'd0;
      positioned   <= target_chip[15:8] == 8'd0;
    end else if (forwarding) begin
      x_state <= x_fast;
      y_state <= y_fast;
      pair    <= pair_forward;
      if (arrived) begin
        forwarding <= 1'b0;
        positioned <= 1'b1;
      end
    end else if (positioned && step) begin
      // frame restart after chip 38,399
      if (wrap) begin
        x_state <= x_initial;
        y_state <= y_initial;
        pair    <= 15'd0;
      end else begin
        x_state <= x_step;
        y_state <= y_step;
        pair    <= pair + 15'd1;
      end
    end
  end

  assign ready = positioned & ~seed_load;

  // ---------------------------------------------------------------------------
  // Chips
  // ---------------------------------------------------------------------------

  // The second sequence is the first shifted by 16,777,232 chips, taken from
  // fixed taps of both registers at the even chip of the pair.
  logic [1:0] z1;
  logic       z2;

  assign z1[0] = x_state[0] ^ y_state[0];
  assign z1[1] = x_state[1] ^ y_state[1];
  assign z2    = x_state[4] ^ x_state[7] ^ x_state[18] ^ y_state[4] ^ y_state[6] ^ y_state[17];

  assign chip_i_neg    = z1;
  assign chip_q_neg[0] = z1[0] ^ z2;
  assign chip_q_neg[1] = ~(z1[1] ^ z2);

endmodule
