// ----------------------------------------------------------------------
// vce_power_tb.v
// Full-load and idle activity windows of vce_top
// ----------------------------------------------------------------------

`timescale 1ns / 100fs

module vce_power_tb;

    localparam real CORE_HALF = 6.0605;
    localparam      PAIRS     = 3840;
    localparam      BEATS     = 1483;

    localparam [11:0] CTRL   = 12'h004;
    localparam [11:0] RATE   = 12'h008;
    localparam [11:0] LINE   = 12'h00C;
    localparam [11:0] FRAME  = 12'h010;
    localparam [11:0] STATUS = 12'h018;

    // ------------------------------------------------------------------
    // Ports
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
    // Clocks
    // ------------------------------------------------------------------

    // clk_axi toggles at every rising edge of clk_core, so their rising
    // edges line up.
    integer cycle = 0;

    initial begin
        #(CORE_HALF);
        forever begin
            clk_core = 1'b1;
            clk_axi  = ~clk_axi;
            cycle    = cycle + 1;
            #(CORE_HALF);
            clk_core = 1'b0;
            #(CORE_HALF);
        end
    end

    // ------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------

    reg  [61:0]  stim0 [0:PAIRS-1];
    reg  [61:0]  stim1 [0:PAIRS-1];
    reg  [129:0] expect_beats [0:BEATS-1];
    reg  [31:0]  frame_settings [0:3];
    reg  [8*256-1:0] case_path;

    // ------------------------------------------------------------------
    // Failure
    // ------------------------------------------------------------------

    task fail;
        input [8*120-1:0] message;
        begin
            $display("idle_power: FAIL  %0s", message);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite accesses
    // ------------------------------------------------------------------

    // Inputs change at the falling edge of clk_core in the high phase of
    // clk_axi, half a clk_core cycle away from any clk_axi edge.
    task axi_setup;
        begin
            @(negedge clk_core);
            while (clk_axi !== 1'b1)
                @(negedge clk_core);
        end
    endtask

    task reg_write;
        input [11:0] address;
        input [31:0] value;
        integer waited;
        begin
            axi_setup;
            axi_awvalid = 1'b1;
            axi_awaddr  = address;
            axi_wvalid  = 1'b1;
            axi_wdata   = value;
            axi_wstrb   = 4'hF;
            waited      = 0;
            @(posedge clk_axi);
            while (!(axi_awready === 1'b1 && axi_wready === 1'b1)) begin
                waited = waited + 1;
                if (waited > 16)
                    fail("write not accepted in 16 clk_axi cycles");
                @(posedge clk_axi);
            end
            axi_setup;
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            @(posedge clk_axi);
            while (axi_bvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 32)
                    fail("no write response in 32 clk_axi cycles");
                @(posedge clk_axi);
            end
            if (axi_bresp !== 2'b00)
                fail("write response not OKAY");
        end
    endtask

    task reg_read;
        input  [11:0] address;
        output [31:0] value;
        integer waited;
        begin
            axi_setup;
            axi_arvalid = 1'b1;
            axi_araddr  = address;
            waited      = 0;
            @(posedge clk_axi);
            while (axi_arready !== 1'b1) begin
                waited = waited + 1;
                if (waited > 16)
                    fail("read not accepted in 16 clk_axi cycles");
                @(posedge clk_axi);
            end
            axi_setup;
            axi_arvalid = 1'b0;
            @(posedge clk_axi);
            while (axi_rvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 32)
                    fail("no read data in 32 clk_axi cycles");
                @(posedge clk_axi);
            end
            value = axi_rdata;
        end
    endtask

    // ------------------------------------------------------------------
    // Pixel sources
    // ------------------------------------------------------------------

    // Each stream presents its next pair in every cycle until end_pair.
    // Acceptance is sampled at the rising edge, before the flip-flops of
    // the netlist switch.
    integer next0   = 0;
    integer next1   = 0;
    integer end_pair = 0;
    integer taken0  = 0;
    integer taken1  = 0;

    always @(posedge clk_core) begin
        if (pix0_valid === 1'b1 && pix0_ready === 1'b1) begin
            next0  = next0 + 1;
            taken0 = taken0 + 1;
        end
        if (pix1_valid === 1'b1 && pix1_ready === 1'b1) begin
            next1  = next1 + 1;
            taken1 = taken1 + 1;
        end
    end

    always @(negedge clk_core) begin
        pix0_valid = next0 < end_pair;
        pix1_valid = next1 < end_pair;
        {pix0_sof, pix0_sol, pix0_data} = next0 < end_pair ? stim0[next0] : 62'd0;
        {pix1_sof, pix1_sol, pix1_data} = next1 < end_pair ? stim1[next1] : 62'd0;
    end

    // ------------------------------------------------------------------
    // Beats against the model
    // ------------------------------------------------------------------

    integer beat       = 0;
    integer mismatches = 0;
    reg     compare    = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core_n && pkt_valid === 1'b1) begin
            if (compare && (beat >= BEATS || {pkt_sop, pkt_eop, pkt_data} !== expect_beats[beat])) begin
                mismatches = mismatches + 1;
                if (mismatches <= 3)
                    $display("idle_power: beat %0d differs from the model  sop %b  eop %b  data %h",
                             beat, pkt_sop, pkt_eop, pkt_data);
            end
            beat = beat + 1;
        end
    end

    always @(negedge clk_core) begin
        if (cycle % 500 == 0) begin
            $display("idle_power: cycle %0d  pairs %0d %0d  beats %0d", cycle, next0, next1, beat);
            $fflush;
        end
    end

    // ------------------------------------------------------------------
    // Activity window
    // ------------------------------------------------------------------

    reg [8*256-1:0] vcd_file;
    integer depth;
    integer window;
    integer window_start;
    integer window_beats;

    task open_window;
        begin
            @(negedge clk_core);
            $dumpfile(vcd_file);
            $dumpvars(depth, dut);
            window_start = cycle;
            window_beats = beat;
            taken0 = 0;
            taken1 = 0;
            $display("idle_power: window opens at %t ns, cycle %0d", $realtime, cycle);
        end
    endtask

    task close_window;
        begin
            while (cycle < window_start + window)
                @(negedge clk_core);
            $dumpflush;
            $display("idle_power: window closes at %t ns, %0d cycles", $realtime, cycle - window_start);
            $display("idle_power: pairs in window  pix0 %0d  pix1 %0d", taken0, taken1);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    reg [8*16-1:0] scenario;
    reg [31:0]     status;
    integer        start_pairs;
    integer        last_pair_cycle;
    integer        waited;
    reg            force_gates;

    initial begin
        $timeformat(-9, 3, "", 10);
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "load";
        if (!$value$plusargs("vcd=%s", vcd_file))
            vcd_file = "activity.vcd";
        if (!$value$plusargs("cases=%s", case_path))
            case_path = "tests/cases/workload";
        if (!$value$plusargs("depth=%d", depth))
            depth = 2;
        if (!$value$plusargs("window=%d", window))
            window = scenario == "load" ? 400 : 1000;
        if (!$value$plusargs("start_pairs=%d", start_pairs))
            start_pairs = 1000;
        force_gates = $test$plusargs("force_gates");

        $readmemh({case_path, "/stim0.hex"}, stim0);
        $readmemh({case_path, "/stim1.hex"}, stim1);
        $readmemh({case_path, "/expect.hex"}, expect_beats);
        $readmemh({case_path, "/frames.hex"}, frame_settings);
        if (^frame_settings[3] === 1'bx || stim0[0][61] !== 1'b1 || stim1[0][61] !== 1'b1)
            fail("case files missing or without a start-of-frame pair");

        // Reset for four clk_core cycles, released at a falling edge
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b1;
        repeat (8) @(posedge clk_core);

        if (scenario == "load") begin
            compare = 1'b1;
            reg_write(RATE,  frame_settings[1]);
            reg_write(LINE,  frame_settings[2]);
            reg_write(FRAME, frame_settings[3]);
            reg_write(CTRL,  (frame_settings[0] << 1) | 32'd1);
            end_pair = PAIRS;

            // Past the first line, so that the line above is read too
            while (next0 < start_pairs)
                @(negedge clk_core);
            open_window;
            close_window;
            $display("idle_power: beats %0d of %0d, %0d in the window, %0d differ from the model",
                     beat, BEATS, beat - window_beats, mismatches);
            if (beat == window_beats)
                fail("no beat was sent in the window");
            if (mismatches > 0)
                fail("packet beats differ from the model");
            if (taken0 < window - 2 || taken1 < window - 2)
                fail("a stream was not taken in every cycle of the window");
        end else if (scenario == "idle") begin
            // One short frame first, so that the gates are seen to close
            reg_write(RATE,  32'd12);
            reg_write(LINE,  32'd8);
            reg_write(FRAME, 32'd1);
            reg_write(CTRL,  32'd3);
            end_pair = 8;
            while (next0 < 8 || next1 < 8)
                @(negedge clk_core);
            last_pair_cycle = cycle;

            waited = 0;
            status = 32'h300;
            while (status[9] !== 1'b0 || status[8] !== 1'b0) begin
                repeat (16) @(posedge clk_core);
                reg_read(STATUS, status);
                waited = waited + 1;
                if (waited > 400)
                    fail("CLKON still set after 400 reads of STATUS");
            end
            $display("idle_power: CLKON clear %0d cycles after the last pair, STATUS %h, beats %0d",
                     cycle - last_pair_cycle, status, beat);
            repeat (16) @(posedge clk_core);

            // Scan enable holds every root gate open. The chains shift
            // scan_in, which is 0, so the flops settle and the clocks run.
            if (force_gates) begin
                @(negedge clk_core);
                scan_en = 1'b1;
                $display("idle_power: scan_en set, clock gates forced open (+force_gates)");
                repeat (64) @(posedge clk_core);
            end
            open_window;
            close_window;
        end else begin
            fail("unknown scenario");
        end

        $display("idle_power: simulation done, scenario %0s", scenario);
        $finish;
    end

endmodule
