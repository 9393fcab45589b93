// ----------------------------------------------------------------------
// vce_pwr_ctrl.sv
// Frame sequencing, input handshake and clock enables
// ----------------------------------------------------------------------

module vce_pwr_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_edge_n,

    input  logic        pix0_valid,
    output logic        pix0_ready,
    input  logic [59:0] pix0_data,
    input  logic        pix0_sof,
    input  logic        pix1_valid,
    output logic        pix1_ready,
    input  logic [59:0] pix1_data,
    input  logic        pix1_sof,

    input  logic        shadow_enable,
    input  logic        shadow_compress,
    input  logic [3:0]  shadow_bpp,
    input  logic [9:0]  shadow_pairs,
    input  logic [11:0] shadow_lines,
    input  logic [15:0] idle_cycles,
    input  logic        idle_toggle,

    output logic        cfg_compress,
    output logic [3:0]  cfg_bpp,
    output logic [9:0]  cfg_pairs,
    output logic [11:0] cfg_lines,
    output logic [4:0]  cfg_target,
    output logic [14:0] cfg_step,

    output logic        in_valid0,
    output logic [59:0] in_data0,
    output logic        in_first0,
    output logic        in_valid1,
    output logic [59:0] in_data1,
    output logic        in_first1,

    input  logic        slice_space0,
    input  logic        slice_space1,
    input  logic        slice_idle0,
    input  logic        slice_idle1,
    input  logic        pktz_idle,

    output logic        frame_start,
    output logic [15:0] frame_number,
    output logic        pair_both,
    output logic        last_pair_both,

    output logic        clock_enable,
    output logic        gate_enable,
    output logic        frame_running,
    output logic [15:0] frames_started
);

    // ------------------------------------------------------------------
    // Stream inputs as arrays
    // ------------------------------------------------------------------

    logic [1:0]  pix_valid;
    logic [1:0]  pix_sof;
    logic [59:0] pix_data [2];
    logic [1:0]  slice_space;
    logic [1:0]  ready;
    logic [1:0]  in_valid;
    logic [1:0]  in_first;

    assign pix_valid   = {pix1_valid, pix0_valid};
    assign pix_sof     = {pix1_sof, pix0_sof};
    assign pix_data[0] = pix0_data;
    assign pix_data[1] = pix1_data;
    assign slice_space = {slice_space1, slice_space0};
    assign pix0_ready  = ready[0];
    assign pix1_ready  = ready[1];
    assign in_valid0   = in_valid[0];
    assign in_valid1   = in_valid[1];
    assign in_first0   = in_first[0];
    assign in_first1   = in_first[1];

    // ------------------------------------------------------------------
    // Frame start
    // ------------------------------------------------------------------

    // Each stream's pins reach only that stream's input registers (ready,
    // in_frame, sof_held, in_valid, in_first and in_data), which are placed
    // at its pins. Logic that joins the two streams starts from these
    // registers, so it sees a pair one cycle after the port.
    logic [1:0] in_frame;
    logic [1:0] sof_held;
    logic       start_allowed;
    logic       start_now;

    // A held pair seen in the last cycle is still at the port while ready
    // stays low. Enable and packetizer idle must also have been high in the
    // last cycle, so that a start they release is as late as one released
    // by the second start-of-frame pair, and the pairs are taken two cycles
    // after the port condition in both cases.
    assign start_now = start_allowed & shadow_enable & pktz_idle & (in_frame == 2'b00) & ((sof_held & ~ready) == 2'b11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_allowed <= 1'b0;
        end else begin
            start_allowed <= shadow_enable & pktz_idle;
        end
    end

    // Active settings, with out-of-range values mapped
    logic [3:0]  bpp_used;
    logic [9:0]  pairs_used;
    logic [11:0] lines_used;

    always_comb begin
        bpp_used = shadow_bpp;
        if (shadow_bpp < 4'd8) begin
            bpp_used = 4'd8;
        end else if (shadow_bpp > 4'd12) begin
            bpp_used = 4'd12;
        end
    end

    assign pairs_used = (shadow_pairs == 10'd0 || shadow_pairs > 10'd960) ? 10'd960 : shadow_pairs;
    assign lines_used = (shadow_lines == 12'd0) ? 12'd1 : shadow_lines;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_compress <= 1'b1;
            cfg_bpp      <= 4'd12;
            cfg_pairs    <= 10'd960;
            cfg_lines    <= 12'd2160;
            cfg_target   <= 5'd24;
            cfg_step     <= 15'd23040;
        end else if (start_now) begin
            cfg_compress <= shadow_compress;
            cfg_bpp      <= bpp_used;
            cfg_pairs    <= pairs_used;
            cfg_lines    <= lines_used;
            cfg_target   <= {bpp_used, 1'b0};
            cfg_step     <= pairs_used * {bpp_used, 1'b0};
        end
    end

    // Frame numbers and the start pulse. The next count is kept in its own
    // register, so that the late start only selects.
    logic [15:0] frames_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start  <= 1'b0;
            frame_number <= 16'd0;
        end else begin
            frame_start <= start_now;
            if (start_now) begin
                frame_number <= frames_started;
            end
        end
    end

    // clk_axi reads the count, so it is cleared at a clk_core edge
    always_ff @(posedge clk or negedge rst_edge_n) begin
        if (!rst_edge_n) begin
            frames_started <= 16'd0;
            frames_next    <= 16'd1;
        end else if (start_now) begin
            frames_started <= frames_next;
            frames_next    <= frames_next + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Pair position
    // ------------------------------------------------------------------

    // The position follows the pairs in in_valid, one cycle behind the
    // port, and frame_end_next says whether the pair at the port now is
    // the last of the frame. The flags are set up from the active settings
    // in the frame_start cycle, which is also the first cycle a pair can be
    // taken, so first_pair is set by the start itself.
    logic [1:0]  frame_pair;
    logic [1:0]  in_frame_next;
    logic [1:0]  first_pair;
    logic [1:0]  line_end;
    logic [1:0]  frame_end;
    logic [1:0]  line_end_next;
    logic [1:0]  frame_end_next;
    logic [9:0]  pair_index [2];
    logic [11:0] line_index [2];
    logic [9:0]  pair_index_next [2];
    logic [11:0] line_index_next [2];

    assign frame_pair = pix_valid & ready & in_frame;

    for (genvar n = 0; n < 2; n++) begin : g_stream
        always_comb begin
            pair_index_next[n] = pair_index[n];
            line_index_next[n] = line_index[n];
            line_end_next[n]   = line_end[n];
            frame_end_next[n]  = frame_end[n];
            if (frame_start) begin
                pair_index_next[n] = 10'd0;
                line_index_next[n] = 12'd0;
                line_end_next[n]   = (cfg_pairs == 10'd1);
                frame_end_next[n]  = (cfg_pairs == 10'd1) && (cfg_lines == 12'd1);
            end else if (in_valid[n]) begin
                if (line_end[n]) begin
                    pair_index_next[n] = 10'd0;
                    line_index_next[n] = line_index[n] + 12'd1;
                    line_end_next[n]   = (cfg_pairs == 10'd1);
                    frame_end_next[n]  = (cfg_pairs == 10'd1) && (line_index[n] + 12'd2 == cfg_lines);
                end else begin
                    pair_index_next[n] = pair_index[n] + 10'd1;
                    line_end_next[n]   = (pair_index[n] + 10'd2 == cfg_pairs);
                    frame_end_next[n]  = (pair_index[n] + 10'd2 == cfg_pairs) && (line_index[n] + 12'd1 == cfg_lines);
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_pair[n] <= 1'b0;
                line_end[n]   <= 1'b0;
                frame_end[n]  <= 1'b0;
                pair_index[n] <= 10'd0;
                line_index[n] <= 12'd0;
            end else begin
                line_end[n]   <= line_end_next[n];
                frame_end[n]  <= frame_end_next[n];
                pair_index[n] <= pair_index_next[n];
                line_index[n] <= line_index_next[n];
                if (start_now) begin
                    first_pair[n] <= 1'b1;
                end else if (in_valid[n]) begin
                    first_pair[n] <= 1'b0;
                end
            end
        end

        assign in_frame_next[n] = start_now | (in_frame[n] & !(frame_pair[n] & frame_end_next[n]));
    end

    // ------------------------------------------------------------------
    // Skew
    // ------------------------------------------------------------------

    logic signed [7:0] skew;
    logic signed [7:0] skew_next;

    // Stream 0 leads when skew is positive
    always_comb begin
        skew_next = skew;
        if (in_valid == 2'b01) begin
            skew_next = skew + 8'sd1;
        end else if (in_valid == 2'b10) begin
            skew_next = skew - 8'sd1;
        end
        if (start_now) begin
            skew_next = 8'sd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew <= 8'sd0;
        end else begin
            skew <= skew_next;
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // Outside a frame every pair is taken and dropped. While enabled, ready
    // stays low until a pair is seen, so that a start-of-frame pair can be
    // held at the port. A pair that is not a start of frame is taken in the
    // next cycle, so discarding runs at half rate while enabled.
    logic [1:0] skew_room;
    logic [1:0] discard_ready;
    logic [1:0] ready_next;

    // skew_next counts the pairs up to the last cycle. Each stream counts
    // its own pair at the port and takes the other stream to have none,
    // because the other stream's pins must not reach this register. The
    // leading stream can therefore be held for a cycle at a skew of 63.
    assign skew_room[0] = frame_pair[0] ? (skew_next < 8'sd63) : (skew_next < 8'sd64);
    assign skew_room[1] = frame_pair[1] ? (skew_next > -8'sd63) : (skew_next > -8'sd64);

    assign discard_ready = {2{!shadow_enable}} | (pix_valid & ~pix_sof & ~ready);

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            if (in_frame_next[n]) begin
                ready_next[n] = skew_room[n] & slice_space[n];
            end else begin
                ready_next[n] = discard_ready[n];
            end
        end
    end

    // ------------------------------------------------------------------
    // Input register S0
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready    <= 2'b00;
            in_frame <= 2'b00;
            sof_held <= 2'b00;
            in_valid <= 2'b00;
            in_first <= 2'b00;
        end else begin
            ready    <= ready_next;
            in_frame <= in_frame_next;
            sof_held <= pix_valid & pix_sof & ~ready;
            in_valid <= frame_pair;
            in_first <= frame_pair & first_pair & ~in_valid;
        end
    end

    // The data registers load on every cycle, so that they have no enable
    // and are placed at the pins. The slice reads in_data only with
    // in_valid, and the value between pairs is not used. Pair data is not
    // reset.
    always_ff @(posedge clk) begin
        in_data0 <= pix_data[0];
        in_data1 <= pix_data[1];
    end

    // ------------------------------------------------------------------
    // Pairs taken by both streams
    // ------------------------------------------------------------------

    logic both_step;

    // The lower of the two pair counts moves up by one
    assign both_step = (in_valid == 2'b11) |
                       (in_valid == 2'b01 && skew < 8'sd0) |
                       (in_valid == 2'b10 && skew > 8'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_both      <= 1'b0;
            last_pair_both <= 1'b0;
        end else begin
            pair_both      <= both_step;
            last_pair_both <= both_step & (in_frame == 2'b00);
        end
    end

    // ------------------------------------------------------------------
    // Clock enable and status
    // ------------------------------------------------------------------

    logic        quiet;
    logic [15:0] idle_count;
    logic        idle_seen;
    logic        idle_written;
    logic        idle_restart;
    logic        idle_stop;
    logic        clock_enable_next;

    assign quiet        = (in_frame == 2'b00) & pktz_idle & slice_idle0 & slice_idle1;
    assign idle_written = idle_toggle ^ idle_seen;
    assign idle_restart = !quiet | start_now | idle_written;

    // A write of IDLE restarts the count. rst_axi_n moves IDLE to 256
    // without a restart, which can leave the count above it, so the stop
    // takes a magnitude compare. The start wins, so it is left out here.
    assign idle_stop = quiet & !idle_written & (idle_count >= idle_cycles);

    always_comb begin
        clock_enable_next = clock_enable;
        if (start_now) begin
            clock_enable_next = 1'b1;
        end else if (idle_stop) begin
            clock_enable_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 16'd0;
            idle_seen  <= 1'b0;
        end else begin
            idle_seen <= idle_toggle;
            if (idle_restart) begin
                idle_count <= 16'd0;
            end else if (idle_count != 16'hffff) begin
                idle_count <= idle_count + 16'd1;
            end
        end
    end

    // clk_axi reads both as STATUS, so they are cleared at a clk_core edge
    always_ff @(posedge clk or negedge rst_edge_n) begin
        if (!rst_edge_n) begin
            clock_enable  <= 1'b0;
            frame_running <= 1'b0;
        end else begin
            clock_enable  <= clock_enable_next;
            frame_running <= start_now | (in_frame != 2'b00) | !pktz_idle;
        end
    end

    // The root gates take their enable from a copy of clock_enable that
    // drives nothing else, so that it is placed beside them with no logic
    // on its long wire. The copy is set while the core reset is asserted,
    // so that the gated clocks run then. A register behind a stopped gate
    // would otherwise not see its reset in an event simulation that starts
    // with the reset already low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= clock_enable_next;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Skew bound, clocks on in a frame, no pair in the start cycle
    assert property (@(posedge clk) disable iff (!rst_n) skew <= 8'sd64 && skew >= -8'sd64);
    assert property (@(posedge clk) disable iff (!rst_n) !(in_frame != 2'b00 && !clock_enable));
    assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && in_valid != 2'b00));
    assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && !pktz_idle));
    assert property (@(posedge clk) disable iff (!rst_n) !(clock_enable && !gate_enable));
    assert property (@(posedge clk) disable iff (!rst_n) frames_next == frames_started + 16'd1);

endmodule
