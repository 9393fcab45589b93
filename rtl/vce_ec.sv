// ----------------------------------------------------------------------
// vce_ec.sv
// Entropy coder, bit packer and staging FIFO
// ----------------------------------------------------------------------

module vce_ec #(
  parameter int IW = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             cfg_compress,

  // Pair record at S7
  input  logic             q_valid,
  input  logic             q_first_line,
  input  logic             q_last_frame,
  input  logic [1:0]       q_hist,
  input  logic [IW-1:0]    q_index_left,
  input  logic [IW-1:0]    q_index_right,
  input  logic [5:0][12:0] q_res,

  // Rate controller, size and stuffing at S8
  output logic [6:0]       pair_size,
  input  logic [4:0]       stuff_size,
  input  logic [6:0]       pair_bits,

  // Words to the rate buffer
  output logic             word_valid,
  output logic [31:0]      word_data,
  output logic             word_last,
  output logic [4:0]       word_pad,

  // Bypass words in, lane out
  input  logic [1:0]       bypass_count,
  input  logic [1:0][63:0] bypass_data,
  input  logic             bypass_last,
  output logic             lane_valid,
  output logic [63:0]      lane_data,
  output logic             lane_last,
  input  logic             lane_pop,
  output logic             room,

  output logic             idle
);

  localparam int HEAD_W      = 3 + 2 * IW;
  localparam int BLOCK_W     = 29;
  localparam int WINDOW_W    = 160;
  localparam int STAGE_DEPTH = 16;

  // ====================================================================
  // Sizes and code fields (S7)
  // ====================================================================

  logic [1:0]        residual_count;
  logic [3:0]        size       [3];
  logic [3:0]        predicted  [3];
  logic [3:0]        size_pred  [3];
  logic              size_match [3];
  logic [6:0]        residual_bits;
  logic [3:0]        head_size;
  logic [HEAD_W-1:0] head;

  logic [12:0]        first_value  [3];
  logic [12:0]        second_value [3];
  logic [11:0]        first_bits   [3];
  logic [11:0]        second_bits  [3];
  logic [2:0]         code_size    [3];
  logic [4:0]         code_word    [3];
  logic [BLOCK_W-1:0] block        [3];
  logic [5:0]         block_size   [3];

  assign residual_count = 2'd2 - 2'(q_hist[1]) - 2'(q_hist[0]);

  // Size of each component. A pixel coded by index has zero residuals.
  // The leading one is found as a one-hot word, so that each size bit is
  // one OR of it rather than a chain of priority selects.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [12:0] left;
      logic [12:0] right;
      logic [11:0] magnitude;
      logic [11:0] above;
      logic [11:0] leading;
      left      = q_res[2*c];
      right     = q_res[2*c+1];
      magnitude = (left[11:0] ^ {12{left[12]}}) | (right[11:0] ^ {12{right[12]}});
      above     = '0;
      for (int b = 10; b >= 0; b--)
        above[b] = above[b+1] | magnitude[b+1];
      leading   = magnitude & ~above;
      size[c]   = (|magnitude) ? 4'd0 : ((|left | |right) ? 4'd1 : 4'd0);
      for (int b = 0; b < 12; b++) begin
        if (leading[b])
          size[c] = size[c] | 4'(b + 2);
      end
    end
  end

  // Size codes against the predicted sizes
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      size_pred[c]  = q_first_line ? 4'd0 : predicted[c];
      size_match[c] = (size[c] == size_pred[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid) begin
      for (int c = 0; c < 3; c++)
        predicted[c] <= (residual_count != 2'd0) ? size[c] : size_pred[c];
    end
  end

  // Residual length as six rows: the size fields, each taken once or
  // twice, and the four-bit size codes of the misses
  logic [6:0] length_rows [6];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (residual_count)
        2'd2:    length_rows[c] = {2'b00, size[c], 1'b0};
        2'd1:    length_rows[c] = 7'(size[c]);
        default: length_rows[c] = 7'd0;
      endcase
      length_rows[3+c] = (residual_count == 2'd0) ? 7'd0 : {4'd0, !size_match[c], 2'b00};
    end
  end

  // Three carry-save levels, then a prefix adder
  function automatic logic [13:0] carry_save(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    carry_save = {a ^ b ^ c, 7'(((a & b) | (a & c) | (b & c)) << 1)};
  endfunction

  logic [13:0] length_first;
  logic [13:0] length_second;
  logic [13:0] length_third;
  logic [13:0] length_last;

  assign length_first  = carry_save(length_rows[0], length_rows[1], length_rows[2]);
  assign length_second = carry_save(length_rows[3], length_rows[4], length_rows[5]);
  assign length_third  = carry_save(length_first[13:7], length_first[6:0], length_second[13:7]);
  assign length_last   = carry_save(length_third[13:7], length_third[6:0], length_second[6:0]);

  always_comb begin
    logic [6:0] generate_bits;
    logic [6:0] propagate_bits;
    generate_bits  = length_last[13:7] & length_last[6:0];
    propagate_bits = length_last[13:7] ^ length_last[6:0];
    for (int span = 1; span < 7; span = span * 2) begin
      for (int i = 6; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    residual_bits = (length_last[13:7] ^ length_last[6:0]) ^ {generate_bits[5:0], 1'b0};
  end

  always_comb begin
    case (q_hist)
      2'b00:   head_size = 4'd1;
      2'b11:   head_size = 4'(3 + 2 * IW);
      default: head_size = 4'(3 + IW);
    endcase
  end

  // Coded size without stuffing
  logic [4:0] fixed_bits;
  logic [6:0] coded_size;

  assign fixed_bits = 5'(head_size) + ((residual_count == 2'd0) ? 5'd0 : 5'd3);
  assign coded_size = 7'(fixed_bits) + residual_bits;

  // Mode and indices
  always_comb begin
    case (q_hist)
      2'b00:   head = '0;
      2'b10:   head = {3'b110, q_index_left, {IW{1'b0}}};
      2'b01:   head = {3'b101, q_index_right, {IW{1'b0}}};
      default: head = {3'b111, q_index_left, q_index_right};
    endcase
  end

  // Component blocks: size code, then the residuals left aligned
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      first_value[c]  = q_hist[1] ? q_res[2*c+1] : q_res[2*c];
      second_value[c] = q_res[2*c+1];
      first_bits[c]   = first_value[c][11:0] << (4'd12 - size[c]);
      second_bits[c]  = second_value[c][11:0] << (4'd12 - size[c]);
      code_size[c]    = size_match[c] ? 3'd1 : 3'd5;
      code_word[c]    = size_match[c] ? 5'd0 : {1'b1, size[c]};
      block[c]        = {code_word[c], 24'd0};
      block[c]        = block[c] | ({first_bits[c], 17'd0} >> code_size[c]);
      if (residual_count == 2'd2)
        block[c] = block[c] | ({second_bits[c], 17'd0} >> (6'(code_size[c]) + 6'(size[c])));
      block_size[c]   = 6'(code_size[c]) + ((residual_count == 2'd2) ? {1'b0, size[c], 1'b0} : 6'(size[c]));
      if (residual_count == 2'd0) begin
        block[c]      = '0;
        block_size[c] = 6'd0;
      end
    end
  end

  // ====================================================================
  // Code fields held for the stuffing decision (S8)
  // ====================================================================

  logic                s8_valid;
  logic                s8_last;
  logic [HEAD_W-1:0]   s8_head;
  logic [BLOCK_W-1:0]  s8_block [3];
  logic [6:0]          s8_offset [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s8_valid <= 1'b0;
    else
      s8_valid <= q_valid;
  end

  // Read only in the next cycle, so loaded in every cycle
  always_ff @(posedge clk) begin
    s8_last      <= q_last_frame;
    s8_head      <= head;
    s8_block     <= block;
    s8_offset[0] <= 7'(head_size);
    s8_offset[1] <= 7'(head_size) + 7'(block_size[0]);
    s8_offset[2] <= 7'(head_size) + 7'(block_size[0]) + 7'(block_size[1]);
    s8_offset[3] <= coded_size;
  end

  assign pair_size = s8_offset[3];

  // ====================================================================
  // Bit packer (S9)
  // ====================================================================

  logic                s9_valid;
  logic                s9_last;
  logic [HEAD_W-1:0]   s9_head;
  logic [BLOCK_W-1:0]  s9_block [3];
  logic [6:0]          s9_offset [4];
  logic [4:0]          s9_stuff;
  logic [6:0]          s9_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s9_valid <= 1'b0;
    else
      s9_valid <= s8_valid;
  end

  always_ff @(posedge clk) begin
    s9_last   <= s8_last;
    s9_head   <= s8_head;
    s9_block  <= s8_block;
    s9_offset <= s8_offset;
    s9_stuff  <= stuff_size;
    s9_total  <= pair_bits;
  end

  // Each field is placed straight into the window after the bits that
  // wait in the partial word.
  logic [31:0]           partial;
  logic [4:0]            partial_size;
  logic                  flush_pending;
  logic [WINDOW_W-1:0]   window;
  logic [7:0]            packed_size;
  logic [2:0]            packed_words;
  logic [4:0]            stuff_count;
  logic [31:0]           out_word [4];
  logic [2:0]            write_count;

  assign stuff_count = s9_stuff - 5'd8;

  always_comb begin
    window = {partial, {(WINDOW_W - 32){1'b0}}};
    window = window | ({s9_head, {(WINDOW_W - HEAD_W){1'b0}}} >> partial_size);
    for (int c = 0; c < 3; c++)
      window = window | ({s9_block[c], {(WINDOW_W - BLOCK_W){1'b0}}} >> (8'(partial_size) + 8'(s9_offset[c])));
    if (s9_stuff != 5'd0)
      window = window | ({3'b100, stuff_count, {(WINDOW_W - 8){1'b0}}} >> (8'(partial_size) + 8'(s9_offset[3])));
  end

  assign packed_size  = 8'(partial_size) + 8'(s9_total);
  assign packed_words = packed_size[7:5];

  always_comb begin
    for (int i = 0; i < 4; i++)
      out_word[i] = window[WINDOW_W - 1 - 32 * i -: 32];
    if (flush_pending)
      out_word[0] = partial;
  end

  always_comb begin
    if (flush_pending)
      write_count = 3'd1;
    else if (s9_valid)
      write_count = packed_words;
    else
      write_count = 3'd0;
  end

  // The last partial word is written in the cycle after the frame's
  // last pair, which never holds a pair of the same frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_size  <= 5'd0;
      flush_pending <= 1'b0;
    end else if (frame_start) begin
      partial_size  <= 5'd0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      partial_size  <= 5'd0;
      flush_pending <= 1'b0;
    end else if (s9_valid) begin
      partial_size  <= packed_size[4:0];
      flush_pending <= s9_last & (packed_size[4:0] != 5'd0);
    end
  end

  // Bits after the partial word's size must be zero, because the next
  // pair is ORed into the window.
  always_ff @(posedge clk) begin
    if (frame_start | flush_pending)
      partial <= 32'd0;
    else if (s9_valid)
      partial <= window[WINDOW_W - 1 - 32 * packed_words -: 32];
  end

  // ====================================================================
  // Staging FIFO
  // ====================================================================

  // In bypass the FIFO holds the lane words of the bypass packer, two
  // slots each, and is read by the lane instead of the rate buffer.
  logic [31:0] stage      [STAGE_DEPTH];
  logic        stage_last [STAGE_DEPTH];
  logic [3:0]  stage_write;
  logic [3:0]  stage_read;
  logic [4:0]  stage_count;
  logic [4:0]  stage_count_next;
  logic [1:0]  stage_pop;
  logic [31:0] fill_word  [4];
  logic [2:0]  fill_count;
  logic        fill_last;
  logic [1:0]  fill_last_slot;
  logic [4:0]  end_pad;

  always_comb begin
    if (!cfg_compress) begin
      fill_word[0]   = bypass_data[0][63:32];
      fill_word[1]   = bypass_data[0][31:0];
      fill_word[2]   = bypass_data[1][63:32];
      fill_word[3]   = bypass_data[1][31:0];
      fill_count     = {bypass_count, 1'b0};
      fill_last      = bypass_last;
      fill_last_slot = {bypass_count[1], 1'b1};
    end else begin
      fill_word      = out_word;
      fill_count     = write_count;
      fill_last      = flush_pending | (s9_valid & s9_last & (packed_size[4:0] == 5'd0));
      fill_last_slot = flush_pending ? 2'd0 : 2'(packed_words - 3'd1);
    end
  end

  // Up to four words land in four consecutive slots, one per bank of
  // slots with equal low address bits.
  logic [31:0] bank_word [4];
  logic        bank_last [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = fill_word[2'(b) - stage_write[1:0]];
      bank_last[b] = fill_last & (2'(b) - stage_write[1:0] == fill_last_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      if (4'(s) - stage_write < 4'(fill_count)) begin
        stage[s]      <= bank_word[s % 4];
        stage_last[s] <= bank_last[s % 4];
      end
    end
  end

  // Rate buffer side, one word in every cycle
  assign word_valid = cfg_compress & (stage_count != 5'd0);
  assign word_data  = stage[stage_read];
  assign word_last  = stage_last[stage_read];
  assign word_pad   = end_pad;

  // Lane side in bypass. The read pointer is even there, because both
  // pointers return to 0 whenever the FIFO is empty.
  assign lane_valid = ~cfg_compress & (stage_count >= 5'd2);
  assign lane_data  = {stage[stage_read], stage[stage_read | 4'd1]};
  assign lane_last  = stage_last[stage_read | 4'd1];

  always_comb begin
    if (cfg_compress)
      stage_pop = 2'(word_valid);
    else if (lane_pop & lane_valid)
      stage_pop = 2'd2;
    else
      stage_pop = 2'd0;
  end

  assign stage_count_next = stage_count + 5'(fill_count) - 5'(stage_pop);

  // Empty after this cycle, decided without waiting for the new count
  logic stage_empty_next;

  assign stage_empty_next = (fill_count == 3'd0) & (stage_count == 5'(stage_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 4'd0;
      stage_read  <= 4'd0;
      stage_count <= 5'd0;
    end else begin
      if (stage_empty_next) begin
        stage_write <= 4'd0;
        stage_read  <= 4'd0;
      end else begin
        stage_write <= stage_write + 4'(fill_count);
        stage_read  <= stage_read + 4'(stage_pop);
      end
      stage_count <= stage_count_next;
    end
  end

  // Three more bypass pairs can arrive after room falls, because it is
  // registered in the slice and again in the input stage. They fill at
  // most four lane words with the bits held in the packer.
  assign room = (stage_count_next <= 5'(STAGE_DEPTH - 8));

  // Zero bits at the end of the frame's last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      end_pad <= 5'd0;
    else if (flush_pending)
      end_pad <= 5'd0 - partial_size;
    else if (s9_valid & s9_last)
      end_pad <= 5'd0;
  end

  assign idle = ~s8_valid & ~s9_valid & ~flush_pending & (partial_size == 5'd0) & (stage_count == 5'd0);

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(stage_count) + 32'(fill_count) - 32'(stage_pop) <= STAGE_DEPTH)
        else $error("staging FIFO overflow");
      if (!cfg_compress)
        assert (!stage_read[0])
          else $error("bypass lane word not aligned to two slots");
      if (lane_pop)
        assert (lane_valid)
          else $error("bypass lane popped while empty");
      if (flush_pending)
        assert (!s9_valid)
          else $error("pair in the flush cycle");
      assert (stage_empty_next == (stage_count_next == 5'd0))
        else $error("staging FIFO empty flag differs from its count");
      if (q_valid)
        assert (size[0] <= 4'd11 && size[1] <= 4'd12 && size[2] <= 4'd12)
          else $error("residual size out of range");
      if (q_valid & q_hist[1])
        assert (q_res[0] == 13'd0 && q_res[2] == 13'd0 && q_res[4] == 13'd0)
          else $error("left pixel coded by index has residuals");
      if (q_valid & q_hist[0])
        assert (q_res[1] == 13'd0 && q_res[3] == 13'd0 && q_res[5] == 13'd0)
          else $error("right pixel coded by index has residuals");
      if (s8_valid)
        assert (32'(s8_offset[3]) + 32'(stuff_size) <= 86)
          else $error("pair and stuffing above 86 bits");
    end
  end

endmodule
