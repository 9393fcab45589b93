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

  // Pair at S7, its size and stuffing at S8
  input  logic        pair_valid,
  input  logic        pair_first_line,
  input  logic [6:0]  pair_size,
  output logic [4:0]  stuff_size,
  output logic [6:0]  pair_bits,

  // Step queue to S4
  input  logic        step_take,
  output logic [3:0]  step
);

  // Rate loop for pair q whose record is at S7 in cycle t, with no
  // bubbles (bubbles only add slack):
  //
  //   t    S7: the coder forms the size of q and registers it.
  //   t+1  S8: stuffing of q, F(q), S(q) and the bits c_q. Step of q+5
  //        from F(q), S(q) and adj(q-1), written into the queue. The rows
  //        of (R(q-1) - size_q) * rv(n_q) less each limit are reduced to
  //        two, and the rows of the stuffing bits times rv to two more.
  //   t+2  S9: adj(q) from the signs of both margins, in time for the
  //        step of q+6. q+5 is at S4 at the earliest and pops its step.
  //
  // rv(n_q) and the line start come from a delay line that starts at S1.

  localparam logic [14:0] FULL_START  = 15'd2048;
  localparam logic [14:0] FULL_FLOOR  = 15'd1024;
  localparam logic [14:0] FULL_LIMIT  = 15'd32767;
  localparam int          QUEUE_DEPTH = 8;

  // ====================================================================
  // Reciprocal of the remaining pairs, aligned with S8
  // ====================================================================

  logic [9:0]  remaining_pipe [FRONT_LATENCY-1];
  logic [15:0] recip_s6;
  logic [3:0]  exponent_s6;
  logic [15:0] recip_s7;
  logic [3:0]  exponent_s7;
  logic        line_end_s7;
  logic        line_start_s7;
  logic [15:0] recip_s8;
  logic        line_end_s8;

  always_ff @(posedge clk) begin
    remaining_pipe[0] <= s1_remaining;
    for (int i = 1; i < FRONT_LATENCY - 1; i++)
      remaining_pipe[i] <= remaining_pipe[i-1];
  end

  // The table lookup is registered inside, one stage ahead of S7
  vce_recip u_recip (
    .clk      (clk),
    .count    (remaining_pipe[FRONT_LATENCY-3]),
    .recip    (recip_s6),
    .exponent (exponent_s6)
  );

  always_ff @(posedge clk) begin
    recip_s7      <= recip_s6;
    exponent_s7   <= exponent_s6;
    line_end_s7   <= (remaining_pipe[FRONT_LATENCY-2] == 10'd0);
    line_start_s7 <= (remaining_pipe[FRONT_LATENCY-2] == cfg_pairs - 10'd1);
    recip_s8      <= recip_s7;
    line_end_s8   <= line_end_s7;
  end

  // ====================================================================
  // Settings and pair valid (S8)
  // ====================================================================

  // Settings are copied locally, because they only change between
  // frames and the copy keeps the wire from the frame sequencing off the
  // rate loop
  logic [4:0]         target;
  logic [15:0]        target_negated;
  logic [9:0]         pairs;
  logic [14:0]        line_budget;

  always_ff @(posedge clk) begin
    target         <= cfg_target;
    target_negated <= 16'd0 - 16'(cfg_target);
    pairs          <= cfg_pairs;
    line_budget    <= pairs * target;
  end

  logic               size_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      size_valid <= 1'b0;
    else
      size_valid <= pair_valid;
  end

  // ====================================================================
  // Fullness, staging level and line budget (S8)
  // ====================================================================

  // With E = F + size - T, a pair is stuffed where E < 1024, and the
  // stuffing is wider than 8 bits where E < 1016. Both follow from E
  // alone, because F never falls below 1024 and T is at most 24.
  logic [14:0]        fullness;
  logic [15:0]        excess;
  logic [15:0]        excess_sum;
  logic [15:0]        excess_carry;
  logic               stuffed;
  logic               stuffed_wide;
  logic [4:0]         gap;
  logic [4:0]         wide_stuff;
  logic [14:0]        fullness_next;

  assign excess_sum   = {1'b0, fullness} ^ 16'(pair_size) ^ target_negated;
  assign excess_carry = (({1'b0, fullness} & 16'(pair_size)) | ({1'b0, fullness} & target_negated) | (16'(pair_size) & target_negated)) << 1;
  assign excess       = excess_sum + excess_carry;
  assign stuffed      = (excess < 16'(FULL_FLOOR));
  assign stuffed_wide = (excess < 16'(FULL_FLOOR) - 16'd8);

  // Low bits only, because 1024 is a multiple of 32
  assign gap          = 5'(target) - 5'(fullness);
  assign wide_stuff   = gap - 5'(pair_size);

  always_comb begin
    if (stuffed_wide)
      stuff_size = wide_stuff;
    else if (stuffed)
      stuff_size = 5'd8;
    else
      stuff_size = 5'd0;
  end

  // E + 8 is 1024 + E[2:0] where the stuffing is exactly 8 bits
  always_comb begin
    if (stuffed_wide)
      fullness_next = FULL_FLOOR;
    else if (stuffed)
      fullness_next = FULL_FLOOR | 15'(excess[2:0]);
    else if (excess > 16'(FULL_LIMIT))
      fullness_next = FULL_LIMIT;
    else
      fullness_next = excess[14:0];
  end

  assign pair_bits = stuffed_wide ? 7'(gap) : (stuffed ? pair_size + 7'd8 : pair_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fullness <= FULL_START;
    else if (frame_start)
      fullness <= FULL_START;
    else if (size_valid)
      fullness <= fullness_next;
  end

  // S(q) for each of the three stuffing outcomes, selected afterwards
  logic [8:0]         staging;
  logic signed [10:0] staging_plain;
  logic signed [10:0] staging_padded;
  logic signed [10:0] staging_gap;
  logic [8:0]         level_plain;
  logic [8:0]         level_padded;
  logic [8:0]         level_gap;
  logic [8:0]         staging_level;
  logic               over_high_plain;
  logic               over_high_padded;
  logic               over_high_gap;
  logic               over_low_plain;
  logic               over_low_padded;
  logic               over_low_gap;

  assign staging_plain  = $signed({2'b00, staging}) + $signed({4'b0000, pair_size}) - 11'sd32;
  assign staging_padded = $signed({2'b00, staging}) + $signed({4'b0000, pair_size}) - 11'sd24;
  assign staging_gap    = $signed({2'b00, staging}) + $signed({6'b000000, gap}) - 11'sd32;
  assign level_plain    = staging_plain[10] ? 9'd0 : staging_plain[8:0];
  assign level_padded   = staging_padded[10] ? 9'd0 : staging_padded[8:0];
  assign level_gap      = staging_gap[10] ? 9'd0 : staging_gap[8:0];
  assign staging_level  = stuffed_wide ? level_gap : (stuffed ? level_padded : level_plain);

  // S > 96 as S >= 128 or 96 < S < 128, for each outcome
  assign over_high_plain  = |level_plain[8:7];
  assign over_high_padded = |level_padded[8:7];
  assign over_high_gap    = |level_gap[8:7];
  assign over_low_plain   = level_plain[6] & level_plain[5] & (|level_plain[4:0]);
  assign over_low_padded  = level_padded[6] & level_padded[5] & (|level_padded[4:0]);
  assign over_low_gap     = level_gap[6] & level_gap[5] & (|level_gap[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staging <= 9'd0;
    else if (frame_start)
      staging <= 9'd0;
    else if (size_valid)
      staging <= staging_level;
  end

  // R(q-1) is held as slice_base - slice_bits. The budget is loaded as
  // the line's first pair enters S7, so that S8 reads both registers
  // without a select.
  logic signed [17:0] slice_base;
  logic [6:0]         slice_bits;

  always_ff @(posedge clk) begin
    if (pair_valid & line_start_s7) begin
      slice_base <= $signed({3'b000, line_budget});
      slice_bits <= 7'd0;
    end else if (size_valid) begin
      slice_base <= slice_base - $signed({11'd0, slice_bits});
      slice_bits <= pair_bits;
    end
  end

  // ====================================================================
  // Line term (S8 and S9)
  // ====================================================================

  // The product (R(q-1) - c_q) * rv(n_q) less each limit is only needed
  // for its sign. With c_q = size_q + stuffing, S8 reduces the rows of
  // (R(q-1) - size_q) * rv and each limit to two, and the rows of the
  // stuffing bits times rv to two more. S9 adds the four rows and forms
  // the carry into the sign bit.
  //
  // Signed rows are entered with the sign bit inverted and the negated
  // rows with their field inverted. Both leave a constant per row, and
  // the constants of a stage are summed into one extra row.
  localparam int ROWS  = 33;
  localparam int WIDTH = 36;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  function automatic rows_t compress(input rows_t rows, input int count);
    compress = '0;
    for (int g = 0; g < ROWS / 3; g++) begin
      if (3 * g + 2 < count) begin
        compress[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        compress[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (3 * (count / 3) + r < count)
        compress[2*(count/3)+r] = rows[3*(count/3)+r];
    end
  endfunction

  function automatic int compressed(input int count);
    compressed = 2 * (count / 3) + count % 3;
  endfunction

  function automatic rows_t reduce(input rows_t rows, input int count);
    int left;
    reduce = rows;
    left   = count;
    for (int level = 0; level < 10; level++) begin
      if (left > 2) begin
        reduce = compress(reduce, left);
        left   = compressed(left);
      end
    end
  endfunction

  // Carry into bit WIDTH-1 of a + b, as a prefix tree
  function automatic logic sign_of_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-2:0] generate_bits;
    logic [WIDTH-2:0] propagate_bits;
    generate_bits  = a[WIDTH-2:0] & b[WIDTH-2:0];
    propagate_bits = a[WIDTH-2:0] ^ b[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int i = WIDTH - 2; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    sign_of_sum = a[WIDTH-1] ^ b[WIDTH-1] ^ generate_bits[WIDTH-2];
  endfunction

  // 4b < 3T and 2b > 3T, compared before the shift by 15 + e. The limits
  // are registered at S8 from the S7 exponent.
  logic [4:0]       target_low;
  logic [5:0]       target_high;
  logic [WIDTH-1:0] limit_low;
  logic [WIDTH-1:0] limit_high;

  always_ff @(posedge clk) begin
    target_low  <= 5'((7'(cfg_target) * 7'd3 + 7'd3) >> 2);
    target_high <= 6'(((7'(cfg_target) * 7'd3) >> 1) + 7'd1);
    limit_low   <= WIDTH'(target_low) << (5'd15 + 5'(exponent_s7));
    limit_high  <= WIDTH'(target_high) << (5'd15 + 5'(exponent_s7));
  end

  // Rows of (R(q-1) - size_q) * rv. The constant also carries the +1 of
  // each inverted limit and the +2 of the negated stuffing rows of S9.
  rows_t              base_rows;
  logic [WIDTH-1:0]   base_constant;
  rows_t              base_reduced;

  always_comb begin
    logic [17:0] signed_row;
    logic [15:0] negated_row;
    base_rows     = '0;
    base_constant = WIDTH'(3);
    for (int k = 0; k < 16; k++) begin
      signed_row    = {~(slice_base[17] & recip_s8[k]), slice_base[16:0] & {17{recip_s8[k]}}};
      base_rows[k]  = WIDTH'(signed_row) << k;
      base_constant = base_constant - (WIDTH'(1) << (17 + k));
    end
    for (int k = 0; k < 7; k++) begin
      negated_row     = ~(recip_s8 & {16{slice_bits[k]}});
      base_rows[16+k] = WIDTH'(negated_row) << k;
      base_constant   = base_constant + (WIDTH'(1) << k) - (WIDTH'(1) << (16 + k));
    end
    for (int k = 0; k < 7; k++) begin
      negated_row     = ~(recip_s8 & {16{pair_size[k]}});
      base_rows[23+k] = WIDTH'(negated_row) << k;
      base_constant   = base_constant + (WIDTH'(1) << k) - (WIDTH'(1) << (16 + k));
    end
    base_rows[30] = base_constant;
  end

  assign base_reduced = reduce(base_rows, 31);

  rows_t low_rows;
  rows_t high_rows;
  rows_t low_reduced;
  rows_t high_reduced;

  always_comb begin
    low_rows     = '0;
    high_rows    = '0;
    low_rows[0]  = base_reduced[0];
    low_rows[1]  = base_reduced[1];
    low_rows[2]  = ~limit_low;
    high_rows[0] = base_reduced[0];
    high_rows[1] = base_reduced[1];
    high_rows[2] = ~limit_high;
  end

  assign low_reduced  = reduce(low_rows, 3);
  assign high_reduced = reduce(high_rows, 3);

  // Stuffing bits times rv. The wide count does not wait for the
  // stuffing decision, which only selects among the three products.
  rows_t            wide_rows;
  rows_t            wide_reduced;
  logic [WIDTH-1:0] stuff_sum;
  logic [WIDTH-1:0] stuff_carry;

  always_comb begin
    wide_rows = '0;
    for (int k = 0; k < 5; k++)
      wide_rows[k] = WIDTH'(recip_s8 & {16{wide_stuff[k]}}) << k;
  end

  assign wide_reduced = reduce(wide_rows, 5);

  always_comb begin
    if (stuffed_wide) begin
      stuff_sum   = wide_reduced[0];
      stuff_carry = wide_reduced[1];
    end else if (stuffed) begin
      stuff_sum   = WIDTH'(recip_s8) << 3;
      stuff_carry = '0;
    end else begin
      stuff_sum   = '0;
      stuff_carry = '0;
    end
  end

  logic               term_valid;
  logic [WIDTH-1:0]   term_low_sum;
  logic [WIDTH-1:0]   term_low_carry;
  logic [WIDTH-1:0]   term_high_sum;
  logic [WIDTH-1:0]   term_high_carry;
  logic [WIDTH-1:0]   term_stuff_sum;
  logic [WIDTH-1:0]   term_stuff_carry;
  logic               term_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= size_valid;
  end

  // Stage registers that are read only in the next cycle load in every
  // cycle, which avoids the slower enable flip-flops on these paths
  always_ff @(posedge clk) begin
    term_low_sum     <= low_reduced[0];
    term_low_carry   <= low_reduced[1];
    term_high_sum    <= high_reduced[0];
    term_high_carry  <= high_reduced[1];
    term_stuff_sum   <= ~stuff_sum;
    term_stuff_carry <= ~stuff_carry;
    term_line_end    <= line_end_s8;
  end

  // Signs of both margins (S9)
  rows_t             low_final;
  rows_t             high_final;
  rows_t             low_pair;
  rows_t             high_pair;
  logic              below_low;
  logic              below_high;
  logic signed [1:0] adj_now;
  logic signed [1:0] adj_held;
  logic signed [1:0] adj;

  always_comb begin
    low_final     = '0;
    high_final    = '0;
    low_final[0]  = term_low_sum;
    low_final[1]  = term_low_carry;
    low_final[2]  = term_stuff_sum;
    low_final[3]  = term_stuff_carry;
    high_final[0] = term_high_sum;
    high_final[1] = term_high_carry;
    high_final[2] = term_stuff_sum;
    high_final[3] = term_stuff_carry;
  end

  assign low_pair   = reduce(low_final, 4);
  assign high_pair  = reduce(high_final, 4);
  assign below_low  = sign_of_sum(low_pair[0], low_pair[1]);
  assign below_high = sign_of_sum(high_pair[0], high_pair[1]);

  always_comb begin
    if (term_line_end)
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
    else if (term_valid)
      adj_held <= adj_now;
  end

  // Pair q at S8 needs adj(q-1), which is in S9 in the same cycle when
  // the two pairs follow each other without a bubble
  assign adj = term_valid ? adj_now : adj_held;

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

  // F(q) is read from E, since a stuffed pair leaves F at index 1 and E
  // at index 0, which give the same step
  assign table_index = (excess[15] | excess[14]) ? 4'd15 : excess[13:10];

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

  assign staging_over_high = stuffed_wide ? over_high_gap : (stuffed ? over_high_padded : over_high_plain);
  assign staging_over_low  = stuffed_wide ? over_low_gap : (stuffed ? over_low_padded : over_low_plain);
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
  assign queue_push = size_valid;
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
      if (size_valid)
        assert (fullness_next >= FULL_FLOOR)
          else $error("fullness below 1024 after a pair");
      if (size_valid)
        assert (stuff_size <= 5'd20)
          else $error("stuffing longer than 20 bits");
      if (size_valid)
        assert ((stuffed_wide ? staging_gap : (stuffed ? staging_padded : staging_plain)) < 11'sd512)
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
