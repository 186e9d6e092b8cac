// ===========================================================================
// fft_ctrl.sv : transform pass sequencing, bank addresses, twiddle index
// ===========================================================================

module fft_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [1:0]      kind,
  input  logic            abort,
  output logic            busy,
  output logic            reads_done,
  output logic            done,
  output logic            active,

  // bank reads, registered by the crossbar
  output logic            rd_valid,
  output logic            rd_padding,
  output logic [1:0]      rd_rotate,
  output logic [3:0][7:0] rd_words,

  // butterfly and twiddles
  output logic            bfly_valid,
  output logic            bfly_inverse,
  output logic            bfly_product,
  output logic [7:0]      twiddle_exponent,

  // spectrum and product
  output logic            spec_read,
  output logic [7:0]      spec_read_index,
  output logic            product_valid,
  output logic            spec_write,
  output logic [7:0]      spec_write_index,

  // coherent sums
  output logic            coh_read,
  output logic [7:0]      coh_read_index,
  output logic            coh_write,
  output logic [7:0]      coh_write_index,

  // bank writes, registered by the crossbar
  output logic            wr_valid,
  output logic [1:0]      wr_rotate,
  output logic [3:0][7:0] wr_words
);

  localparam logic [1:0] KIND_CODE    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;

  localparam logic [2:0] LAST_PASS  = 3'd4;
  localparam logic [8:0] LAST_ISSUE = 9'd255;
  localparam logic [8:0] PASS_END   = 9'd266;
  localparam int         DEPTH      = 10;
  localparam logic [3:0] DRAIN      = 4'd11;

  // ---------------------------------------------------------------------------
  // Address helpers
  // ---------------------------------------------------------------------------

  // Word of leg m: the butterfly index k with m inserted as the pass digit,
  // less the two low address bits.
  function automatic logic [7:0] leg_word(input logic [7:0] index, input logic [2:0] position, input logic [1:0] leg);
    case (position)
      3'd0:    return index;
      3'd1:    return {index[7:2], leg};
      3'd2:    return {index[7:4], leg, index[3:2]};
      3'd3:    return {index[7:6], leg, index[5:2]};
      default: return {leg, index[7:2]};
    endcase
  endfunction

  function automatic logic [1:0] digit_sum(input logic [7:0] index);
    return index[1:0] + index[3:2] + index[5:4] + index[7:6];
  endfunction

  function automatic logic [2:0] pass_digit(input logic [2:0] pass, input logic inverse);
    return inverse ? pass : 3'd4 - pass;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass counter
  // ---------------------------------------------------------------------------

  logic [2:0] pass;
  logic [8:0] count;
  logic [1:0] held_kind;
  logic       inverse;
  logic       issue;

  assign inverse    = held_kind == KIND_INVERSE;
  assign issue      = busy & ~count[8];
  assign reads_done = busy & (pass == LAST_PASS) & (count == LAST_ISSUE);
  assign done       = busy & (pass == LAST_PASS) & (count == PASS_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      pass      <= 3'd0;
      count     <= 9'd0;
      held_kind <= KIND_CODE;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy      <= 1'b1;
      pass      <= 3'd0;
      count     <= 9'd0;
      held_kind <= kind;
    end else if (busy) begin
      if (count == PASS_END) begin
        count <= 9'd0;
        pass  <= pass + 3'd1;
        if (pass == LAST_PASS) begin
          busy <= 1'b0;
        end
      end else begin
        count <= count + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine clock request
  // ---------------------------------------------------------------------------

  // The engine clock runs while busy and for DRAIN cycles after the last
  // issue. Busy alone covers a pass that ends, but an abort clears busy and
  // the tags while the butterfly and crossbar stages still hold valid bits.
  // The counter changes only in cycles in which it keeps the clock running.
  logic [3:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else if (issue) begin
      drain <= DRAIN;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign active = busy | (drain != 4'd0);

  // ---------------------------------------------------------------------------
  // Read addresses
  // ---------------------------------------------------------------------------

  logic [2:0] read_position;

  assign read_position = pass_digit(pass, inverse);
  assign rd_valid      = issue;
  assign rd_rotate     = digit_sum(count[7:0]);

  // Legs 2 and 3 of the code transform's first pass are points 512 to 1,023,
  // the zero half of the code block, so they are not read.
  assign rd_padding    = (held_kind == KIND_CODE) & (pass == 3'd0);

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      rd_words[leg] = leg_word(count[7:0], read_position, 2'(leg));
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly tags
  // ---------------------------------------------------------------------------

  // Tag h is the butterfly whose bank read address is h cycles old.
  logic [DEPTH-1:0]      tag_valid;
  logic [DEPTH-1:0][2:0] tag_pass;
  logic [DEPTH-1:0][7:0] tag_index;
  logic                  tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (abort) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], issue};
    end
  end

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (busy | (|tag_valid)),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_pass  <= {tag_pass[DEPTH-2:0], pass};
    tag_index <= {tag_index[DEPTH-2:0], count[7:0]};
  end

  // last-pass butterflies at the stages that serve other units
  logic last_spectrum;
  logic last_butterfly;
  logic last_product;
  logic last_coherent;
  logic last_write;

  assign last_spectrum  = tag_valid[2] & (tag_pass[2] == LAST_PASS);
  assign last_butterfly = tag_valid[3] & (tag_pass[3] == LAST_PASS);
  assign last_product   = tag_valid[5] & (tag_pass[5] == LAST_PASS);
  assign last_coherent  = tag_valid[6] & (tag_pass[6] == LAST_PASS);
  assign last_write     = tag_valid[9] & (tag_pass[9] == LAST_PASS);

  // ---------------------------------------------------------------------------
  // Butterfly and twiddle controls
  // ---------------------------------------------------------------------------

  // Forward exponent k * 4^p, inverse the digit-reversed k times 4^p, both
  // modulo 256. The last pass has exponent 0 in both directions.
  logic [7:0] exponent_index;
  logic [7:0] reversed_index;
  logic [3:0] exponent_shift;

  assign exponent_index   = inverse ? reversed_index : tag_index[3];
  assign reversed_index   = {tag_index[3][1:0], tag_index[3][3:2], tag_index[3][5:4], tag_index[3][7:6]};
  assign exponent_shift   = {tag_pass[3], 1'b0};
  assign twiddle_exponent = exponent_index << exponent_shift;

  assign bfly_valid   = tag_valid[3];
  assign bfly_inverse = inverse;
  assign bfly_product = last_butterfly & (held_kind == KIND_FORWARD);

  // ---------------------------------------------------------------------------
  // Last-pass requests
  // ---------------------------------------------------------------------------

  assign spec_read        = last_spectrum & (held_kind == KIND_FORWARD);
  assign spec_read_index  = tag_index[2];
  assign product_valid    = last_product & (held_kind == KIND_FORWARD);
  assign spec_write       = last_write & (held_kind == KIND_CODE);
  assign spec_write_index = tag_index[9];

  assign coh_read         = last_coherent & (held_kind == KIND_INVERSE);
  assign coh_read_index   = tag_index[6];
  assign coh_write        = last_write & (held_kind == KIND_INVERSE);
  assign coh_write_index  = tag_index[9];

  // ---------------------------------------------------------------------------
  // Write addresses
  // ---------------------------------------------------------------------------

  logic [2:0] write_position;

  assign write_position = pass_digit(tag_pass[9], inverse);
  assign wr_valid       = tag_valid[9] & ~(last_write & (held_kind != KIND_FORWARD));
  assign wr_rotate      = digit_sum(tag_index[9]);

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      wr_words[leg] = leg_word(tag_index[9], write_position, 2'(leg));
    end
  end

endmodule
