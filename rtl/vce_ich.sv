// ----------------------------------------------------------------------
// vce_ich.sv
// Indexed color history of a slice
// ----------------------------------------------------------------------

module vce_ich #(
  parameter int ICH_ENTRIES = 8,
  parameter int IW          = $clog2(ICH_ENTRIES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // Pair at S3
  input  logic          s3_valid,
  input  logic          s3_first_frame,
  input  logic [31:0]   s3_left,
  input  logic [31:0]   s3_right,

  // Reconstructed pairs not yet in the history
  input  logic [63:0]   recent_0,
  input  logic [63:0]   recent_1,
  input  logic [63:0]   recent_2,

  // Decision at S4
  input  logic [3:0]    step,
  output logic          hit_left,
  output logic          hit_right,
  output logic [IW-1:0] index_left,
  output logic [IW-1:0] index_right,
  output logic [31:0]   value_left,
  output logic [31:0]   value_right
);

  localparam int N = ICH_ENTRIES;

  // Smallest step whose half-width covers every component, from the OR
  // of |v - e| - 1 over the components
  function automatic logic [3:0] pixel_level(input logic differs, input logic [10:0] excess);
    logic [3:0] level;
    level = {3'd0, differs};
    for (int i = 0; i < 11; i++) begin
      if (excess[i])
        level = 4'(i + 2);
    end
    return level;
  endfunction

  // ====================================================================
  // History and levels of the pair at S4
  // ====================================================================

  // The history moves to the state after pair p - 3 as pair p enters S4.
  // The distances are taken in S3, before the step is known, and are kept
  // as the smallest step at which each entry matches (level). The levels
  // move with their entries, so the decision in S4 is one compare per
  // entry and its index reads the same history.
  logic [31:0]  entry_value [N];
  logic [N-1:0] entry_valid;
  logic [3:0]   level       [2][N];
  logic [1:0]   frame_pairs;

  // ====================================================================
  // Pending update (S3)
  // ====================================================================

  // Pair p - 3 is the oldest reconstructed pair that is not in the
  // history yet. Pairs p - 1 and p - 2 sit in S4 and S5 or are done.
  logic [63:0] incoming;
  logic [31:0] incoming_left;
  logic [31:0] incoming_right;
  logic        apply;
  logic        s4_valid;
  logic [2:0]  take_recent;

  // The source of pair p - 3 is decoded a cycle ahead into its own
  // registers. The shared S5 valid drives the whole line buffer select and
  // arrived too late for the distances.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid    <= 1'b0;
      take_recent <= 3'b100;
    end else begin
      s4_valid    <= s3_valid;
      take_recent <= {!s3_valid && !s4_valid, s3_valid ^ s4_valid, s3_valid && s4_valid};
    end
  end

  assign incoming = ({64{take_recent[0]}} & recent_0)
                  | ({64{take_recent[1]}} & recent_1)
                  | ({64{take_recent[2]}} & recent_2);

  assign incoming_left  = incoming[31:0];
  assign incoming_right = incoming[63:32];
  assign apply          = s3_valid && !s3_first_frame && (frame_pairs == 2'd3);

  // ====================================================================
  // Distances (S3)
  // ====================================================================

  logic [31:0] pixel     [2];
  logic [31:0] candidate [N+2];
  logic [3:0]  level_entry [2][N];
  logic [3:0]  level_left  [2];
  logic [3:0]  level_right [2];

  assign pixel[0] = s3_left;
  assign pixel[1] = s3_right;

  for (genvar i = 0; i < N; i++) begin : g_candidate
    assign candidate[i] = entry_value[i];
  end

  assign candidate[N]     = incoming_left;
  assign candidate[N + 1] = incoming_right;

  // Both differences of a component are formed side by side on prefix
  // adders. A subtraction followed by a negation maps to two ripple chains
  // in series, which did not fit the cycle.
  for (genvar x = 0; x < 2; x++) begin : g_distance
    for (genvar i = 0; i < N + 2; i++) begin : g_entry
      logic [10:0] excess  [3];
      logic [2:0]  differs;
      logic [3:0]  level_of;

      for (genvar part = 0; part < 3; part++) begin : g_component
        localparam int W   = (part == 0) ? 10 : 11;
        localparam int LSB = (part == 0) ? 22 : ((part == 1) ? 11 : 0);

        logic [W-1:0] value_over;
        logic [W-1:0] entry_over;
        logic         value_greater;
        logic         entry_greater;
        logic [W-1:0] distance_less;

        vce_add #(.WIDTH(W)) u_value_over (
          .x         (pixel[x][LSB +: W]),
          .y         (~candidate[i][LSB +: W]),
          .carry_in  (1'b0),
          .sum       (value_over),
          .carry_out (value_greater)
        );

        vce_add #(.WIDTH(W)) u_entry_over (
          .x         (candidate[i][LSB +: W]),
          .y         (~pixel[x][LSB +: W]),
          .carry_in  (1'b0),
          .sum       (entry_over),
          .carry_out (entry_greater)
        );

        assign distance_less = ({W{value_greater}} & value_over) | ({W{entry_greater}} & entry_over);
        assign excess[part]  = 11'(distance_less);
        assign differs[part] = value_greater | entry_greater;
      end

      assign level_of = pixel_level(|differs, excess[0] | excess[1] | excess[2]);

      if (i < N) begin : g_held
        assign level_entry[x][i] = level_of;
      end else if (i == N) begin : g_left
        assign level_left[x] = level_of;
      end else begin : g_right
        assign level_right[x] = level_of;
      end
    end
  end

  // ====================================================================
  // Move to front, left pixel then right pixel (S3)
  // ====================================================================

  logic [N-1:0] equal_left;
  logic [N-1:0] equal_right;
  logic         equal_pair;
  logic [N-1:0] keep_1;
  logic [N-1:0] keep_2;
  logic [N-1:0] move_0;
  logic [N-1:0] move_1;
  logic [N-1:0] move_2;
  logic [31:0]  value_2 [N];
  logic [N-1:0] valid_2;
  logic [3:0]   level_2 [2][N];

  for (genvar i = 0; i < N; i++) begin : g_equal
    assign equal_left[i]  = entry_valid[i] && (entry_value[i] == incoming_left);
    assign equal_right[i] = entry_valid[i] && (entry_value[i] == incoming_right);
  end

  assign equal_pair = (incoming_left == incoming_right);

  // Entry i stays in place when the removed entry lies above it. For the
  // right pixel this is read from the history before the left update. An
  // entry that the left pixel removed and the right pixel matches means
  // the two pixels are equal, which equal_pair covers.
  assign keep_1[0] = 1'b0;
  assign keep_2[0] = 1'b0;
  assign keep_2[1] = equal_pair;

  for (genvar i = 1; i < N; i++) begin : g_keep
    assign keep_1[i] = |equal_left[i-1:0];
  end

  for (genvar i = 2; i < N; i++) begin : g_keep_right
    assign keep_2[i] = equal_pair || (|equal_right[i-2:0]) || (equal_right[i-1] && keep_1[i-1]);
  end

  // Entry i of the new history comes from entry i, i - 1 or i - 2
  for (genvar i = 2; i < N; i++) begin : g_move
    assign move_0[i] = keep_2[i] && keep_1[i];
    assign move_1[i] = keep_2[i] ? !keep_1[i] : keep_1[i-1];
    assign move_2[i] = !keep_2[i] && !keep_1[i-1];
  end

  always_comb begin
    value_2[0] = incoming_right;
    valid_2[0] = 1'b1;
    value_2[1] = keep_2[1] ? (keep_1[1] ? entry_value[1] : entry_value[0]) : incoming_left;
    valid_2[1] = keep_2[1] ? (keep_1[1] ? entry_valid[1] : entry_valid[0]) : 1'b1;
    for (int i = 2; i < N; i++) begin
      value_2[i] = ({32{move_0[i]}} & entry_value[i])
                 | ({32{move_1[i]}} & entry_value[i-1])
                 | ({32{move_2[i]}} & entry_value[i-2]);
      valid_2[i] = (move_0[i] && entry_valid[i])
                 || (move_1[i] && entry_valid[i-1])
                 || (move_2[i] && entry_valid[i-2]);
    end

    for (int x = 0; x < 2; x++) begin
      level_2[x][0] = level_right[x];
      level_2[x][1] = keep_2[1] ? (keep_1[1] ? level_entry[x][1] : level_entry[x][0]) : level_left[x];
      for (int i = 2; i < N; i++) begin
        level_2[x][i] = ({4{move_0[i]}} & level_entry[x][i])
                      | ({4{move_1[i]}} & level_entry[x][i-1])
                      | ({4{move_2[i]}} & level_entry[x][i-2]);
      end
    end
  end

  // ====================================================================
  // Update as the pair enters S4
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      frame_pairs <= '0;
    end else if (s3_valid) begin
      if (s3_first_frame) begin
        entry_valid <= '0;
        frame_pairs <= 2'd1;
      end else begin
        if (apply)
          entry_valid <= valid_2;
        if (frame_pairs != 2'd3)
          frame_pairs <= frame_pairs + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      for (int i = 0; i < N; i++)
        entry_value[i] <= value_2[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < N; i++)
        level[x][i] <= apply ? level_2[x][i] : level_entry[x][i];
    end
  end

  // ====================================================================
  // Decision and value (S4)
  // ====================================================================

  logic [N-1:0]  fits       [2];
  logic [N-1:0]  first      [2];
  logic [IW-1:0] index      [2];
  logic [31:0]   value      [2];

  for (genvar x = 0; x < 2; x++) begin : g_decide
    for (genvar i = 0; i < N; i++) begin : g_fit
      assign fits[x][i] = entry_valid[i] && (level[x][i] <= step);
    end

    always_comb begin
      logic seen;
      seen     = 1'b0;
      index[x] = '0;
      value[x] = '0;
      for (int i = 0; i < N; i++) begin
        first[x][i] = fits[x][i] && !seen;
        seen        = seen || fits[x][i];
        index[x]    = index[x] | (first[x][i] ? IW'(i) : '0);
        value[x]    = value[x] | (first[x][i] ? entry_value[i] : '0);
      end
    end
  end

  assign hit_left    = |fits[0];
  assign hit_right   = |fits[1];
  assign index_left  = index[0];
  assign index_right = index[1];
  assign value_left  = value[0];
  assign value_right = value[1];

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (apply) begin
      assert ((equal_left & (equal_left - 1'b1)) == '0)
        else $error("history holds two entries equal to the left pixel");
      assert ((equal_right & (equal_right - 1'b1)) == '0)
        else $error("history holds two entries equal to the right pixel");
    end
    if (s4_valid) begin
      assert (step <= 4'd12)
        else $error("step above 12");
    end
  end

endmodule
