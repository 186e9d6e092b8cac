// =============================================================================
// reset_x_tb.sv : control outputs known after the shortest resets
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD  = 8.51;
    localparam real HCLK_PERIOD = 20.0;
    localparam real HCLK_PHASE  = 3.3;
    localparam int  RUN_CYCLES  = 200;

    // -------------------------------------------------------------------------
    // Netlist
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n;
    logic        hresetn;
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
        .rst_n      (rst_n),
        .hresetn    (hresetn),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out),
        .smp_tvalid (1'b0),
        .smp_tdata  (16'h0000),
        .pk_tvalid  (pk_tvalid),
        .pk_tlast   (pk_tlast),
        .pk_tdata   (pk_tdata),
        .pk_tready  (1'b1),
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

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Every flop starts unknown. Each reset is held low for its minimum of
    // four cycles of its own clock and released at a falling edge. A length
    // of zero leaves it high.
    int   reset_cycles;
    logic clk_released = 1'b0;
    logic hclk_released = 1'b0;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = 4;
        end
        rst_n = reset_cycles == 0;
        hresetn = reset_cycles == 0;
        fork
            begin
                repeat (reset_cycles) @(posedge clk);
                #(CLK_PERIOD / 2);
                rst_n = 1'b1;
                clk_released = 1'b1;
            end
            begin
                repeat (reset_cycles) @(posedge hclk);
                #(HCLK_PERIOD / 2);
                hresetn = 1'b1;
                hclk_released = 1'b1;
            end
        join
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Outputs are read at the falling edge of their clock, after both resets
    // have been released.
    int    clk_checks = 0;
    int    hclk_checks = 0;
    int    unknown = 0;
    string fault = "";

    task automatic note(string name, logic value);
        if ($isunknown(value)) begin
            unknown++;
            if (fault == "") begin
                fault = $sformatf("%s is %b at %0.2f ns", name, value, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (clk_released && hclk_released) begin
            clk_checks++;
            note("pk_tvalid", pk_tvalid);
            note("pk_tlast", pk_tlast);
        end
    end

    always @(negedge hclk) begin
        if (clk_released && hclk_released) begin
            hclk_checks++;
            note("hreadyout", hreadyout);
            note("hresp", hresp);
            note("irq_done", irq_done);
        end
    end

    initial begin
        wait (clk_released && hclk_released);
        repeat (RUN_CYCLES) @(posedge clk);
        #(CLK_PERIOD);
        if (unknown > 0 || clk_checks == 0 || hclk_checks == 0) begin
            $display("FAIL reset_x %0d unknown samples, first: %s", unknown, fault);
            $error("control output unknown after reset");
        end else begin
            $display("PASS reset_x pk_tvalid, pk_tlast, hreadyout, hresp and irq_done known at %0d clk and %0d hclk edges after resets of %0d cycles",
                     clk_checks, hclk_checks, reset_cycles);
        end
        $finish;
    end

endmodule
