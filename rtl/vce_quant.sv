// ----------------------------------------------------------------------
// vce_quant.sv
// One-cycle reconstruction loop of a slice
// ----------------------------------------------------------------------

module vce_quant #(
  parameter int ICH_ENTRIES = 8,
  parameter int IW          = $clog2(ICH_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Pair at S3
  input  logic [31:0]          s3_left,
  input  logic [31:0]          s3_right,

  // Pair at S4
  input  logic                 s4_valid,
  input  logic                 s4_first_frame,
  input  logic                 s4_first_line,
  input  logic                 s4_line0,
  input  logic                 s4_last_line,
  input  logic                 s4_last_frame,
  input  logic [9:0]           s4_j,
  input  logic [31:0]          s4_above_left,
  input  logic [31:0]          s4_above_right,
  input  logic [31:0]          s4_corner_left,
  input  logic [31:0]          s4_line_start,
  input  logic                 hit_left,
  input  logic                 hit_right,
  input  logic [IW-1:0]        index_left,
  input  logic [IW-1:0]        index_right,
  input  logic [31:0]          value_left,
  input  logic [31:0]          value_right,

  // Step queue
  input  logic [3:0]           rc_step,
  output logic                 rc_step_take,

  // Reconstructed pair
  output logic                 s6_valid,
  output logic                 s6_last_line,
  output logic [9:0]           s6_j,
  output logic [63:0]          s6_pair,

  // Record of the pair
  output logic                 q_valid,
  output logic                 q_first_frame,
  output logic                 q_first_line,
  output logic                 q_last_line,
  output logic                 q_last_frame,
  output logic [9:0]           q_j,
  output logic [3:0]           q_step,
  output logic [1:0]           q_hist,
  output logic [IW-1:0]        q_index_left,
  output logic [IW-1:0]        q_index_right,
  output logic [5:0][12:0]     q_res
);

  // ====================================================================
  // Pair at S4
  // ====================================================================

  logic [31:0] pixel_s4 [2];
  logic [31:0] above    [2];
  logic [31:0] corner   [2];
  logic [11:0] mask_s4;
  logic [11:0] half_s4;
  logic [12:0] unit_s4;
  logic        line_one;
  logic        load_start;

  always_ff @(posedge clk) begin
    pixel_s4[0] <= s3_left;
    pixel_s4[1] <= s3_right;
  end

  assign above[0]  = s4_above_left;
  assign above[1]  = s4_above_right;
  assign corner[0] = s4_corner_left;
  assign corner[1] = s4_above_left;

  // Step decode
  assign rc_step_take = s4_valid;

  for (genvar i = 0; i < 13; i++) begin : g_unit
    assign unit_s4[i] = (rc_step == 4'(i));
  end

  for (genvar i = 0; i < 12; i++) begin : g_mask
    assign mask_s4[i] = (rc_step > 4'(i));
    assign half_s4[i] = (rc_step == 4'(i + 1));
  end

  // A line of one pair predicts each pixel from the pixel above, which
  // is the same pixel of the previous pair and so comes from the loop.
  assign line_one   = s4_first_line && s4_last_line;
  assign load_start = s4_valid && s4_first_line && (s4_line0 || !s4_last_line);

  // ====================================================================
  // Pair at S5
  // ====================================================================

  logic          s5_valid;
  logic          first_frame_s5;
  logic          first_line_s5;
  logic          last_line_s5;
  logic          last_frame_s5;
  logic [9:0]    j_s5;
  logic [3:0]    step_s5;
  logic [11:0]   mask_s5;
  logic [11:0]   half_s5;
  logic [12:0]   unit_s5;
  logic [31:0]   stored_s5 [2];
  logic          force_s5;
  logic          line_one_s5;
  logic          hit_s5   [2];
  logic [IW-1:0] index_s5 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    first_frame_s5 <= s4_first_frame;
    first_line_s5  <= s4_first_line;
    last_line_s5   <= s4_last_line;
    last_frame_s5  <= s4_last_frame;
    j_s5           <= s4_j;
    step_s5        <= rc_step;
    mask_s5        <= mask_s4;
    half_s5        <= half_s4;
    unit_s5        <= unit_s4;
    stored_s5[0]   <= value_left;
    stored_s5[1]   <= value_right;
    force_s5       <= s4_line0 || line_one;
    line_one_s5    <= line_one;
    hit_s5[0]      <= hit_left;
    hit_s5[1]      <= hit_right;
    index_s5[0]    <= index_left;
    index_s5[1]    <= index_right;
  end

  // ====================================================================
  // Pair at S6
  // ====================================================================

  logic [3:0]    step_s6;
  logic [11:0]   half_s6;
  logic          first_frame_s6;
  logic          first_line_s6;
  logic          last_frame_s6;
  logic          hit_s6   [2];
  logic [IW-1:0] index_s6 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    first_frame_s6 <= first_frame_s5;
    first_line_s6  <= first_line_s5;
    s6_last_line   <= last_line_s5;
    last_frame_s6  <= last_frame_s5;
    s6_j           <= j_s5;
    step_s6        <= step_s5;
    half_s6        <= half_s5;
    hit_s6[0]      <= hit_s5[0];
    hit_s6[1]      <= hit_s5[1];
    index_s6[0]    <= index_s5[0];
    index_s6[1]    <= index_s5[1];
  end

  // ====================================================================
  // Component slices of the loop
  // ====================================================================

  // Left neighbour, one copy per pixel. The loop reads only these, and
  // s6_pair is the copy for the history and the line buffer.
  logic [31:0] left_near [2];
  logic [31:0] rebuilt   [2];
  logic [12:0] residual  [2][3];

  // With t = (v + h) - P, the value is the high part of v + h, less one
  // step where the low k bits of the subtraction borrow, joined to the
  // low k bits of P. Each borrow is the carry out of an adder whose bits
  // at and above k are forced to propagate.
  for (genvar x = 0; x < 2; x++) begin : g_pixel
    for (genvar part = 0; part < 3; part++) begin : g_component
      localparam int              W   = (part == 0) ? 10 : 11;
      localparam int              LSB = (part == 0) ? 22 : ((part == 1) ? 11 : 0);
      localparam logic [W-1:0]    M   = '1;

      // --------------------------------------------------------------
      // Terms that do not depend on a (S4)
      // --------------------------------------------------------------

      logic [W-1:0]  value;
      logic [W-1:0]  b;
      logic [W-1:0]  c;
      logic [W-1:0]  slope;
      logic          c_ge_b;
      logic          b_ge_c;
      logic [12:0]   plane_base;
      logic [W-1:0]  order_unused;
      logic          plane_unused;
      logic [12:0]   save_sum;
      logic [12:0]   save_major;

      assign value = pixel_s4[x][LSB +: W];
      assign b     = above[x][LSB +: W];
      assign c     = corner[x][LSB +: W];

      // Predictor terms
      vce_add #(.WIDTH(W)) u_slope (
        .x         (b),
        .y         (~c),
        .carry_in  (1'b1),
        .sum       (slope),
        .carry_out (b_ge_c)
      );

      vce_add #(.WIDTH(W)) u_c_ge_b (
        .x         (c),
        .y         (~b),
        .carry_in  (1'b1),
        .sum       (order_unused),
        .carry_out (c_ge_b)
      );

      // v + c - b, carry-save ahead of one prefix adder
      assign save_sum   = 13'(value) ^ 13'(c) ^ ~13'(b);
      assign save_major = (13'(value) & 13'(c)) | ((13'(value) | 13'(c)) & ~13'(b));

      vce_add #(.WIDTH(13)) u_plane_base (
        .x         (save_sum),
        .y         ({save_major[11:0], 1'b0}),
        .carry_in  (1'b1),
        .sum       (plane_base),
        .carry_out (plane_unused)
      );

      logic [W-1:0]  value_s5;
      logic [W-1:0]  b_s5;
      logic [W-1:0]  c_s5;
      logic [W-1:0]  slope_s5;
      logic          c_ge_b_s5;
      logic          c_le_b_s5;
      logic [12:0]   plane_base_s5;

      always_ff @(posedge clk) begin
        value_s5      <= value;
        b_s5          <= b;
        c_s5          <= c;
        slope_s5      <= slope;
        c_ge_b_s5     <= c_ge_b;
        c_le_b_s5     <= b_ge_c;
        plane_base_s5 <= plane_base;
      end

      // --------------------------------------------------------------
      // Terms of the step (S5)
      // --------------------------------------------------------------

      // The step arrives late in S4, so h is added here, beside the loop.
      // Adding h flips bit k - 1 of the low k bits and carries bit k - 1
      // into bit k, which gives the low bits and bit k without an adder.
      logic [12:0]   value_half;
      logic [12:0]   value_less;
      logic          half_unused;
      logic          carry_less;
      logic [11:0]   value_top;
      logic [11:0]   base_top;
      logic [12:0]   value_plane;
      logic          bit_k;

      vce_add #(.WIDTH(13)) u_value_half (
        .x         (13'(value_s5)),
        .y         (13'(half_s5)),
        .carry_in  (1'b0),
        .sum       (value_half),
        .carry_out (half_unused)
      );

      // v - h stands for v + h - 2^k above bit k
      vce_add #(.WIDTH(12)) u_value_less (
        .x         (12'(value_s5)),
        .y         (~half_s5),
        .carry_in  (1'b1),
        .sum       (value_less[11:0]),
        .carry_out (carry_less)
      );

      assign value_less[12] = !carry_less;

      assign value_top   = (12'(value_s5) ^ half_s5) | ~mask_s5;
      assign base_top    = (plane_base_s5[11:0] ^ half_s5) | ~mask_s5;
      assign value_plane = plane_base_s5 ^ 13'(value_s5);
      assign bit_k       = |(~(value_plane ^ {value_plane[11:0], 1'b0} ^ 13'(slope_s5)) & unit_s5);

      // --------------------------------------------------------------
      // Bounds and the step from b (S5)
      // --------------------------------------------------------------

      logic [12:0]   high_0;
      logic [12:0]   high_1;
      logic          floor_1;
      logic [W-1:0]  base_0;
      logic [W-1:0]  base_1;
      logic [W-1:0]  b_low;
      logic          carry_b;
      logic [W-1:0]  rebuilt_b;
      logic [W-1:0]  early;
      logic [11:0]   sum_b_unused;

      assign high_0  = value_half & ~{1'b0, mask_s5};
      assign high_1  = value_less & ~{1'b0, mask_s5};
      assign floor_1 = value_less[12];
      assign base_0  = (|high_0[12:W]) ? M : high_0[W-1:0];
      assign base_1  = floor_1 ? '0 : ((|high_1[11:W]) ? M : high_1[W-1:0]);

      assign b_low = b_s5 & mask_s5[W-1:0];

      vce_add #(.WIDTH(12)) u_carry_b (
        .x         (value_top),
        .y         (~12'(b_s5) & mask_s5),
        .carry_in  (1'b1),
        .sum       (sum_b_unused),
        .carry_out (carry_b)
      );

      assign rebuilt_b = carry_b ? (base_0 | b_low) : (base_1 | (floor_1 ? '0 : b_low));
      assign early     = hit_s5[x] ? stored_s5[x][LSB +: W] : rebuilt_b;

      // --------------------------------------------------------------
      // Loop (S5)
      // --------------------------------------------------------------

      logic [W-1:0]  a;
      logic [11:0]   a_cut;
      logic [W-1:0]  a_low;
      logic          c_ge_a;
      logic          a_ge_c;
      logic          a_ge_b;
      logic          c_le_a;
      logic          a_lt_b;
      logic          above_all;
      logic          below_all;
      logic          pick_a;
      logic          pick_b;
      logic          carry_a;
      logic          carry_base;
      logic          carry_plane;
      logic          plane_bit;
      logic [W:0]    plane_sum_low;
      logic [W-1:0]  plane;
      logic [W-1:0]  plane_low;
      logic [W-1:0]  rebuilt_a;
      logic [W-1:0]  rebuilt_plane;
      logic [W-1:0]  compare_unused [3];
      logic [11:0]   sum_unused [2];

      assign a     = left_near[x][LSB +: W];
      assign a_cut = ~12'(a) & mask_s5;
      assign a_low = a & mask_s5[W-1:0];

      vce_add #(.WIDTH(W)) u_c_ge_a (
        .x         (c_s5),
        .y         (~a),
        .carry_in  (1'b1),
        .sum       (compare_unused[0]),
        .carry_out (c_ge_a)
      );

      vce_add #(.WIDTH(W)) u_a_ge_c (
        .x         (a),
        .y         (~c_s5),
        .carry_in  (1'b1),
        .sum       (compare_unused[1]),
        .carry_out (a_ge_c)
      );

      vce_add #(.WIDTH(W)) u_a_ge_b (
        .x         (a),
        .y         (~b_s5),
        .carry_in  (1'b1),
        .sum       (compare_unused[2]),
        .carry_out (a_ge_b)
      );

      // Borrow of the low k bits of (v + h) - a
      vce_add #(.WIDTH(12)) u_carry_a (
        .x         (value_top),
        .y         (a_cut),
        .carry_in  (1'b1),
        .sum       (sum_unused[0]),
        .carry_out (carry_a)
      );

      // Borrow into bit k of (v + c - b + h) - a
      vce_add #(.WIDTH(12)) u_carry_base (
        .x         (base_top),
        .y         (a_cut),
        .carry_in  (1'b1),
        .sum       (sum_unused[1]),
        .carry_out (carry_base)
      );

      // a + b - c, with the carry into bit k out of the top. The top bit
      // propagates only while k lies inside the component.
      vce_add #(.WIDTH(W + 1)) u_plane (
        .x         ({1'b0, a_low}),
        .y         ({~mask_s5[W-1], slope_s5 | ~mask_s5[W-1:0]}),
        .carry_in  (1'b0),
        .sum       (plane_sum_low),
        .carry_out (plane_bit)
      );

      // The bits of a cancel between the two sums at bit k, which leaves
      // the two carries and a term known from the registers.
      assign carry_plane = !(bit_k ^ carry_base ^ plane_bit);

      assign plane     = plane_sum_low[W-1:0];
      assign plane_low = plane & mask_s5[W-1:0];

      assign c_le_a    = a_ge_c;
      assign a_lt_b    = !a_ge_b;
      assign above_all = c_ge_a && c_ge_b_s5;
      assign below_all = c_le_a && c_le_b_s5;
      assign pick_a    = force_s5 || (above_all && a_lt_b) || (!above_all && below_all && !a_lt_b);
      assign pick_b    = !force_s5 && ((above_all && !a_lt_b) || (!above_all && below_all && a_lt_b));

      assign rebuilt_a     = carry_a ? (base_0 | a_low) : (base_1 | (floor_1 ? '0 : a_low));
      assign rebuilt_plane = carry_plane ? (base_0 | plane_low) : (base_1 | (floor_1 ? '0 : plane_low));

      assign rebuilt[x][LSB +: W] = (hit_s5[x] || pick_b) ? early : (pick_a ? rebuilt_a : rebuilt_plane);

      // --------------------------------------------------------------
      // Quantized residual (S6)
      // --------------------------------------------------------------

      // The residual is t = (v + h) - a, (v + h) - b or (v + c - b + h) - a,
      // so S5 registers the operands without h and S6 adds it.
      logic [12:0]   minuend_s6;
      logic [W-1:0]  subtrahend_s6;
      logic [12:0]   t_s6;

      always_ff @(posedge clk) begin
        minuend_s6    <= (pick_a || pick_b) ? 13'(value_s5) : plane_base_s5;
        subtrahend_s6 <= pick_b ? b_s5 : a;
      end

      assign t_s6              = minuend_s6 + 13'(half_s6) - 13'(subtrahend_s6);
      assign residual[x][part] = hit_s6[x] ? 13'd0 : 13'($signed(t_s6) >>> step_s6);
    end
  end

  // ====================================================================
  // Loop registers
  // ====================================================================

  // A pair at the start of a line in S4 sets the left neighbour itself, so
  // the last pair of the previous line in S5 must not overwrite it.
  logic take;

  assign take = s5_valid && !load_start;

  always_ff @(posedge clk) begin
    if (take) begin
      left_near[0] <= line_one_s5 ? rebuilt[0] : rebuilt[1];
      left_near[1] <= rebuilt[1];
    end else if (load_start) begin
      left_near[0] <= s4_line_start;
      left_near[1] <= s4_line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid)
      s6_pair <= {rebuilt[1], rebuilt[0]};
  end

  // ====================================================================
  // Record (end of S6)
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid       <= 1'b0;
      q_first_frame <= 1'b0;
      q_first_line  <= 1'b0;
      q_last_line   <= 1'b0;
      q_last_frame  <= 1'b0;
      q_j           <= '0;
      q_step        <= '0;
      q_hist        <= '0;
      q_index_left  <= '0;
      q_index_right <= '0;
      q_res         <= '0;
    end else begin
      q_valid <= s6_valid;
      if (s6_valid) begin
        q_first_frame <= first_frame_s6;
        q_first_line  <= first_line_s6;
        q_last_line   <= s6_last_line;
        q_last_frame  <= last_frame_s6;
        q_j           <= s6_j;
        q_step        <= step_s6;
        q_hist        <= {hit_s6[0], hit_s6[1]};
        q_index_left  <= hit_s6[0] ? index_s6[0] : '0;
        q_index_right <= hit_s6[1] ? index_s6[1] : '0;
        for (int part = 0; part < 3; part++) begin
          q_res[2*part]   <= residual[0][part];
          q_res[2*part+1] <= residual[1][part];
        end
      end
    end
  end

endmodule
