// ----------------------------------------------------------------------
// vce_csc.sv
// RGB to YCoCg-R transform, stages S1 and S2
// ----------------------------------------------------------------------

module vce_csc (
  input  logic        clk,
  input  logic        rst_n,

  // Pair at S1
  input  logic        s1_valid,
  input  logic [59:0] s1_data,
  input  logic        s1_first_frame,
  input  logic        s1_first_line,
  input  logic        s1_line0,
  input  logic        s1_last_line,
  input  logic        s1_last_frame,
  input  logic [9:0]  s1_j,

  // Pair at S2
  output logic        s2_valid,
  output logic        s2_first_line,
  output logic        s2_line0,
  output logic        s2_last_line,
  output logic [9:0]  s2_j,

  // Pair at S3
  output logic        s3_valid,
  output logic        s3_first_frame,
  output logic        s3_first_line,
  output logic        s3_line0,
  output logic        s3_last_line,
  output logic        s3_last_frame,
  output logic [9:0]  s3_j,
  output logic [31:0] s3_left,
  output logic [31:0] s3_right
);

  // ====================================================================
  // S1, Co and t
  // ====================================================================

  logic signed [10:0] co_s1      [2];
  logic        [9:0]  t_s1       [2];
  logic signed [10:0] co_s2      [2];
  logic        [9:0]  t_s2       [2];
  logic        [9:0]  green_s2   [2];
  logic               s2_first_frame;
  logic               s2_last_frame;

  for (genvar x = 0; x < 2; x++) begin : g_s1
    logic signed [10:0] red;
    logic signed [10:0] blue;

    assign red      = {1'b0, s1_data[30*x+20 +: 10]};
    assign blue     = {1'b0, s1_data[30*x +: 10]};
    assign co_s1[x] = red - blue;
    assign t_s1[x]  = 10'(blue + (co_s1[x] >>> 1));
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      co_s2[x]    <= co_s1[x];
      t_s2[x]     <= t_s1[x];
      green_s2[x] <= s1_data[30*x+10 +: 10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_first_frame <= 1'b0;
      s2_first_line  <= 1'b0;
      s2_line0       <= 1'b0;
      s2_last_line   <= 1'b0;
      s2_last_frame  <= 1'b0;
      s2_j           <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_first_frame <= s1_first_frame;
      s2_first_line  <= s1_first_line;
      s2_line0       <= s1_line0;
      s2_last_line   <= s1_last_line;
      s2_last_frame  <= s1_last_frame;
      s2_j           <= s1_j;
    end
  end

  // ====================================================================
  // S2, Cg and Y
  // ====================================================================

  logic [31:0] pixel_s2 [2];

  for (genvar x = 0; x < 2; x++) begin : g_s2
    logic signed [10:0] cg;
    logic        [9:0]  y;

    assign cg    = $signed({1'b0, green_s2[x]}) - $signed({1'b0, t_s2[x]});
    assign y     = 10'($signed({1'b0, t_s2[x]}) + (cg >>> 1));

    // Chroma offset of 1024 is an inversion of the sign bit
    assign pixel_s2[x] = {y, ~co_s2[x][10], co_s2[x][9:0], ~cg[10], cg[9:0]};
  end

  always_ff @(posedge clk) begin
    s3_left  <= pixel_s2[0];
    s3_right <= pixel_s2[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_first_frame <= 1'b0;
      s3_first_line  <= 1'b0;
      s3_line0       <= 1'b0;
      s3_last_line   <= 1'b0;
      s3_last_frame  <= 1'b0;
      s3_j           <= '0;
    end else begin
      s3_valid       <= s2_valid;
      s3_first_frame <= s2_first_frame;
      s3_first_line  <= s2_first_line;
      s3_line0       <= s2_line0;
      s3_last_line   <= s2_last_line;
      s3_last_frame  <= s2_last_frame;
      s3_j           <= s2_j;
    end
  end

endmodule
