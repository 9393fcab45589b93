// ----------------------------------------------------------------------
// vce_slice.sv
// One slice encoder
// ----------------------------------------------------------------------

module vce_slice #(
  parameter int ICH_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Settings
  input  logic        cfg_compress,
  input  logic [3:0]  cfg_bpp,
  input  logic [9:0]  cfg_pairs,
  input  logic [11:0] cfg_lines,
  input  logic [4:0]  cfg_target,

  // Pairs from the input stage
  input  logic        in_valid,
  input  logic [59:0] in_data,
  input  logic        in_first,
  output logic        slice_space,
  output logic        slice_idle,

  // Lane to the packetizer
  output logic        lane_valid,
  output logic [63:0] lane_data,
  output logic        lane_last,
  output logic [5:0]  lane_pad,
  input  logic        lane_pop,
  output logic        lane_discard,
  output logic        lane_queued
);

  localparam int IW            = $clog2(ICH_ENTRIES);
  localparam int FRONT_LATENCY = 6;

  // ====================================================================
  // Pair position
  // ====================================================================

  logic [9:0]  pair_count;
  logic [11:0] line_count;
  logic        next_first_line;
  logic        next_line0;
  logic        next_last_line;
  logic        next_last_frame;
  logic [9:0]  s1_j;
  logic [11:0] s1_line;
  logic        s1_first_line;
  logic        s1_line0;
  logic        s1_last_line;
  logic        s1_last_frame;
  logic        s1_valid;
  logic        frame_start;
  logic        single_pair;
  logic        single_line;

  // The flags of the next pair are registered, and in_first only selects
  // the flags of pair 0
  assign single_pair   = (cfg_pairs == 10'd1);
  assign single_line   = (cfg_lines == 12'd1);
  assign s1_j          = in_first ? 10'd0 : pair_count;
  assign s1_line       = in_first ? 12'd0 : line_count;
  assign s1_first_line = in_first | next_first_line;
  assign s1_line0      = in_first | next_line0;
  assign s1_last_line  = in_first ? single_pair : next_last_line;
  assign s1_last_frame = in_first ? single_pair & single_line : next_last_frame;
  assign s1_valid      = in_valid & cfg_compress;
  assign frame_start   = in_valid & in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count      <= 10'd0;
      line_count      <= 12'd0;
      next_first_line <= 1'b1;
      next_line0      <= 1'b1;
      next_last_line  <= 1'b0;
      next_last_frame <= 1'b0;
    end else if (in_valid) begin
      if (s1_last_line) begin
        pair_count      <= 10'd0;
        line_count      <= s1_line + 12'd1;
        next_first_line <= 1'b1;
        next_line0      <= 1'b0;
        next_last_line  <= single_pair;
        next_last_frame <= single_pair & (s1_line + 12'd2 == cfg_lines);
      end else begin
        pair_count      <= s1_j + 10'd1;
        line_count      <= s1_line;
        next_first_line <= 1'b0;
        next_line0      <= s1_line0;
        next_last_line  <= (s1_j + 10'd2 == cfg_pairs);
        next_last_frame <= (s1_j + 10'd2 == cfg_pairs) & (s1_line + 12'd1 == cfg_lines);
      end
    end
  end

  // ====================================================================
  // Front: color transform, prediction, history, quantizer
  // ====================================================================

  logic             q_valid;
  logic             q_first_line;
  logic             q_last_frame;
  logic [1:0]       q_hist;
  logic [IW-1:0]    q_index_left;
  logic [IW-1:0]    q_index_right;
  logic [5:0][12:0] q_res;
  logic [3:0]       rc_step;
  logic             rc_step_take;

  vce_front #(
    .ICH_ENTRIES (ICH_ENTRIES)
  ) u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .s1_valid       (s1_valid),
    .s1_data        (in_data),
    .s1_first_frame (in_first),
    .s1_first_line  (s1_first_line),
    .s1_line0       (s1_line0),
    .s1_last_line   (s1_last_line),
    .s1_last_frame  (s1_last_frame),
    .s1_j           (s1_j),
    .rc_step        (rc_step),
    .rc_step_take   (rc_step_take),
    .q_valid        (q_valid),
    .q_first_frame  (),
    .q_first_line   (q_first_line),
    .q_last_line    (),
    .q_last_frame   (q_last_frame),
    .q_j            (),
    .q_step         (),
    .q_hist         (q_hist),
    .q_index_left   (q_index_left),
    .q_index_right  (q_index_right),
    .q_res          (q_res)
  );

  // ====================================================================
  // Coder, rate control and rate buffer
  // ====================================================================

  logic [6:0]       pair_size;
  logic [4:0]       stuff_size;
  logic [6:0]       pair_bits;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_last;
  logic [4:0]       word_pad;
  logic [1:0]       bypass_count;
  logic [1:0][63:0] bypass_data;
  logic             bypass_last;
  logic             bp_lane_valid;
  logic [63:0]      bp_lane_data;
  logic             bp_lane_last;
  logic             bp_room;
  logic             ec_idle;
  logic             bp_idle;
  logic             source_take;

  vce_ec #(
    .IW (IW)
  ) u_ec (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .cfg_compress  (cfg_compress),
    .q_valid       (q_valid),
    .q_first_line  (q_first_line),
    .q_last_frame  (q_last_frame),
    .q_hist        (q_hist),
    .q_index_left  (q_index_left),
    .q_index_right (q_index_right),
    .q_res         (q_res),
    .pair_size     (pair_size),
    .stuff_size    (stuff_size),
    .pair_bits     (pair_bits),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_pad      (word_pad),
    .bypass_count  (bypass_count),
    .bypass_data   (bypass_data),
    .bypass_last   (bypass_last),
    .lane_valid    (bp_lane_valid),
    .lane_data     (bp_lane_data),
    .lane_last     (bp_lane_last),
    .lane_pop      (source_take & ~cfg_compress),
    .room          (bp_room),
    .idle          (ec_idle)
  );

  vce_rc #(
    .FRONT_LATENCY (FRONT_LATENCY)
  ) u_rc (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cfg_target      (cfg_target),
    .cfg_pairs       (cfg_pairs),
    .s1_remaining    (cfg_pairs - 10'd1 - s1_j),
    .pair_valid      (q_valid),
    .pair_first_line (q_first_line),
    .pair_size       (pair_size),
    .stuff_size      (stuff_size),
    .pair_bits       (pair_bits),
    .step_take       (rc_step_take),
    .step            (rc_step)
  );

  logic        rb_lane_valid;
  logic [63:0] rb_lane_data;
  logic        rb_lane_last;
  logic [5:0]  rb_lane_pad;
  logic        rb_idle;

  vce_ratebuf u_ratebuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_pad     (word_pad),
    .lane_valid   (rb_lane_valid),
    .lane_data    (rb_lane_data),
    .lane_last    (rb_lane_last),
    .lane_pad     (rb_lane_pad),
    .lane_pop     (source_take & cfg_compress),
    .lane_discard (lane_discard),
    .lane_queued  (lane_queued),
    .idle         (rb_idle)
  );

  // ====================================================================
  // Bypass
  // ====================================================================

  vce_bypass u_bypass (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_valid    (in_valid & ~cfg_compress),
    .pair_data     (in_data),
    .pair_line_end (s1_last_line),
    .word_count    (bypass_count),
    .word_data     (bypass_data),
    .word_last     (bypass_last),
    .idle          (bp_idle)
  );

  // ====================================================================
  // Lane source
  // ====================================================================

  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic [5:0]  source_pad;

  assign source_valid = cfg_compress ? rb_lane_valid : bp_lane_valid;
  assign source_data  = cfg_compress ? rb_lane_data  : bp_lane_data;
  assign source_last  = cfg_compress ? rb_lane_last  : bp_lane_last;
  assign source_pad   = cfg_compress ? rb_lane_pad   : (bp_lane_last ? {cfg_pairs[3:0], 2'b00} : 6'd0);

  // ====================================================================
  // Lane register
  // ====================================================================

  // The packetizer sits at the far edge of the die, and its pop depends
  // on lane_valid in the same cycle. The pop is therefore registered
  // straight off the port and removes its word one cycle late, while the
  // lane shows the second entry in that cycle. Each lane pin is then one
  // 2:1 mux from a flip-flop.
  //
  // The pop is held twice. taken_valid steers the control pins and the
  // entry count, and taken_data, which has no reset so that it is not
  // merged with the other copy, steers the 64 data pins and the entry
  // moves.
  logic [1:0]  entry_valid;
  logic [63:0] entry_data [2];
  logic        entry_last [2];
  logic [5:0]  entry_pad  [2];
  logic [1:0]  entry_level;

  logic        taken_valid;
  logic        taken_data;

  assign lane_valid = taken_valid ? entry_valid[1] : entry_valid[0];
  assign lane_last  = taken_valid ? entry_last[1]  : entry_last[0];
  assign lane_pad   = taken_valid ? entry_pad[1]   : entry_pad[0];
  assign lane_data  = taken_data  ? entry_data[1]  : entry_data[0];

  assign entry_level = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(taken_valid);
  assign source_take = source_valid & (entry_level != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      taken_valid <= 1'b0;
    else
      taken_valid <= lane_pop;
  end

  always_ff @(posedge clk) begin
    taken_data <= lane_pop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid[0] <= taken_valid ? entry_valid[1] : entry_valid[0];
      entry_valid[1] <= taken_valid ? 1'b0 : entry_valid[1];
      if (source_take)
        entry_valid[entry_level[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_data) begin
      entry_data[0] <= entry_data[1];
      entry_last[0] <= entry_last[1];
      entry_pad[0]  <= entry_pad[1];
    end
    if (source_take) begin
      entry_data[entry_level[0]] <= source_data;
      entry_last[entry_level[0]] <= source_last;
      entry_pad[entry_level[0]]  <= source_pad;
    end
  end

  // ====================================================================
  // Status
  // ====================================================================

  logic [FRONT_LATENCY-1:0] front_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy  <= '0;
      slice_space <= 1'b0;
      slice_idle  <= 1'b1;
    end else begin
      front_busy  <= {front_busy[FRONT_LATENCY-2:0], s1_valid};
      slice_space <= cfg_compress | bp_room;
      slice_idle  <= ~in_valid & ~(|front_busy) & ~q_valid & ec_idle & rb_idle & bp_idle & ~entry_valid[0];
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (q_valid == front_busy[FRONT_LATENCY-1])
        else $error("front latency differs from the rate controller's");
      if (in_valid)
        assert (cfg_target == {cfg_bpp, 1'b0})
          else $error("target bits per pair differ from twice BPP");
      if (lane_pop)
        assert (lane_valid)
          else $error("lane popped while empty");
    end
  end

endmodule
