// ===========================================================================
// sram_access_probe.sv : SRAM port state at every clock rise
// ===========================================================================

// The power analysis keeps one duty per pin, so the joint state of MEN, WEN
// and REN that selects each access energy is recorded here instead. Every
// macro port writes one line per rising edge of its clock into the file
// named by +sram_access=FILE.

package sram_access_record;

  int    file = 0;
  int    ports = 0;
  string path;

  function automatic int open_port(string name);
    if (file == 0) begin
      if (!$value$plusargs("sram_access=%s", path))
        return -1;
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "sram_access_probe: cannot open %s", path);
    end
    ports++;
    $fdisplay(file, "port %0d %s", ports, name);
    return ports;
  endfunction

endpackage

module sram_access_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  timeunit 1ps;
  timeprecision 1ps;

  int port = -1;

  initial port = sram_access_record::open_port($sformatf("%m"));

  // Pins as they stood before the edge, clear of the zero-delay race with
  // registers that the same edge updates
  clocking sample @(posedge clk);
    input #1step men, wen, ren;
  endclocking

  always @(sample)
    if (port > 0)
      $fdisplay(sram_access_record::file, "%0d %0d %b%b%b", port, $time, sample.men, sample.wen, sample.ren);

endmodule

// Every port of the kit's memories
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_probe u_access_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_probe u_access_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_probe u_access_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_access_probe u_access_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_access_probe u_access_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
