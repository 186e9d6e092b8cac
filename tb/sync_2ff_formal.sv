// ===========================================================================
// sync_2ff_formal.sv : formal model of sync_2ff with a late first stage
// ===========================================================================

// Stands in for rtl/sync_2ff.sv in the free-ratio proofs. When the input has
// just changed, the first stage may keep its old value for one more edge, as
// a metastable flop that resolves the wrong way. It never does so for two
// edges in a row, so a level that is held is seen at most one edge late.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] late;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] hold;

  assign hold = late & (d ^ stage1) & ~held;

  always_ff @(posedge clk) begin
    held   <= hold;
    stage1 <= (hold & stage1) | (~hold & d);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
