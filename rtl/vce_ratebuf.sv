// ----------------------------------------------------------------------
// vce_ratebuf.sv
// Rate buffer FIFO on one SRAM macro
// ----------------------------------------------------------------------

module vce_ratebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  // Words from the staging FIFO
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [4:0]  word_pad,

  // Lane
  output logic        lane_valid,
  output logic [63:0] lane_data,
  output logic        lane_last,
  output logic [5:0]  lane_pad,
  input  logic        lane_pop,
  output logic        lane_discard,
  output logic        lane_queued,

  output logic        idle
);

  localparam int RAM_WORDS   = 512;
  localparam int AHEAD_WORDS = 4;

  // ====================================================================
  // Macro as a FIFO
  // ====================================================================

  logic [8:0]  write_addr;
  logic [8:0]  read_addr;
  logic [9:0]  ram_count;
  logic        ram_full;
  logic        ram_write;
  logic        ram_read;
  logic        end_valid;
  logic [8:0]  end_addr;
  logic [4:0]  end_pad;
  logic [31:0] ram_dout;

  assign ram_full  = (ram_count == 10'(RAM_WORDS));
  assign ram_write = word_valid & ~ram_full;

  vce_sram_512x32 u_ram (
    .clk    (clk),
    .csb0   (~ram_write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (word_data),
    .dout0  (),
    .csb1   (~ram_read),
    .addr1  (read_addr),
    .dout1  (ram_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr   <= 9'd0;
      read_addr    <= 9'd0;
      ram_count    <= 10'd0;
      lane_discard <= 1'b0;
    end else begin
      write_addr   <= write_addr + 9'(ram_write);
      read_addr    <= read_addr + 9'(ram_read);
      ram_count    <= ram_count + 10'(ram_write) - 10'(ram_read);
      lane_discard <= word_valid & ram_full;
    end
  end

  // A frame's last word that is discarded leaves the word before it as
  // the last one, so that the lane still ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_addr  <= 9'd0;
      end_pad   <= 5'd0;
    end else if (frame_start) begin
      end_valid <= 1'b0;
    end else if (word_valid & word_last) begin
      end_valid <= 1'b1;
      end_addr  <= ram_full ? write_addr - 9'd1 : write_addr;
      end_pad   <= ram_full ? 5'd0 : word_pad;
    end
  end

  // ====================================================================
  // Read ahead
  // ====================================================================

  // Read data follows the falling edge after the read edge and is taken
  // into capture_word at the next rising edge, with no logic before it.
  logic        read_sent;
  logic        read_sent_last;
  logic        capture_valid;
  logic        capture_last;
  logic [31:0] capture_word;

  logic [31:0] ahead_word [AHEAD_WORDS];
  logic        ahead_last [AHEAD_WORDS];
  logic [2:0]  ahead_count;
  logic [2:0]  ahead_claimed;
  logic [1:0]  ahead_take;

  assign ahead_claimed = ahead_count + 3'(read_sent) + 3'(capture_valid);
  assign ram_read      = (ram_count != 10'd0) & (ahead_claimed < 3'(AHEAD_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent      <= 1'b0;
      read_sent_last <= 1'b0;
      capture_valid  <= 1'b0;
      capture_last   <= 1'b0;
    end else begin
      read_sent      <= ram_read;
      read_sent_last <= end_valid & (read_addr == end_addr);
      capture_valid  <= read_sent;
      capture_last   <= read_sent_last;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= ram_dout;
  end

  // ====================================================================
  // Lane words
  // ====================================================================

  assign lane_valid = (ahead_count >= 3'd2) | ((ahead_count != 3'd0) & ahead_last[0]);
  assign lane_data  = {ahead_word[0], ahead_last[0] ? 32'd0 : ahead_word[1]};
  assign lane_last  = ahead_last[0] | ((ahead_count >= 3'd2) & ahead_last[1]);

  always_comb begin
    if (ahead_last[0])
      lane_pad = 6'd32 + 6'(end_pad);
    else if (lane_last)
      lane_pad = 6'(end_pad);
    else
      lane_pad = 6'd0;
  end

  assign ahead_take = (lane_pop & lane_valid) ? (ahead_last[0] ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_count <= 3'd0;
      for (int i = 0; i < AHEAD_WORDS; i++)
        ahead_last[i] <= 1'b0;
    end else begin
      ahead_count <= ahead_count - 3'(ahead_take) + 3'(capture_valid);
      for (int i = 0; i < AHEAD_WORDS; i++) begin
        if (3'(i) + 3'(ahead_take) < ahead_count)
          ahead_last[i] <= ahead_last[2'(3'(i) + 3'(ahead_take))];
        else if (3'(i) + 3'(ahead_take) == ahead_count)
          ahead_last[i] <= capture_valid & capture_last;
        else
          ahead_last[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AHEAD_WORDS; i++) begin
      if (3'(i) + 3'(ahead_take) < ahead_count)
        ahead_word[i] <= ahead_word[2'(3'(i) + 3'(ahead_take))];
      else if (3'(i) + 3'(ahead_take) == ahead_count)
        ahead_word[i] <= capture_word;
    end
  end

  assign idle = (ram_count == 10'd0) & ~read_sent & ~capture_valid & (ahead_count == 3'd0);

  // ====================================================================
  // Queued lane word
  // ====================================================================

  // A lane word is queued while the macro, the reads in flight and the
  // read-ahead hold two words, or any word once the frame's last word has
  // arrived. The flag is registered from the next count, so that it
  // reaches the packetizer's beat decision straight from a flip-flop.
  logic [9:0] held_words;
  logic [9:0] held_next;
  logic       end_next;

  assign held_next = held_words + 10'(ram_write) - 10'(ahead_take);
  assign end_next  = ~frame_start & (end_valid | (word_valid & word_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_words  <= 10'd0;
      lane_queued <= 1'b0;
    end else begin
      held_words  <= held_next;
      lane_queued <= (held_next >= 10'd2) | ((held_next != 10'd0) & end_next);
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lane_pop)
        assert (lane_valid)
          else $error("lane popped while empty");
      assert (32'(ahead_count) + 32'(capture_valid) - 32'(ahead_take) <= AHEAD_WORDS)
        else $error("read-ahead overflow");
      assert (32'(held_words) == 32'(ram_count) + 32'(read_sent) + 32'(capture_valid) + 32'(ahead_count))
        else $error("held word count differs from the buffer");
      assert (lane_queued == ((held_words >= 10'd2) | ((held_words != 10'd0) & end_valid)))
        else $error("queued flag differs from the held words");
    end
  end

endmodule
