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
  output logic [6:0]  pair_bits,

  // Step queue to S4
  input  logic        step_take,
  output logic [3:0]  step
);

  // Rate loop for pair q whose record is at S7 in cycle t, with no
  // bubbles (bubbles only add slack):
  //
  //   t    S7: size and stuffing of q, F(q) and the bits c_q registered.
  //        The rows of R(q-1) * rv(n_q) are reduced to two.
  //   t+1  S8: step of q+5 from F(q), S(q) and adj(q-1), written into
  //        the queue. The rows of c_q * rv(n_q) and the limits are
  //        taken off.
  //   t+2  S9: adj(q) from the signs of both margins. It reaches the
  //        step of q+6, which is computed in this cycle at the earliest.
  //        q+5 is at S4 at the earliest and pops its step.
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

  // The table lookup is registered inside, one stage ahead of S7
  vce_recip u_recip (
    .clk      (clk),
    .count    (remaining_pipe[FRONT_LATENCY-3]),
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

  // Stuffing of max(d, 8) bits, d = gap - size, taken from the early
  // gap_left so that the residual meets one short subtraction
  always_comb begin
    if (stuffed_wide)
      stuff_size = 5'(gap_left) - 5'(pair_residual);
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

  // The product (R(q-1) - c_q) * rv(n_q) less each limit is only needed
  // for its sign, so it stays in carry-save form up to S9. S7 reduces the
  // rows of R(q-1) * rv, S8 takes off the rows of c_q * rv and the limits,
  // and S9 forms the carry into the sign bit.
  //
  // Signed rows are entered with the sign bit inverted and the negated
  // rows with their field inverted. Both leave a constant per row, and
  // the constants of a stage are summed into one extra row.
  localparam int ROWS  = 24;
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
    for (int level = 0; level < 8; level++) begin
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

  // Rows of R(q-1) * rv, with R(q-1) = slice_base - slice_bits (S7)
  logic signed [17:0] slice_base;
  logic [6:0]         slice_bits;
  rows_t              base_rows;
  logic [WIDTH-1:0]   base_constant;
  rows_t              base_reduced;

  assign slice_base = line_start_s7 ? $signed({3'b000, line_budget}) : line_base;
  assign slice_bits = line_start_s7 ? 7'd0 : line_bits;

  always_comb begin
    logic [17:0] signed_row;
    logic [15:0] negated_row;
    base_rows     = '0;
    base_constant = '0;
    for (int k = 0; k < 16; k++) begin
      signed_row    = {~(slice_base[17] & recip_s7[k]), slice_base[16:0] & {17{recip_s7[k]}}};
      base_rows[k]  = WIDTH'(signed_row) << k;
      base_constant = base_constant - (WIDTH'(1) << (17 + k));
    end
    for (int k = 0; k < 7; k++) begin
      negated_row     = ~(recip_s7 & {16{slice_bits[k]}});
      base_rows[16+k] = WIDTH'(negated_row) << k;
      base_constant   = base_constant + (WIDTH'(1) << k) - (WIDTH'(1) << (16 + k));
    end
    base_rows[23] = base_constant;
  end

  assign base_reduced = reduce(base_rows, 24);

  logic               term_valid;
  logic [WIDTH-1:0]   term_sum;
  logic [WIDTH-1:0]   term_carry;
  logic [WIDTH-1:0]   term_limit_low;
  logic [WIDTH-1:0]   term_limit_high;
  logic [6:0]         term_bits;
  logic [15:0]        term_recip;
  logic               term_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= pair_valid;
  end

  // 4b < 3T and 2b > 3T, compared before the shift by 15 + e
  logic [4:0]  target_low;
  logic [5:0]  target_high;

  always_ff @(posedge clk) begin
    target_low  <= 5'((7'(cfg_target) * 7'd3 + 7'd3) >> 2);
    target_high <= 6'(((7'(cfg_target) * 7'd3) >> 1) + 7'd1);
  end

  // Stage registers that are read only in the next cycle load in every
  // cycle, which avoids the slower enable flip-flops on these paths
  always_ff @(posedge clk) begin
    term_sum        <= base_reduced[0];
    term_carry      <= base_reduced[1];
    term_limit_low  <= WIDTH'(target_low) << (5'd15 + 5'(exponent_s7));
    term_limit_high <= WIDTH'(target_high) << (5'd15 + 5'(exponent_s7));
    term_bits       <= pair_bits;
    term_recip      <= recip_s7;
    term_line_end   <= line_end_s7;
  end

  // Rows of c_q * rv taken off, then each limit (S8)
  rows_t            bits_rows;
  logic [WIDTH-1:0] bits_constant;
  rows_t            bits_reduced;
  rows_t            low_rows;
  rows_t            high_rows;
  rows_t            low_reduced;
  rows_t            high_reduced;

  always_comb begin
    logic [15:0] negated_row;
    bits_rows     = '0;
    bits_constant = WIDTH'(1);
    bits_rows[0]  = term_sum;
    bits_rows[1]  = term_carry;
    for (int k = 0; k < 7; k++) begin
      negated_row    = ~(term_recip & {16{term_bits[k]}});
      bits_rows[2+k] = WIDTH'(negated_row) << k;
      bits_constant  = bits_constant + (WIDTH'(1) << k) - (WIDTH'(1) << (16 + k));
    end
    bits_rows[9] = bits_constant;
  end

  assign bits_reduced = reduce(bits_rows, 10);

  always_comb begin
    low_rows     = '0;
    high_rows    = '0;
    low_rows[0]  = bits_reduced[0];
    low_rows[1]  = bits_reduced[1];
    low_rows[2]  = ~term_limit_low;
    high_rows[0] = bits_reduced[0];
    high_rows[1] = bits_reduced[1];
    high_rows[2] = ~term_limit_high;
  end

  assign low_reduced  = reduce(low_rows, 3);
  assign high_reduced = reduce(high_rows, 3);

  logic               product_valid;
  logic [WIDTH-1:0]   product_low_sum;
  logic [WIDTH-1:0]   product_low_carry;
  logic [WIDTH-1:0]   product_high_sum;
  logic [WIDTH-1:0]   product_high_carry;
  logic               product_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    product_low_sum    <= low_reduced[0];
    product_low_carry  <= low_reduced[1];
    product_high_sum   <= high_reduced[0];
    product_high_carry <= high_reduced[1];
    product_line_end   <= term_line_end;
  end

  // Signs of both margins (S9)
  logic              below_low;
  logic              below_high;
  logic signed [1:0] adj_now;
  logic signed [1:0] adj_held;
  logic signed [1:0] adj;

  assign below_low  = sign_of_sum(product_low_sum, product_low_carry);
  assign below_high = sign_of_sum(product_high_sum, product_high_carry);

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
