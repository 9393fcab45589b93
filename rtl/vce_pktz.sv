// ----------------------------------------------------------------------
// vce_pktz.sv
// Packetizer merging the two slice lanes
// ----------------------------------------------------------------------

module vce_pktz (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cfg_compress,
    input  logic [3:0]   cfg_bpp,
    input  logic [9:0]   cfg_pairs,
    input  logic [11:0]  cfg_lines,
    input  logic [4:0]   cfg_target,
    input  logic [14:0]  cfg_step,

    input  logic         frame_start,
    input  logic [15:0]  frame_number,
    input  logic         pair_both,
    input  logic         last_pair_both,

    input  logic         lane0_valid,
    input  logic [63:0]  lane0_data,
    input  logic         lane0_last,
    input  logic [5:0]   lane0_pad,
    output logic         lane0_pop,
    input  logic         lane0_discard,
    input  logic         lane0_queued,
    input  logic         lane1_valid,
    input  logic [63:0]  lane1_data,
    input  logic         lane1_last,
    input  logic [5:0]   lane1_pad,
    output logic         lane1_pop,
    input  logic         lane1_discard,
    input  logic         lane1_queued,

    output logic         pkt_valid,
    input  logic         pkt_ready,
    output logic [127:0] pkt_data,
    output logic         pkt_sop,
    output logic         pkt_eop,

    output logic         pktz_idle
);

    // ------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        PAYLOAD,
        DRAIN
    } state_t;

    state_t state;
    state_t state_next;

    logic        space;
    logic        emit_header;
    logic        emit_beat;
    logic        emit_trailer;
    logic        trailer_shown;
    logic [11:0] line;
    logic        first_line;
    logic        last_line;

    assign first_line = (line == 12'd0);

    // ------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------

    // The earned credit is counted before beats are taken off. It stops
    // growing short of overflow, which only a link stalled for millions of
    // cycles in a last packet could reach.
    localparam logic signed [28:0] CREDIT_START = -29'sd2048;

    logic signed [28:0] earned;
    logic [21:0]        beats_sent;
    logic signed [28:0] line_credit;
    logic               flushing;
    logic               earn;
    logic signed [28:0] credit;
    logic               credit_ok;
    logic [22:0]        line_quota;
    logic               quota_ok;
    logic               quota_equal;
    logic               earned_reached;
    logic               quota_done;

    assign earn       = (pair_both | flushing) & !(!earned[28] & earned[27]);
    assign line_quota = line_credit[28] ? 23'd0 : line_credit[28:6];
    assign quota_done = quota_equal & earned_reached;

    // A line is done when its quota is sent and earned has reached the line
    // credit. With the quota sent, the line credit less 64 per beat is its
    // low six bits, or the line credit itself while it is still negative,
    // which is never below -2048. So earned >= line_credit reduces to a
    // compare of the credit register with six or eleven bits.
    always_comb begin
        if (line_credit[28]) begin
            earned_reached = !credit[28] | (credit[10:0] >= line_credit[10:0]);
        end else begin
            earned_reached = !credit[28] & ((credit[27:6] != 22'd0) | (credit[5:0] >= line_credit[5:0]));
        end
    end

    // The credit (earned less 64 per beat) is kept in its own register, and
    // its compare is registered for every pair of earn and beat, so that
    // the late beat decision only selects.
    logic signed [28:0] credit_step [4];
    logic [3:0]         credit_step_ok;

    assign credit_step[0] = credit;
    assign credit_step[1] = credit + $signed({24'd0, cfg_target});
    assign credit_step[2] = credit - 29'sd64;
    assign credit_step[3] = credit + $signed({24'd0, cfg_target}) - 29'sd64;

    for (genvar k = 0; k < 4; k++) begin : g_credit
        assign credit_step_ok[k] = credit_step[k] >= 29'sd64;
    end

    // The quota flags are set up for the next cycle with the line credit
    // as it stands. A trailer or a frame start that moves the line credit
    // is always followed by a header cycle, which sets them up again
    // before the next payload beat.
    logic        below_quota;
    logic        at_quota;
    logic        next_at_quota;
    logic [22:0] beats_next;

    assign beats_next    = {1'b0, beats_sent} + 23'd1;
    assign below_quota   = {1'b0, beats_sent} < line_quota;
    assign at_quota      = {1'b0, beats_sent} == line_quota;
    assign next_at_quota = beats_next == line_quota;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            earned       <= CREDIT_START;
            beats_sent   <= 22'd0;
            credit         <= CREDIT_START;
            credit_ok      <= 1'b0;
            flushing       <= 1'b0;
        end else if (frame_start) begin
            earned         <= CREDIT_START;
            beats_sent     <= 22'd0;
            credit         <= CREDIT_START;
            credit_ok      <= 1'b0;
            flushing       <= 1'b0;
        end else begin
            if (earn) begin
                earned <= earned + $signed({24'd0, cfg_target});
            end
            if (emit_beat) begin
                beats_sent <= beats_next[21:0];
            end
            credit    <= credit_step[{emit_beat, earn}];
            credit_ok <= credit_step_ok[{emit_beat, earn}];
            if (emit_trailer && last_line) begin
                flushing <= 1'b0;
            end else if (last_pair_both) begin
                flushing <= 1'b1;
            end
        end
    end

    // The line credit adds cfg_step in two parts, so that no carry runs
    // over more than 15 bits. The upper part and its
    // increment are both registered, and the carry out of the lower part
    // selects between them.
    localparam logic [14:0] START_LOW  = 15'h7800;
    localparam logic [13:0] START_HIGH = 14'h3fff;

    logic [14:0] line_low;
    logic [13:0] line_high;
    logic [13:0] line_high_up;
    logic [15:0] low_step;
    logic [15:0] low_start;

    assign low_step  = {1'b0, line_low} + {1'b0, cfg_step};
    assign low_start = {1'b0, START_LOW} + {1'b0, cfg_step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_low     <= START_LOW;
            line_high    <= START_HIGH;
            line_high_up <= 14'd0;
        end else if (frame_start) begin
            line_low     <= low_start[14:0];
            line_high    <= low_start[15] ? 14'd0 : START_HIGH;
            line_high_up <= low_start[15] ? 14'd1 : 14'd0;
        end else if (emit_trailer) begin
            line_low <= low_step[14:0];
            if (low_step[15]) begin
                line_high    <= line_high_up;
                line_high_up <= line_high_up + 14'd1;
            end
        end
    end

    assign line_credit = {line_high, line_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quota_ok    <= 1'b0;
            quota_equal <= 1'b0;
        end else begin
            quota_ok    <= emit_beat ? (below_quota & !next_at_quota) : below_quota;
            quota_equal <= emit_beat ? next_at_quota : at_quota;
        end
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    // A lane that has passed its last word, or holds no word while a
    // compressed beat is due, is filled with a zero word.
    logic [1:0]  lane_valid;
    logic [1:0]  lane_last;
    logic [1:0]  lane_discard;
    logic [1:0]  lane_queued;
    logic [63:0] lane_data [2];
    logic [5:0]  lane_pad [2];
    logic [1:0]  finished;
    logic [1:0]  take;
    logic [1:0]  pop;
    logic [63:0] beat_word [2];
    logic [6:0]  fill_add [2];

    assign lane_valid   = {lane1_valid, lane0_valid};
    assign lane_last    = {lane1_last, lane0_last};
    assign lane_discard = {lane1_discard, lane0_discard};
    assign lane_queued  = {lane1_queued, lane0_queued};
    assign lane_data[0] = lane0_data;
    assign lane_data[1] = lane1_data;
    assign lane_pad[0]  = lane0_pad;
    assign lane_pad[1]  = lane1_pad;

    assign take      = lane_valid & ~finished;
    assign pop       = {2{emit_beat}} & take;
    assign lane0_pop = pop[0];
    assign lane1_pop = pop[1];

    for (genvar n = 0; n < 2; n++) begin : g_lane
        assign beat_word[n] = take[n] ? lane_data[n] : 64'd0;

        always_comb begin
            if (!take[n]) begin
                fill_add[n] = 7'd64;
            end else if (lane_last[n]) begin
                fill_add[n] = {1'b0, lane_pad[n]};
            end else begin
                fill_add[n] = 7'd0;
            end
        end
    end

    // Finished is per frame in compress mode and per line in bypass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 2'b00;
        end else if (frame_start || (emit_trailer && !cfg_compress)) begin
            finished <= 2'b00;
        end else begin
            finished <= finished | (pop & lane_last);
        end
    end

    // ------------------------------------------------------------------
    // Beat decisions
    // ------------------------------------------------------------------

    logic       beat_due;
    logic       beat_credit;
    logic       trailer_due;
    logic [1:0] lane_ready;
    logic       lanes_ready;

    // While lane_valid is low the slice's lane register is empty, so a
    // compressed lane holds a word only where its rate buffer has one
    // queued. The beat waits the few cycles that word needs to arrive, and
    // a lane with nothing queued is ready and takes a zero word.
    assign lane_ready  = lane_valid | finished | ({2{cfg_compress}} & ~lane_queued);
    assign lanes_ready = (lane_ready == 2'b11);

    always_comb begin
        if (!cfg_compress) begin
            beat_credit = (finished != 2'b11);
            trailer_due = (finished == 2'b11);
        end else if (!last_line) begin
            beat_credit = quota_ok & credit_ok;
            trailer_due = quota_done;
        end else begin
            beat_credit = credit_ok & (finished != 2'b11);
            trailer_due = flushing & (finished == 2'b11);
        end
        beat_due = beat_credit & lanes_ready;
    end

    assign emit_header  = (state == HEADER) & space;
    assign emit_trailer = (state == PAYLOAD) & space & trailer_due;
    assign emit_beat    = (state == PAYLOAD) & space & !trailer_due & beat_due;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (frame_start) begin
                    state_next = HEADER;
                end
            end
            HEADER: begin
                if (space) begin
                    state_next = PAYLOAD;
                end
            end
            PAYLOAD: begin
                if (emit_trailer) begin
                    state_next = last_line ? DRAIN : HEADER;
                end
            end
            DRAIN: begin
                if (space && (!pkt_valid || pkt_ready)) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    // The last-line flag follows the line count, so that no compare with
    // cfg_lines sits in the beat decision. The line before the last is
    // taken from cfg_lines in every cycle, which is in time because the
    // first trailer comes at least two cycles after the frame start.
    logic [11:0] line_before_last;

    always_ff @(posedge clk) begin
        line_before_last <= cfg_lines - 12'd2;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            pktz_idle <= 1'b1;
            line      <= 12'd0;
            last_line <= 1'b0;
        end else begin
            state     <= state_next;
            pktz_idle <= (state_next == IDLE);
            if (frame_start) begin
                line      <= 12'd0;
                last_line <= (cfg_lines == 12'd1);
            end else if (emit_trailer) begin
                line      <= line + 12'd1;
                last_line <= (line == line_before_last);
            end
        end
    end

    // ------------------------------------------------------------------
    // Trailer counts
    // ------------------------------------------------------------------

    logic [15:0] packet_beats;
    logic [15:0] fill_bits [2];
    logic [1:0]  damaged;
    logic [1:0]  damaged_now;

    assign damaged_now = damaged | lane_discard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_beats <= 16'd0;
            damaged      <= 2'b00;
        end else begin
            if (emit_header) begin
                packet_beats <= 16'd0;
            end else if (emit_beat) begin
                packet_beats <= packet_beats + 16'd1;
            end
            damaged <= trailer_shown ? 2'b00 : damaged_now;
        end
    end

    for (genvar n = 0; n < 2; n++) begin : g_fill
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fill_bits[n] <= 16'd0;
            end else if (emit_header) begin
                fill_bits[n] <= 16'd0;
            end else if (emit_beat) begin
                fill_bits[n] <= fill_bits[n] + {9'd0, fill_add[n]};
            end
        end
    end

    // ------------------------------------------------------------------
    // Beat formats
    // ------------------------------------------------------------------

    logic [127:0] header_beat;
    logic [127:0] trailer_beat;
    logic [127:0] push_data;
    logic         push;

    assign header_beat  = {64'd0,
                           cfg_lines,
                           2'd0,
                           cfg_pairs,
                           cfg_bpp,
                           1'b0,
                           last_line,
                           first_line,
                           cfg_compress,
                           frame_number,
                           4'd0,
                           line};

    assign trailer_beat = {62'd0,
                           damaged_now,
                           fill_bits[1],
                           fill_bits[0],
                           packet_beats,
                           4'd0,
                           line};

    assign push = emit_header | emit_beat | emit_trailer;

    always_comb begin
        if (emit_header) begin
            push_data = header_beat;
        end else if (emit_trailer) begin
            push_data = trailer_beat;
        end else begin
            push_data = {beat_word[1], beat_word[0]};
        end
    end

    // ------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------

    // The skid entry lets the beat decision use only registered state, so
    // that pkt_ready reaches no lane pop.
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_sop;
    logic         skid_eop;
    logic [127:0] skid_beat;
    logic         out_free;

    assign space    = !skid_valid;
    assign out_free = !pkt_valid | pkt_ready;

    // A trailer that waits in the skid takes its damaged bits as it moves
    // to pkt_data, so that they cover every discard up to that edge. The
    // damaged register restarts at the same edge.
    assign skid_beat     = skid_eop ? {skid_data[127:66], damaged_now, skid_data[63:0]} : skid_data;
    assign trailer_shown = out_free & (skid_valid ? skid_eop : emit_trailer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_valid  <= 1'b0;
            pkt_sop    <= 1'b0;
            pkt_eop    <= 1'b0;
            skid_valid <= 1'b0;
            skid_sop   <= 1'b0;
            skid_eop   <= 1'b0;
        end else if (out_free && skid_valid) begin
            pkt_valid  <= 1'b1;
            pkt_sop    <= skid_sop;
            pkt_eop    <= skid_eop;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            pkt_valid  <= push;
            pkt_sop    <= emit_header;
            pkt_eop    <= emit_trailer;
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_sop   <= emit_header;
            skid_eop   <= emit_trailer;
        end
    end

    // Beat data is not reset. Both data registers load whenever their
    // valid bit is free, so that no beat decision reaches their 256 enables.
    // The value under a low valid bit is never used.
    always_ff @(posedge clk) begin
        if (out_free) begin
            pkt_data <= skid_valid ? skid_beat : push_data;
        end
        if (!out_free && !skid_valid) begin
            skid_data <= push_data;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Credit is never spent below zero, no beat is pushed without room
    assert property (@(posedge clk) disable iff (!rst_n) !(cfg_compress && state == PAYLOAD && credit < 29'sd0 && beats_sent != 22'd0));
    assert property (@(posedge clk) disable iff (!rst_n) credit == earned - $signed({1'b0, beats_sent, 6'd0}));

    // Registered decision flags match their definitions in every payload cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(state == PAYLOAD && credit_ok != (credit >= 29'sd64)));
    assert property (@(posedge clk) disable iff (!rst_n) !(state == PAYLOAD && quota_ok != ({1'b0, beats_sent} < line_quota)));
    assert property (@(posedge clk) disable iff (!rst_n) !(state == PAYLOAD && quota_done != (({1'b0, beats_sent} == line_quota) && earned >= line_credit)));
    assert property (@(posedge clk) disable iff (!rst_n) !(state != IDLE && last_line != (line + 12'd1 == cfg_lines)));
    assert property (@(posedge clk) disable iff (!rst_n) line_high_up == line_high + 14'd1);
    assert property (@(posedge clk) disable iff (!rst_n) !(quota_equal && state == PAYLOAD && earned_reached != (earned >= line_credit)));
    assert property (@(posedge clk) disable iff (!rst_n) !(state != IDLE && line_credit != CREDIT_START + $signed({14'd0, cfg_step}) * $signed({17'd0, line} + 29'sd1)));
    assert property (@(posedge clk) disable iff (!rst_n) !(push && skid_valid));
    assert property (@(posedge clk) disable iff (!rst_n) (pop & ~lane_valid) == 2'b00);
    assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && state != IDLE));
    assert property (@(posedge clk) disable iff (!rst_n) !(pair_both && state == IDLE));
    assert property (@(posedge clk) disable iff (!rst_n) !(cfg_compress && !last_line && state == PAYLOAD && {1'b0, beats_sent} > line_quota));
    assert property (@(posedge clk) disable iff (!rst_n) !(!cfg_compress && pop == 2'b11 && lane0_last != lane1_last));

    // Zero words only into finished or empty lanes, damaged bits kept until presented
    assert property (@(posedge clk) disable iff (!rst_n) !(emit_beat && (~take & ~finished & (lane_valid | lane_queued)) != 2'b00));
    assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && skid_eop && (skid_data[65:64] & ~damaged) != 2'b00));

endmodule
