// ----------------------------------------------------------------------
// vce_pred.sv
// Line buffer and neighbours of the median predictor
// ----------------------------------------------------------------------

module vce_pred (
  input  logic        clk,
  input  logic        rst_n,

  // Pair at S2
  input  logic        s2_valid,
  input  logic        s2_first_line,
  input  logic        s2_line0,
  input  logic        s2_last_line,
  input  logic [9:0]  s2_j,

  // Pair at S3
  input  logic        s3_valid,
  input  logic        s3_first_frame,
  input  logic        s3_first_line,
  input  logic        s3_line0,
  input  logic        s3_last_line,
  input  logic        s3_last_frame,
  input  logic [9:0]  s3_j,

  // Pair at S4 and its neighbours
  output logic        s4_valid,
  output logic        s4_first_frame,
  output logic        s4_first_line,
  output logic        s4_line0,
  output logic        s4_last_line,
  output logic        s4_last_frame,
  output logic [9:0]  s4_j,
  output logic [31:0] s4_above_left,
  output logic [31:0] s4_above_right,
  output logic [31:0] s4_corner_left,
  output logic [31:0] s4_line_start,

  // Reconstructed pairs
  input  logic        s6_valid,
  input  logic        s6_last_line,
  input  logic [9:0]  s6_j,
  input  logic [63:0] s6_pair,
  output logic [63:0] recent_1,
  output logic [63:0] recent_2
);

  // Lines of up to FORWARD_PAIRS pairs take the line above from the
  // recent pairs, because on a short line a word is not yet written when
  // the pair below it is read. Simulation showed the macros in time from
  // six pairs, which leaves a margin of three.
  localparam int          FORWARD_PAIRS = 8;
  localparam int          RECENT        = FORWARD_PAIRS + 1;
  localparam logic [31:0] FIRST_LEFT    = {10'd512, 11'd1024, 11'd1024};

  // ====================================================================
  // Recent reconstructed pairs
  // ====================================================================

  logic [63:0] recent [RECENT];
  logic        s5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  assign recent[0] = s6_pair;

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      for (int i = 1; i < RECENT; i++)
        recent[i] <= recent[i-1];
    end
  end

  assign recent_1 = recent[1];
  assign recent_2 = recent[2];

  // ====================================================================
  // Line length and read issue (S2)
  // ====================================================================

  logic [9:0] last_j;
  logic       short_s2;
  logic       read_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_j <= '0;
    else if (s2_valid && s2_last_line)
      last_j <= s2_j;
  end

  assign short_s2 = (last_j < 10'(FORWARD_PAIRS));

  // The last pair of a line of odd length keeps its word in a register.
  // Reading it would cost one port cycle more than a line has.
  assign read_s2 = s2_valid && !s2_j[0] && !s2_line0 && !short_s2 && !s2_last_line;

  // ====================================================================
  // Write queue
  // ====================================================================

  logic         word_ready;
  logic [127:0] word_data;
  logic [8:0]   word_addr;
  logic [127:0] queue_data [2];
  logic [8:0]   queue_addr [2];
  logic [1:0]   queue_count;
  logic         queue_head;
  logic         queue_tail;
  logic         write_direct;
  logic         write_queued;
  logic         push;
  logic [127:0] write_data;
  logic [8:0]   write_addr;

  assign word_ready = s6_valid && s6_j[0];
  assign word_data  = {s6_pair, recent[1]};
  assign word_addr  = s6_j[9:1];

  assign write_queued = !read_s2 && (queue_count != 2'd0);
  assign write_direct = !read_s2 && (queue_count == 2'd0) && word_ready;
  assign push         = word_ready && !write_direct;
  assign write_data   = write_queued ? queue_data[queue_head] : word_data;
  assign write_addr   = write_queued ? queue_addr[queue_head] : word_addr;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail] <= word_data;
      queue_addr[queue_tail] <= word_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(write_queued);
      if (push)
        queue_tail <= !queue_tail;
      if (write_queued)
        queue_head <= !queue_head;
    end
  end

  // ====================================================================
  // Last pair of an odd line
  // ====================================================================

  logic [63:0] line_end;

  always_ff @(posedge clk) begin
    if (s6_valid && !s6_j[0] && s6_last_line)
      line_end <= s6_pair;
  end

  // ====================================================================
  // Line buffer macros
  // ====================================================================

  logic        mem_select_n;
  logic        mem_write_n;
  logic [8:0]  mem_addr;
  logic [31:0] mem_dout [4];
  logic [31:0] linebuf_unused [4];

  assign mem_select_n = !(read_s2 || write_queued || write_direct);
  assign mem_write_n  = !(write_queued || write_direct);
  assign mem_addr     = read_s2 ? s2_j[9:1] : write_addr;

  vce_sram_512x32 #(
    .READ_PORT (1'b0)
  ) u_linebuf_0 (
    .clk    (clk),
    .csb0   (mem_select_n),
    .web0   (mem_write_n),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .din0   (write_data[31:0]),
    .dout0  (mem_dout[0]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (linebuf_unused[0])
  );

  vce_sram_512x32 #(
    .READ_PORT (1'b0)
  ) u_linebuf_1 (
    .clk    (clk),
    .csb0   (mem_select_n),
    .web0   (mem_write_n),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .din0   (write_data[63:32]),
    .dout0  (mem_dout[1]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (linebuf_unused[1])
  );

  vce_sram_512x32 #(
    .READ_PORT (1'b0)
  ) u_linebuf_2 (
    .clk    (clk),
    .csb0   (mem_select_n),
    .web0   (mem_write_n),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .din0   (write_data[95:64]),
    .dout0  (mem_dout[2]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (linebuf_unused[2])
  );

  vce_sram_512x32 #(
    .READ_PORT (1'b0)
  ) u_linebuf_3 (
    .clk    (clk),
    .csb0   (mem_select_n),
    .web0   (mem_write_n),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .din0   (write_data[127:96]),
    .dout0  (mem_dout[3]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (linebuf_unused[3])
  );

  // ====================================================================
  // Read capture at the macro pins (S3)
  // ====================================================================

  logic        read_s3;
  logic [31:0] word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_s3 <= 1'b0;
    else
      read_s3 <= read_s2;
  end

  always_ff @(posedge clk) begin
    if (read_s3) begin
      for (int m = 0; m < 4; m++)
        word[m] <= mem_dout[m];
    end
  end

  // ====================================================================
  // Neighbour sources (S2)
  // ====================================================================

  // Pair p - m sits at recent[m - 1 - n] in S3, where n counts the pairs
  // still in S4 and S5. On a line of two pairs with both in flight, pair
  // p - 2 is still in the loop and is taken from recent[0] in S4 instead.
  logic [1:0] in_flight;
  logic [3:0] near_at;
  logic [3:0] far_at;
  logic       near_late;
  logic [7:0] near_pick;
  logic [7:0] corner_pick;
  logic [8:0] far_pick;
  logic       pick_odd;
  logic       pick_end;
  logic       pick_even;
  logic       pick_even_first;
  logic       pick_even_before;
  logic       late_above;
  logic       late_corner;

  assign in_flight = 2'(s3_valid) + 2'(s4_valid);
  assign near_at   = 4'(last_j[2:0]) - 4'(in_flight);
  assign far_at    = 4'(last_j[2:0]) + 4'd1 - 4'(in_flight);
  assign near_late = short_s2 && (last_j[2:0] == 3'd1) && (in_flight == 2'd2);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      near_pick[i]   <= short_s2 && (near_at == 4'(i));
      corner_pick[i] <= short_s2 && s2_first_line && (near_at == 4'(i));
    end
    for (int i = 0; i < 9; i++)
      far_pick[i] <= short_s2 && !s2_first_line && (far_at == 4'(i));
    pick_odd         <= !short_s2 && s2_j[0];
    pick_end         <= !short_s2 && !s2_j[0] && s2_last_line;
    pick_even        <= !short_s2 && !s2_j[0] && !s2_last_line;
    pick_even_first  <= !short_s2 && !s2_j[0] && !s2_last_line && s2_first_line;
    pick_even_before <= !short_s2 && !s2_j[0] && !s2_last_line && !s2_first_line;
    late_above       <= near_late;
    late_corner      <= near_late && s2_first_line;
  end

  // ====================================================================
  // Neighbour select (S3)
  // ====================================================================

  // Pixel 3 of the word held from the previous read is the corner of an
  // even pair. The corner of the right pixel is always the above-left.
  logic [31:0] above_left;
  logic [31:0] above_right;
  logic [31:0] corner_left;

  always_comb begin
    above_left  = ({32{pick_odd}}  & word[2])
                | ({32{pick_end}}  & line_end[31:0])
                | ({32{pick_even}} & mem_dout[0]);
    above_right = ({32{pick_odd}}  & word[3])
                | ({32{pick_end}}  & line_end[63:32])
                | ({32{pick_even}} & mem_dout[1]);
    corner_left = ({32{pick_odd}}                        & word[1])
                | ({32{pick_end || pick_even_before}}    & word[3])
                | ({32{pick_even_first}}                 & mem_dout[0]);
    for (int i = 0; i < 8; i++) begin
      above_left  = above_left  | ({32{near_pick[i]}}   & recent[i][31:0]);
      above_right = above_right | ({32{near_pick[i]}}   & recent[i][63:32]);
      corner_left = corner_left | ({32{corner_pick[i]}} & recent[i][31:0]);
    end
    for (int i = 0; i < 9; i++)
      corner_left = corner_left | ({32{far_pick[i]}} & recent[i][63:32]);
  end

  // ====================================================================
  // Pair at S4
  // ====================================================================

  logic [31:0] above_left_s4;
  logic [31:0] above_right_s4;
  logic [31:0] corner_left_s4;
  logic        late_above_s4;
  logic        late_corner_s4;

  always_ff @(posedge clk) begin
    above_left_s4  <= above_left;
    above_right_s4 <= above_right;
    corner_left_s4 <= corner_left;
    late_above_s4  <= late_above;
    late_corner_s4 <= late_corner;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_first_frame <= 1'b0;
      s4_first_line  <= 1'b0;
      s4_line0       <= 1'b0;
      s4_last_line   <= 1'b0;
      s4_last_frame  <= 1'b0;
      s4_j           <= '0;
    end else begin
      s4_valid       <= s3_valid;
      s4_first_frame <= s3_first_frame;
      s4_first_line  <= s3_first_line;
      s4_line0       <= s3_line0;
      s4_last_line   <= s3_last_line;
      s4_last_frame  <= s3_last_frame;
      s4_j           <= s3_j;
    end
  end

  assign s4_above_left  = late_above_s4  ? recent[0][31:0]  : above_left_s4;
  assign s4_above_right = late_above_s4  ? recent[0][63:32] : above_right_s4;
  assign s4_corner_left = late_corner_s4 ? recent[0][31:0]  : corner_left_s4;
  assign s4_line_start  = s4_line0 ? FIRST_LEFT : s4_above_left;

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    assert (!(push && !write_queued && queue_count == 2'd2))
      else $error("line buffer write queue overflow");
    assert (!(read_s2 && queue_count != 2'd0 && queue_addr[queue_head] == s2_j[9:1]))
      else $error("line buffer read of a word still in the write queue");
    assert (!(read_s2 && queue_count == 2'd2 && queue_addr[!queue_head] == s2_j[9:1]))
      else $error("line buffer read of a word still in the write queue");
    assert (!(read_s2 && word_ready && word_addr == s2_j[9:1]))
      else $error("line buffer read of a word not yet written");
  end

endmodule
