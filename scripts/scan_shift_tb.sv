// =============================================================================
// scan_shift_tb.sv : flush patterns through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  WALK   = 16;
    localparam real PERIOD = 40.0;

    // -------------------------------------------------------------------------
    // Netlist
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         pk_tvalid;
    wire         pk_tlast;
    wire  [39:0] pk_tdata;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq_done;

    nettle_pse dut (
        .clk        (clk),
        .hclk       (hclk),
        .rst_n      (1'b1),
        .hresetn    (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_tvalid (1'b0),
        .smp_tdata  (16'h0000),
        .pk_tvalid  (pk_tvalid),
        .pk_tlast   (pk_tlast),
        .pk_tdata   (pk_tdata),
        .pk_tready  (1'b0),
        .hsel       (1'b0),
        .haddr      (8'h00),
        .htrans     (2'b00),
        .hwrite     (1'b0),
        .hsize      (3'b010),
        .hwdata     (32'h0000_0000),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq_done   (irq_done)
    );

    // Both chain clocks run at the shift rate and in phase, since no chain
    // mixes them.
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) hclk = ~hclk;

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------

    int length [CHAINS];
    int parity [CHAINS];

    // A chain's length of alternating bits, then a walking one and a walking
    // zero, each in a field of WALK bits.
    function automatic logic pattern(int chain, int cycle);
        if (cycle < length[chain]) begin
            return cycle[0];
        end
        cycle -= length[chain];
        if (cycle < WALK) begin
            return cycle == 0;
        end
        cycle -= WALK;
        if (cycle < WALK) begin
            return cycle != 0;
        end
        return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    int    compared [CHAINS];
    int    mismatches [CHAINS];
    int    first_bad [CHAINS];
    int    cycles;
    int    failed;
    int    spare_flops;
    string lengths;
    string fault;

    initial begin
        cycles = 0;
        if (!$value$plusargs("spare_flops=%d", spare_flops)) begin
            $display("FAIL scan_shift no count of spare flops");
            $error("missing plusargs");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_parity%0d=%%d", chain), parity[chain]) ||
                length[chain] < 1) begin
                $display("FAIL scan_shift no length for chain %0d", chain);
                $error("missing plusargs");
                $finish;
            end
            cycles = (2 * length[chain] + 2 * WALK > cycles) ? 2 * length[chain] + 2 * WALK : cycles;
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_bad[chain] = -1;
        end

        // Before rising edge k the output holds what entered at edge k - length.
        #(PERIOD / 2 - PERIOD / 4);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int origin;
                origin = cycle - length[chain];
                if (origin >= 0 && origin < length[chain] + 2 * WALK) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern(chain, origin) ^ parity[chain][0])) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            #(PERIOD);
        end

        // Verdict
        failed = 0;
        lengths = "";
        fault = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths = {lengths, $sformatf(" %0d", length[chain])};
            if (mismatches[chain] > 0) begin
                failed++;
                if (fault == "") begin
                    fault = $sformatf("chain %0d: %0d of %0d bits wrong, first at shift %0d of length %0d",
                                      chain, mismatches[chain], compared[chain], first_bad[chain], length[chain]);
                end
            end
        end
        if (failed > 0) begin
            $display("FAIL scan_shift %0d chains wrong, %s", failed, fault);
            $error("scan shift failed");
        end else begin
            $display("PASS scan_shift 8 chains of lengths%s, %0d shifts, every bit at its scan_out, spare flops left out: %0d",
                     lengths, cycles, spare_flops);
        end
        $finish;
    end

endmodule
