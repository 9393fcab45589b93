// ----------------------------------------------------------------------
// vce_front.sv
// Front of a slice encoder, stages S1 to S6
// ----------------------------------------------------------------------

module vce_front #(
  parameter int ICH_ENTRIES = 8,
  parameter int IW          = $clog2(ICH_ENTRIES)
) (
  input  logic             clk,
  input  logic             rst_n,

  // Pair at S1
  input  logic             s1_valid,
  input  logic [59:0]      s1_data,
  input  logic             s1_first_frame,
  input  logic             s1_first_line,
  input  logic             s1_line0,
  input  logic             s1_last_line,
  input  logic             s1_last_frame,
  input  logic [9:0]       s1_j,

  // Step queue
  input  logic [3:0]       rc_step,
  output logic             rc_step_take,

  // Record of the pair
  output logic             q_valid,
  output logic             q_first_frame,
  output logic             q_first_line,
  output logic             q_last_line,
  output logic             q_last_frame,
  output logic [9:0]       q_j,
  output logic [3:0]       q_step,
  output logic [1:0]       q_hist,
  output logic [IW-1:0]    q_index_left,
  output logic [IW-1:0]    q_index_right,
  output logic [5:0][12:0] q_res
);

  // S2 and S3
  logic        s2_valid;
  logic        s2_first_line;
  logic        s2_line0;
  logic        s2_last_line;
  logic [9:0]  s2_j;
  logic        s3_valid;
  logic        s3_first_frame;
  logic        s3_first_line;
  logic        s3_line0;
  logic        s3_last_line;
  logic        s3_last_frame;
  logic [9:0]  s3_j;
  logic [31:0] s3_left;
  logic [31:0] s3_right;

  // S4
  logic          s4_valid;
  logic          s4_first_frame;
  logic          s4_first_line;
  logic          s4_line0;
  logic          s4_last_line;
  logic          s4_last_frame;
  logic [9:0]    s4_j;
  logic [31:0]   s4_above_left;
  logic [31:0]   s4_above_right;
  logic [31:0]   s4_corner_left;
  logic [31:0]   s4_line_start;
  logic          hit_left;
  logic          hit_right;
  logic [IW-1:0] index_left;
  logic [IW-1:0] index_right;
  logic [31:0]   value_left;
  logic [31:0]   value_right;

  // S5 and S6
  logic        s6_valid;
  logic        s6_last_line;
  logic [9:0]  s6_j;
  logic [63:0] s6_pair;
  logic [63:0] recent_1;
  logic [63:0] recent_2;

  vce_csc u_csc (
    .clk            (clk),
    .rst_n          (rst_n),
    .s1_valid       (s1_valid),
    .s1_data        (s1_data),
    .s1_first_frame (s1_first_frame),
    .s1_first_line  (s1_first_line),
    .s1_line0       (s1_line0),
    .s1_last_line   (s1_last_line),
    .s1_last_frame  (s1_last_frame),
    .s1_j           (s1_j),
    .s2_valid       (s2_valid),
    .s2_first_line  (s2_first_line),
    .s2_line0       (s2_line0),
    .s2_last_line   (s2_last_line),
    .s2_j           (s2_j),
    .s3_valid       (s3_valid),
    .s3_first_frame (s3_first_frame),
    .s3_first_line  (s3_first_line),
    .s3_line0       (s3_line0),
    .s3_last_line   (s3_last_line),
    .s3_last_frame  (s3_last_frame),
    .s3_j           (s3_j),
    .s3_left        (s3_left),
    .s3_right       (s3_right)
  );

  vce_pred u_pred (
    .clk             (clk),
    .rst_n           (rst_n),
    .s2_valid        (s2_valid),
    .s2_first_line   (s2_first_line),
    .s2_line0        (s2_line0),
    .s2_last_line    (s2_last_line),
    .s2_j            (s2_j),
    .s3_valid        (s3_valid),
    .s3_first_frame  (s3_first_frame),
    .s3_first_line   (s3_first_line),
    .s3_line0        (s3_line0),
    .s3_last_line    (s3_last_line),
    .s3_last_frame   (s3_last_frame),
    .s3_j            (s3_j),
    .s4_valid        (s4_valid),
    .s4_first_frame  (s4_first_frame),
    .s4_first_line   (s4_first_line),
    .s4_line0        (s4_line0),
    .s4_last_line    (s4_last_line),
    .s4_last_frame   (s4_last_frame),
    .s4_j            (s4_j),
    .s4_above_left   (s4_above_left),
    .s4_above_right  (s4_above_right),
    .s4_corner_left  (s4_corner_left),
    .s4_line_start   (s4_line_start),
    .s6_valid        (s6_valid),
    .s6_last_line    (s6_last_line),
    .s6_j            (s6_j),
    .s6_pair         (s6_pair),
    .recent_1        (recent_1),
    .recent_2        (recent_2)
  );

  vce_ich #(
    .ICH_ENTRIES (ICH_ENTRIES),
    .IW          (IW)
  ) u_ich (
    .clk            (clk),
    .rst_n          (rst_n),
    .s3_valid       (s3_valid),
    .s3_first_frame (s3_first_frame),
    .s3_left        (s3_left),
    .s3_right       (s3_right),
    .recent_0       (s6_pair),
    .recent_1       (recent_1),
    .recent_2       (recent_2),
    .step           (rc_step),
    .hit_left       (hit_left),
    .hit_right      (hit_right),
    .index_left     (index_left),
    .index_right    (index_right),
    .value_left     (value_left),
    .value_right    (value_right)
  );

  vce_quant #(
    .ICH_ENTRIES (ICH_ENTRIES),
    .IW          (IW)
  ) u_quant (
    .clk             (clk),
    .rst_n           (rst_n),
    .s3_left         (s3_left),
    .s3_right        (s3_right),
    .s4_valid        (s4_valid),
    .s4_first_frame  (s4_first_frame),
    .s4_first_line   (s4_first_line),
    .s4_line0        (s4_line0),
    .s4_last_line    (s4_last_line),
    .s4_last_frame   (s4_last_frame),
    .s4_j            (s4_j),
    .s4_above_left   (s4_above_left),
    .s4_above_right  (s4_above_right),
    .s4_corner_left  (s4_corner_left),
    .s4_line_start   (s4_line_start),
    .hit_left        (hit_left),
    .hit_right       (hit_right),
    .index_left      (index_left),
    .index_right     (index_right),
    .value_left      (value_left),
    .value_right     (value_right),
    .rc_step         (rc_step),
    .rc_step_take    (rc_step_take),
    .s6_valid        (s6_valid),
    .s6_last_line    (s6_last_line),
    .s6_j            (s6_j),
    .s6_pair         (s6_pair),
    .q_valid         (q_valid),
    .q_first_frame   (q_first_frame),
    .q_first_line    (q_first_line),
    .q_last_line     (q_last_line),
    .q_last_frame    (q_last_frame),
    .q_j             (q_j),
    .q_step          (q_step),
    .q_hist          (q_hist),
    .q_index_left    (q_index_left),
    .q_index_right   (q_index_right),
    .q_res           (q_res)
  );

endmodule
