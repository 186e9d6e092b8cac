// ===========================================================================
// ahb_regs.sv : AHB-Lite slave and register file
// ===========================================================================

module ahb_regs #(
  parameter int PEAK_DEPTH = 16
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // bus
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq_done,

  // crossings
  output logic        start,
  output logic [23:0] cfg_code,
  output logic [2:0]  cfg_coh_len_m1,
  output logic [3:0]  cfg_ncoh_len_m1,
  output logic [7:0]  cfg_pilot,
  output logic [6:0]  cfg_tag,
  input  logic        busy,
  input  logic        creset,
  input  logic        overrun_seen,
  input  logic        done_set,
  input  logic        done_ok,
  input  logic [12:0] held_segment,
  input  logic [12:0] held_transform
);

  localparam logic [5:0] ADDR_START  = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_CODE   = 6'h02;
  localparam logic [5:0] ADDR_SEARCH = 6'h03;
  localparam logic [5:0] ADDR_PILOT  = 6'h04;
  localparam logic [5:0] ADDR_PERF   = 6'h05;
  localparam logic [5:0] ADDR_INFO   = 6'h06;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  // Every transfer acts on a whole word, so size and the byte offset are not
  // decoded.
  logic       transfer;
  logic [5:0] word;
  logic       config_target;
  logic       refused;

  assign transfer      = hsel & hready & htrans[1];
  assign word          = haddr[7:2];
  assign config_target = (word == ADDR_CODE) | (word == ADDR_SEARCH) | (word == ADDR_PILOT);
  assign refused       = transfer & hwrite & (((word == ADDR_START) & (busy | creset)) | (config_target & busy));
  assign start         = transfer & hwrite & (word == ADDR_START) & ~busy & ~creset;

  logic       data_valid;
  logic       data_write;
  logic [5:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_word    <= 6'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid   <= transfer;
      error_first  <= refused;
      error_second <= error_first;
      if (transfer) begin
        data_write <= hwrite;
        data_word  <= word;
      end
    end
  end

  assign hreadyout = ~error_first;
  assign hresp     = error_first | error_second;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // A refused write is in its first error cycle during its data phase, so
  // error_first also blocks its update.
  logic commit;
  logic done;
  logic ok;
  logic config_write;
  logic config_clk;

  assign commit       = data_valid & data_write & ~error_first;
  assign config_write = commit & ((data_word == ADDR_CODE) | (data_word == ADDR_SEARCH) | (data_word == ADDR_PILOT));

  clock_gate u_config_gate (
    .clk     (hclk),
    .en      (config_write),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_code        <= 24'd0;
      cfg_coh_len_m1  <= 3'd0;
      cfg_ncoh_len_m1 <= 4'd0;
      cfg_pilot       <= 8'd0;
      cfg_tag         <= 7'd0;
    end else if (commit) begin
      if (data_word == ADDR_CODE) begin
        cfg_code <= hwdata[23:0];
      end
      if (data_word == ADDR_SEARCH) begin
        cfg_coh_len_m1  <= hwdata[2:0];
        cfg_ncoh_len_m1 <= hwdata[11:8];
        cfg_tag         <= hwdata[22:16];
      end
      if (data_word == ADDR_PILOT) begin
        cfg_pilot <= hwdata[7:0];
      end
    end
  end

  // The done event wins over a clear in the same cycle.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      done <= 1'b0;
      ok   <= 1'b0;
    end else if (done_set) begin
      done <= 1'b1;
      ok   <= done_ok;
    end else if (start || (commit && data_word == ADDR_STATUS && hwdata[1])) begin
      done <= 1'b0;
    end
  end

  assign irq_done = done;

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (data_word)
      ADDR_STATUS : read_value[4:0]   = {creset, overrun_seen, ok, done, busy};
      ADDR_CODE   : read_value[23:0]  = cfg_code;
      ADDR_SEARCH : read_value        = {9'd0, cfg_tag, 4'd0, cfg_ncoh_len_m1, 5'd0, cfg_coh_len_m1};
      ADDR_PILOT  : read_value[7:0]   = cfg_pilot;
      ADDR_PERF   : read_value        = {3'd0, held_transform, 3'd0, held_segment};
      ADDR_INFO   : read_value[5:0]   = 6'(PEAK_DEPTH);
      default     : read_value        = 32'd0;
    endcase
  end

  assign hrdata = (data_valid & ~data_write) ? read_value : 32'd0;

endmodule
