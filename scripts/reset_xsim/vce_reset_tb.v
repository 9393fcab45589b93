// ----------------------------------------------------------------------
// vce_reset_tb.v
// Unknown control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 100fs

module vce_reset_tb;

    // The half period of clk_core is 6.0605 ns, so the precision is 100 fs.
    localparam real CORE_HALF    = 6.0605;
    localparam real CORE_PERIOD  = 2.0 * CORE_HALF;
    localparam real AXI_PERIOD   = 2.0 * CORE_PERIOD;
    localparam      RESET_CYCLES = 4;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    reg          clk_core    = 1'b0;
    reg          clk_axi     = 1'b0;
    reg          rst_core_n  = 1'b0;
    reg          rst_axi_n   = 1'b0;
    reg          pix0_valid  = 1'b0;
    reg  [59:0]  pix0_data   = 60'd0;
    reg          pix0_sol    = 1'b0;
    reg          pix0_sof    = 1'b0;
    reg          pix1_valid  = 1'b0;
    reg  [59:0]  pix1_data   = 60'd0;
    reg          pix1_sol    = 1'b0;
    reg          pix1_sof    = 1'b0;
    reg          pkt_ready   = 1'b1;
    reg          axi_awvalid = 1'b0;
    reg  [11:0]  axi_awaddr  = 12'd0;
    reg          axi_wvalid  = 1'b0;
    reg  [31:0]  axi_wdata   = 32'd0;
    reg  [3:0]   axi_wstrb   = 4'd0;
    reg          axi_bready  = 1'b1;
    reg          axi_arvalid = 1'b0;
    reg  [11:0]  axi_araddr  = 12'd0;
    reg          axi_rready  = 1'b1;
    reg          scan_mode   = 1'b0;
    reg          scan_en     = 1'b0;
    reg  [7:0]   scan_in     = 8'd0;

    wire         pix0_ready;
    wire         pix1_ready;
    wire         pkt_valid;
    wire [127:0] pkt_data;
    wire         pkt_sop;
    wire         pkt_eop;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire [1:0]   axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire [7:0]   scan_out;

    vce_top dut (
        .clk_core    (clk_core),
        .clk_axi     (clk_axi),
        .rst_core_n  (rst_core_n),
        .rst_axi_n   (rst_axi_n),
        .pix0_valid  (pix0_valid),
        .pix0_ready  (pix0_ready),
        .pix0_data   (pix0_data),
        .pix0_sol    (pix0_sol),
        .pix0_sof    (pix0_sof),
        .pix1_valid  (pix1_valid),
        .pix1_ready  (pix1_ready),
        .pix1_data   (pix1_data),
        .pix1_sol    (pix1_sol),
        .pix1_sof    (pix1_sof),
        .pkt_valid   (pkt_valid),
        .pkt_ready   (pkt_ready),
        .pkt_data    (pkt_data),
        .pkt_sop     (pkt_sop),
        .pkt_eop     (pkt_eop),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // Both resets are held for their minimum length only, and released at
    // the falling edge after the fourth rising edge of clk_core (the second
    // of clk_axi). Ready and valid outputs must stay low for two cycles of
    // their own clock after that.
    localparam real RELEASE_TIME  = RESET_CYCLES * CORE_PERIOD;
    localparam real CORE_HOLD_END = RELEASE_TIME + 2.0 * CORE_PERIOD;
    localparam real AXI_HOLD_END  = RELEASE_TIME + 2.0 * AXI_PERIOD;

    reg     trace;
    integer errors  = 0;
    integer samples = 0;
    integer unknown [0:3];

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("%t ns  ERROR  %0s", $realtime, message);
        end
    endtask

    task known;
        input [8*16-1:0] name;
        input            value;
        begin
            if (value !== 1'b0 && value !== 1'b1)
                fail({name, " is ", (value === 1'bz) ? "Z" : "X"});
        end
    endtask

    task low;
        input [8*16-1:0] name;
        input            value;
        begin
            if (value !== 1'b0)
                fail({name, " is high during reset or the two cycles after"});
        end
    endtask

    // Data may be unknown while its valid is low, but never while it is high
    task data_known;
        input [8*16-1:0] name;
        input integer    index;
        input            valid;
        input            has_unknown;
        begin
            if (has_unknown && valid === 1'b1)
                fail({name, " is unknown while its valid is high"});
            else if (has_unknown)
                unknown[index] = unknown[index] + 1;
        end
    endtask

    // The values a receiver captures at the rising edge that follows
    task sample;
        begin
            samples = samples + 1;
            if (trace)
                $display("%t ns  rst %b%b  pix_ready %b%b  pkt %b%b%b  axi %b%b%b%b%b  scan_out %b",
                         $realtime, rst_core_n, rst_axi_n, pix0_ready, pix1_ready,
                         pkt_valid, pkt_sop, pkt_eop, axi_awready, axi_wready,
                         axi_bvalid, axi_arready, axi_rvalid, scan_out);

            known("pix0_ready",  pix0_ready);
            known("pix1_ready",  pix1_ready);
            known("pkt_valid",   pkt_valid);
            known("pkt_sop",     pkt_sop);
            known("pkt_eop",     pkt_eop);
            known("axi_awready", axi_awready);
            known("axi_wready",  axi_wready);
            known("axi_bvalid",  axi_bvalid);
            known("axi_arready", axi_arready);
            known("axi_rvalid",  axi_rvalid);
            known("scan_out[0]", scan_out[0]);
            known("scan_out[1]", scan_out[1]);
            known("scan_out[2]", scan_out[2]);
            known("scan_out[3]", scan_out[3]);
            known("scan_out[4]", scan_out[4]);
            known("scan_out[5]", scan_out[5]);
            known("scan_out[6]", scan_out[6]);
            known("scan_out[7]", scan_out[7]);

            if ($realtime <= CORE_HOLD_END) begin
                low("pix0_ready", pix0_ready);
                low("pix1_ready", pix1_ready);
                low("pkt_valid",  pkt_valid);
            end

            if ($realtime <= AXI_HOLD_END) begin
                low("axi_awready", axi_awready);
                low("axi_wready",  axi_wready);
                low("axi_bvalid",  axi_bvalid);
                low("axi_arready", axi_arready);
                low("axi_rvalid",  axi_rvalid);
            end

            data_known("pkt_data",  0, pkt_valid,  ^pkt_data  === 1'bx);
            data_known("axi_bresp", 1, axi_bvalid, ^axi_bresp === 1'bx);
            data_known("axi_rdata", 2, axi_rvalid, ^axi_rdata === 1'bx);
            data_known("axi_rresp", 3, axi_rvalid, ^axi_rresp === 1'bx);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    integer cycles;
    integer cycle;
    reg     skip_reset;

    initial begin
        $timeformat(-9, 3, "", 10);
        for (cycle = 0; cycle < 4; cycle = cycle + 1)
            unknown[cycle] = 0;

        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 40;
        skip_reset = $test$plusargs("skip_reset");
        trace      = $test$plusargs("trace");

        // The bad-input run never asserts either reset
        if (skip_reset) begin
            rst_core_n = 1'b1;
            rst_axi_n  = 1'b1;
            $display("reset_xsim: resets are never asserted (+skip_reset)");
        end

        #(CORE_HALF);
        for (cycle = 0; cycle < RESET_CYCLES + cycles; cycle = cycle + 1) begin
            if (cycle > 0)
                sample;

            clk_core = 1'b1;
            clk_axi  = ~clk_axi;
            #(CORE_HALF);

            clk_core = 1'b0;
            if (cycle == RESET_CYCLES - 1) begin
                rst_core_n = 1'b1;
                rst_axi_n  = 1'b1;
            end
            #(CORE_HALF);
        end
        sample;

        // Final values
        $display("reset_xsim: at %t ns  pix0_ready %b  pix1_ready %b  pkt_valid %b  pkt_sop %b  pkt_eop %b",
                 $realtime, pix0_ready, pix1_ready, pkt_valid, pkt_sop, pkt_eop);
        $display("reset_xsim: at %t ns  axi_awready %b  axi_wready %b  axi_bvalid %b  axi_arready %b  axi_rvalid %b  scan_out %b",
                 $realtime, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, scan_out);
        $display("reset_xsim: info  pkt_data %h", pkt_data);
        $display("reset_xsim: info  axi_bresp %b  axi_rresp %b  axi_rdata %h", axi_bresp, axi_rresp, axi_rdata);
        $display("reset_xsim: info  samples with unknown bits while valid is low  pkt_data %0d  axi_bresp %0d  axi_rdata %0d  axi_rresp %0d",
                 unknown[0], unknown[1], unknown[2], unknown[3]);

        if (errors > 40)
            $display("reset_xsim: %0d further errors not shown", errors - 40);
        if (errors == 0)
            $display("reset_xsim: PASS  %0d samples over %0d clk_core cycles", samples, RESET_CYCLES + cycles);
        else
            $display("reset_xsim: FAIL  %0d errors in %0d samples", errors, samples);
        $finish;
    end

endmodule
