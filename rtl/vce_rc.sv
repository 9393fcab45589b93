// ----------------------------------------------------------------------
// vce_rc.sv
// Rate controller, stuffing length and step queue
// ----------------------------------------------------------------------

module vce_rc #(
  parameter int FRONT_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // Settings and frame start
  input  logic        frame_start,
  input  logic [4:0]  cfg_target,
  input  logic [9:0]  cfg_pairs,

  // Remaining pairs of the line, at S1
  input  logic [9:0]  s1_remaining,

  // Pair size and stuffing, at S7
  input  logic        pair_valid,
  input  logic        pair_first_line,
  input  logic [4:0]  pair_fixed,
  input  logic [6:0]  pair_residual,
  output logic [4:0]  stuff_size,

  // Step queue to S4
  input  logic        step_take,
  output logic [3:0]  step
);

  // Rate loop for pair q whose record is at S7 in cycle t, with no
  // bubbles (bubbles only add slack):
  //
  //   t    S7: size and stuffing of q, F(q) and the bits c_q registered.
  //        R(q-1) * rv(n_q) starts as four slice products.
  //   t+1  S8: step of q+5 from F(q), S(q) and adj(q-1), written into
  //        the queue. The slices are summed and c_q * rv(n_q) is formed.
  //   t+2  S9: adj(q) from the difference and both limits. It reaches
  //        the step of q+6, which is computed in this cycle at the
  //        earliest. q+5 is at S4 at the earliest and pops its step.
  //
  // rv(n_q) and the line start come from a delay line that starts at S1.

  localparam logic [14:0] FULL_START  = 15'd2048;
  localparam logic [14:0] FULL_FLOOR  = 15'd1024;
  localparam logic [14:0] FULL_LIMIT  = 15'd32767;
  localparam int          QUEUE_DEPTH = 8;

  // ====================================================================
  // Reciprocal of the remaining pairs, aligned with S7
  // ====================================================================

  logic [9:0]  remaining_pipe [FRONT_LATENCY-1];
  logic [15:0] recip_s6;
  logic [3:0]  exponent_s6;
  logic [15:0] recip_s7;
  logic [3:0]  exponent_s7;
  logic        line_end_s7;
  logic        line_start_s7;

  always_ff @(posedge clk) begin
    remaining_pipe[0] <= s1_remaining;
    for (int i = 1; i < FRONT_LATENCY - 1; i++)
      remaining_pipe[i] <= remaining_pipe[i-1];
  end

  vce_recip u_recip (
    .count    (remaining_pipe[FRONT_LATENCY-2]),
    .recip    (recip_s6),
    .exponent (exponent_s6)
  );

  always_ff @(posedge clk) begin
    recip_s7    <= recip_s6;
    exponent_s7 <= exponent_s6;
    line_end_s7   <= (remaining_pipe[FRONT_LATENCY-2] == 10'd0);
    line_start_s7 <= (remaining_pipe[FRONT_LATENCY-2] == cfg_pairs - 10'd1);
  end

  // ====================================================================
  // Fullness, staging level and line budget (S7)
  // ====================================================================

  // Settings are copied locally, because they only change between
  // frames and the copy keeps the wire from the frame sequencing off the
  // rate loop
  logic [14:0]        fullness;
  logic [4:0]         target;
  logic [14:0]        line_budget;

  always_ff @(posedge clk) begin
    target      <= cfg_target;
    line_budget <= cfg_pairs * cfg_target;
  end

  // The size arrives late in the cycle, so the results of the three
  // stuffing cases are formed side by side and selected afterwards.
  // Stuffing is only possible while F < 1024 + T, and then the pair must
  // be shorter than the gap (gap = 1024 + T - F, at most 24 bits).
  logic [15:0]        fullness_less;
  logic [15:0]        fullness_fixed;
  logic               gap_open;
  logic [4:0]         gap;
  logic signed [6:0]  gap_left;
  logic [6:0]         size;
  logic               stuffed;
  logic               stuffed_wide;
  logic [15:0]        excess;
  logic [14:0]        excess_padded;
  logic [14:0]        fullness_next;
  logic [6:0]         pair_bits;
  logic [7:0]         excess_low;
  logic [7:0]         padded_low;
  logic [8:0]         fixed_high;
  logic [8:0]         fixed_high_next;

  assign fullness_less  = {1'b0, fullness} - 16'(target);
  assign fullness_fixed = fullness_less + 16'(pair_fixed);
  assign gap_open       = fullness_less < 16'(FULL_FLOOR);
  assign gap            = 5'(16'(FULL_FLOOR) - fullness_less);
  assign gap_left       = $signed({2'b00, gap}) - $signed({2'b00, pair_fixed});

  // Only the residual part of the size is late, and it meets sums and
  // limits that are formed from the early part
  assign size           = 7'(pair_fixed) + pair_residual;
  assign stuffed        = gap_open & ($signed({1'b0, pair_residual}) < 8'(gap_left));
  assign stuffed_wide   = gap_open & ($signed({1'b0, pair_residual}) < 8'(gap_left) - 8'sd8);

  // Carry select on bit 7, so that the late part only meets a short adder
  assign fixed_high      = fullness_fixed[15:7];
  assign fixed_high_next = fullness_fixed[15:7] + 9'd1;
  assign excess_low      = {1'b0, fullness_fixed[6:0]} + {1'b0, pair_residual};
  assign padded_low      = {1'b0, fullness_fixed[6:0]} + {1'b0, pair_residual} + 8'd8;
  assign excess          = {excess_low[7] ? fixed_high_next : fixed_high, excess_low[6:0]};
  assign excess_padded   = 15'({padded_low[7] ? fixed_high_next : fixed_high, padded_low[6:0]});

  // Stuffing of max(d, 8) bits, d = gap - size
  always_comb begin
    if (stuffed_wide)
      stuff_size = gap - 5'(size);
    else if (stuffed)
      stuff_size = 5'd8;
    else
      stuff_size = 5'd0;
  end

  always_comb begin
    if (stuffed_wide)
      fullness_next = FULL_FLOOR;
    else if (stuffed)
      fullness_next = excess_padded;
    else if (excess > 16'(FULL_LIMIT))
      fullness_next = FULL_LIMIT;
    else
      fullness_next = excess[14:0];
  end

  assign pair_bits = stuffed_wide ? 7'(gap) : (stuffed ? size + 7'd8 : size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fullness <= FULL_START;
    else if (frame_start)
      fullness <= FULL_START;
    else if (pair_valid)
      fullness <= fullness_next;
  end

  // S and R are held as the level before the last pair and that pair's
  // bits, so that only the bits wait for the size. The sums are formed
  // from registers in the next cycle.
  logic [8:0]         staging_base;
  logic [6:0]         staging_bits;
  logic signed [10:0] staging_sum;
  logic [8:0]         staging_level;
  logic signed [17:0] line_base;
  logic [6:0]         line_bits;
  logic signed [17:0] line_left;
  logic signed [17:0] line_left_before;

  assign staging_sum   = $signed({2'b00, staging_base}) + $signed({4'b0000, staging_bits}) - 11'sd32;
  assign staging_level = staging_sum[10] ? 9'd0 : staging_sum[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_base <= 9'd0;
      staging_bits <= 7'd0;
    end else if (frame_start) begin
      staging_base <= 9'd0;
      staging_bits <= 7'd0;
    end else if (pair_valid) begin
      staging_base <= staging_level;
      staging_bits <= pair_bits;
    end
  end

  assign line_left        = line_base - $signed({11'd0, line_bits});
  assign line_left_before = line_start_s7 ? $signed({3'b000, line_budget}) : line_left;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      line_base <= line_left_before;
      line_bits <= pair_bits;
    end
  end

  // ====================================================================
  // Line term (S7 to S9)
  // ====================================================================

  // R(q-1) = line_base - line_bits is multiplied by rv(n_q) as two
  // products, in four-bit slices of rv so that each multiplier is short.
  // S8 adds the slices and forms c_q * rv(n_q), and S9 subtracts that
  // and compares with both limits.
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c, input logic carry_in);
    carry_save = {a ^ b ^ c, (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), carry_in};
  endfunction

  logic signed [17:0] slice_base;
  logic [6:0]         slice_bits;

  assign slice_base = line_start_s7 ? $signed({3'b000, line_budget}) : line_base;
  assign slice_bits = line_start_s7 ? 7'd0 : line_bits;

  logic               term_valid;
  logic signed [22:0] term_slice [4];
  logic [14:0]        term_prior_high;
  logic [14:0]        term_prior_low;
  logic [6:0]         term_bits;
  logic [15:0]        term_recip;
  logic [3:0]         term_exponent;
  logic               term_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= pair_valid;
  end

  // Stage registers that are read only in the next cycle load in every
  // cycle, which avoids the slower enable flip-flops on these paths
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      term_slice[i] <= slice_base * $signed({1'b0, recip_s7[4*i +: 4]});
    term_prior_high <= 15'(slice_bits) * 15'(recip_s7[15:8]);
    term_prior_low  <= 15'(slice_bits) * 15'(recip_s7[7:0]);
    term_bits       <= pair_bits;
    term_recip      <= recip_s7;
    term_exponent   <= exponent_s7;
    term_line_end   <= line_end_s7;
  end

  // 4b < 3T and 2b > 3T, compared before the shift by 15 + e
  logic [4:0]  target_low;
  logic [5:0]  target_high;

  always_ff @(posedge clk) begin
    target_low  <= 5'((7'(cfg_target) * 7'd3 + 7'd3) >> 2);
    target_high <= 6'(((7'(cfg_target) * 7'd3) >> 1) + 7'd1);
  end

  // The subtrahends are inverted, and the ones that complete them enter
  // through free carry bits. The limits are taken off here, and one more
  // is added for S9.
  logic [35:0] limit_low_next;
  logic [35:0] limit_high_next;
  logic [71:0] base_first;
  logic [71:0] base_second;
  logic [71:0] base_third;
  logic [71:0] base_fourth;
  logic [71:0] base_low;
  logic [71:0] base_high;

  assign limit_low_next  = {31'd0, target_low} << (5'd15 + 5'(term_exponent));
  assign limit_high_next = {30'd0, target_high} << (5'd15 + 5'(term_exponent));

  assign base_first  = carry_save(36'(term_slice[0]), 36'(term_slice[1]) << 4, 36'(term_slice[2]) << 8, 1'b1);
  assign base_second = carry_save(36'(term_slice[3]) << 12, ~(36'(term_prior_high) << 8), ~36'(term_prior_low), 1'b1);
  assign base_third  = carry_save(base_first[71:36], base_first[35:0], base_second[71:36], 1'b1);
  assign base_fourth = carry_save(base_third[71:36], base_third[35:0], base_second[35:0], 1'b0);
  assign base_low    = carry_save(base_fourth[71:36], base_fourth[35:0], ~limit_low_next, 1'b1);
  assign base_high   = carry_save(base_fourth[71:36], base_fourth[35:0], ~limit_high_next, 1'b1);

  logic               product_valid;
  logic [35:0]        product_low_margin;
  logic [35:0]        product_high_margin;
  logic [14:0]        product_high;
  logic [14:0]        product_low;
  logic               product_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    product_low_margin  <= base_low[71:36] + base_low[35:0];
    product_high_margin <= base_high[71:36] + base_high[35:0];
    product_high        <= 15'(term_bits) * 15'(term_recip[15:8]);
    product_low         <= 15'(term_bits) * 15'(term_recip[7:0]);
    product_line_end    <= term_line_end;
  end

  // Both margins carry one extra, so two inverted operands need one more
  logic [71:0]       margin_low;
  logic [71:0]       margin_high;
  logic              below_low;
  logic              below_high;
  logic signed [1:0] adj_now;
  logic signed [1:0] adj_held;
  logic signed [1:0] adj;

  assign margin_low  = carry_save(product_low_margin, ~(36'(product_high) << 8), ~36'(product_low), 1'b1);
  assign margin_high = carry_save(product_high_margin, ~(36'(product_high) << 8), ~36'(product_low), 1'b1);
  assign below_low   = 1'((margin_low[71:36] + margin_low[35:0]) >> 35);
  assign below_high  = 1'((margin_high[71:36] + margin_high[35:0]) >> 35);

  always_comb begin
    if (product_line_end)
      adj_now = 2'sd0;
    else if (below_low)
      adj_now = 2'sd1;
    else if (!below_high)
      adj_now = -2'sd1;
    else
      adj_now = 2'sd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      adj_held <= 2'sd0;
    else if (frame_start)
      adj_held <= 2'sd0;
    else if (product_valid)
      adj_held <= adj_now;
  end

  // Pair q at S8 needs adj(q-1), which is in S9 in the same cycle when
  // the two pairs follow each other without a bubble
  assign adj = product_valid ? adj_now : adj_held;

  // ====================================================================
  // Step of pair q + 5 (S8)
  // ====================================================================

  logic [3:0] table_index;
  logic [3:0] table_step;
  logic [3:0] step_down;
  logic [3:0] step_up;
  logic [3:0] step_rule;
  logic       staging_over_high;
  logic       staging_over_low;
  logic [3:0] step_next;

  assign table_index = fullness[14] ? 4'd15 : fullness[13:10];

  always_comb begin
    case (table_index)
      4'd0, 4'd1, 4'd2: table_step = 4'd0;
      4'd3, 4'd4:       table_step = 4'd1;
      4'd5, 4'd6:       table_step = 4'd2;
      4'd7, 4'd8:       table_step = 4'd3;
      4'd9:             table_step = 4'd4;
      4'd10:            table_step = 4'd5;
      4'd11:            table_step = 4'd6;
      4'd12, 4'd13:     table_step = 4'd7;
      default:          table_step = 4'd8;
    endcase
  end

  // The line term arrives late, so it selects among ready sums. The table
  // ends at 8, so only the lower clamp can act.
  assign step_down = (table_step == 4'd0) ? 4'd0 : table_step - 4'd1;
  assign step_up   = table_step + 4'd1;

  always_comb begin
    case (adj)
      2'sd1:   step_rule = step_up;
      -2'sd1:  step_rule = step_down;
      default: step_rule = table_step;
    endcase
  end

  // Forced step, S > 96. The select stays one OR gate on a kept net so
  // that a further condition can be joined to it by a metal change.
  (* keep *) logic step_force;

  assign staging_over_high = |staging_level[8:7];
  assign staging_over_low  = staging_level[6] & staging_level[5] & (|staging_level[4:0]);
  assign step_force        = staging_over_high | staging_over_low;
  assign step_next         = step_force ? 4'd12 : step_rule;

  // ====================================================================
  // Step queue
  // ====================================================================

  // Pairs 0 to 4 take step 0 without touching the queue, whose first
  // entry is the step of pair 5.
  logic [3:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic [2:0] lead_count;
  logic       lead_done;
  logic       queue_push;
  logic       queue_pop;

  assign lead_done  = (lead_count == 3'd5);
  assign queue_push = term_valid;
  assign queue_pop  = step_take & lead_done;
  assign step       = lead_done ? queue[queue_read] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
      lead_count  <= 3'd0;
    end else if (frame_start) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
      lead_count  <= 3'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      if (step_take & ~lead_done)
        lead_count <= lead_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= step_next;
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pair_valid)
        assert (fullness_next >= FULL_FLOOR)
          else $error("fullness below 1024 after a pair");
      if (pair_valid)
        assert (!stuffed || gap - 5'(size) <= 5'd20)
          else $error("stuffing longer than 20 bits");
      assert (staging_sum < 11'sd512)
        else $error("staging level above 511");
      if (pair_valid)
        assert (line_start_s7 == pair_first_line)
          else $error("line start differs from the front's");
      if (queue_pop)
        assert (queue_count != 4'd0)
          else $error("step taken before it was computed");
      if (queue_push)
        assert (queue_count < 4'(QUEUE_DEPTH) || queue_pop)
          else $error("step queue overflow");
    end
  end

endmodule
