// ----------------------------------------------------------------------
// vce_shift_tb.v
// Pseudo-random flush of the eight scan chains
// ----------------------------------------------------------------------

`timescale 1ns / 100ps

module vce_shift_tb;

    localparam real PERIOD      = 40.0;
    localparam      CHAIN_COUNT = 8;
    localparam      MAX_CYCLES  = 8192;
    localparam      EXTRA       = 64;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    reg          clk_scan    = 1'b0;
    reg          rst_n       = 1'b1;
    reg          scan_mode   = 1'b1;
    reg          scan_en     = 1'b1;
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

    // One tester clock on both clock ports
    vce_top dut (
        .clk_core    (clk_scan),
        .clk_axi     (clk_scan),
        .rst_core_n  (rst_n),
        .rst_axi_n   (rst_n),
        .pix0_valid  (1'b0),
        .pix0_ready  (pix0_ready),
        .pix0_data   (60'd0),
        .pix0_sol    (1'b0),
        .pix0_sof    (1'b0),
        .pix1_valid  (1'b0),
        .pix1_ready  (pix1_ready),
        .pix1_data   (60'd0),
        .pix1_sol    (1'b0),
        .pix1_sof    (1'b0),
        .pkt_valid   (pkt_valid),
        .pkt_ready   (1'b0),
        .pkt_data    (pkt_data),
        .pkt_sop     (pkt_sop),
        .pkt_eop     (pkt_eop),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_awaddr  (12'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b0),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (12'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b0),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------

    integer length   [0:CHAIN_COUNT-1];
    integer invert   [0:CHAIN_COUNT-1];
    integer checked  [0:CHAIN_COUNT-1];
    integer wrong    [0:CHAIN_COUNT-1];
    reg     sent     [0:CHAIN_COUNT*MAX_CYCLES-1];
    reg     [30:0] lfsr [0:CHAIN_COUNT-1];
    integer longest;
    integer cycles;
    integer errors;
    integer k;
    integer cycle;
    reg     expected;
    reg     ok;

    integer        value;
    reg [8*16-1:0] key;

    task read_lengths;
        begin
            ok = 1'b1;
            longest = 0;
            for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
                $sformat(key, "length%0d=%%d", k);
                value = 0;
                if (!$value$plusargs(key, value))
                    ok = 1'b0;
                length[k] = value;
                $sformat(key, "invert%0d=%%d", k);
                value = 0;
                if (!$value$plusargs(key, value))
                    ok = 1'b0;
                invert[k] = value;
                if (length[k] > longest)
                    longest = length[k];
                if (length[k] < 1)
                    ok = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // Every chain takes its own 31-bit LFSR sequence. scan_in changes at
    // the falling edge and scan_out is sampled 1 ns before the rising
    // edge, so the bit applied in cycle n is expected in cycle n + length.
    initial begin
        read_lengths;
        cycles = longest + EXTRA;
        if (!ok || cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL  chain lengths missing or too long");
            $finish;
        end
        errors = 0;
        for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
            lfsr[k]    = 31'h1234567 * (k + 1) + 31'h55;
            checked[k] = 0;
            wrong[k]   = 0;
            $display("scan_shift: chain %0d  length %0d  %0d bits compared", k, length[k], cycles + 1 - length[k]);
        end

        for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
            for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
                sent[k * MAX_CYCLES + cycle] = lfsr[k][30];
                scan_in[k] = lfsr[k][30];
                lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
            end

            #(PERIOD / 2.0 - 1.0);
            for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
                if (cycle >= length[k]) begin
                    expected = sent[k * MAX_CYCLES + cycle - length[k]] ^ (invert[k] != 0);
                    checked[k] = checked[k] + 1;
                    if (scan_out[k] !== expected) begin
                        wrong[k] = wrong[k] + 1;
                        errors = errors + 1;
                        if (wrong[k] <= 4)
                            $display("scan_shift: ERROR  chain %0d cycle %0d  scan_out %b, expected %b (bit %0d)",
                                     k, cycle, scan_out[k], expected, cycle - length[k]);
                    end
                end
            end
            #1.0;
            clk_scan = 1'b1;
            #(PERIOD / 2.0);
            clk_scan = 1'b0;
        end

        // ------------------------------------------------------------------
        // Verdict
        // ------------------------------------------------------------------

        for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
            $display("scan_shift: chain %0d  %0d of %0d bits right", k, checked[k] - wrong[k], checked[k]);
            if (checked[k] < EXTRA + 1) begin
                $display("scan_shift: ERROR  chain %0d compared only %0d bits", k, checked[k]);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("scan_shift: PASS  %0d shift cycles", cycles + 1);
        else
            $display("scan_shift: FAIL  %0d errors", errors);
        $finish;
    end

endmodule
