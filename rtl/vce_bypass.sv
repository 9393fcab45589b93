// ----------------------------------------------------------------------
// vce_bypass.sv
// Bypass packer of raw pairs into lane words
// ----------------------------------------------------------------------

module vce_bypass (
  input  logic            clk,
  input  logic            rst_n,

  // Pairs at S1
  input  logic            pair_valid,
  input  logic [59:0]     pair_data,
  input  logic            pair_line_end,

  // Lane words, up to two at a line end
  output logic [1:0]      word_count,
  output logic [1:0][63:0] word_data,
  output logic            word_last,

  output logic            idle
);

  logic [63:0]  held;
  logic [5:0]   held_size;
  logic [127:0] window;
  logic [6:0]   packed_size;
  logic         packed_full;

  assign window      = {held, 64'd0} | ({pair_data, 68'd0} >> held_size);
  assign packed_size = 7'(held_size) + 7'd60;
  assign packed_full = packed_size[6];

  // Bits after held_size must be zero, because the next pair is ORed in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 64'd0;
      held_size <= 6'd0;
    end else if (pair_valid) begin
      if (pair_line_end)
        held <= 64'd0;
      else if (packed_full)
        held <= window[63:0];
      else
        held <= window[127:64];
      held_size <= pair_line_end ? 6'd0 : packed_size[5:0];
    end
  end

  // Words out
  always_comb begin
    word_count = 2'd0;
    if (pair_valid) begin
      if (pair_line_end & packed_full & (packed_size[5:0] != 6'd0))
        word_count = 2'd2;
      else if (pair_line_end | packed_full)
        word_count = 2'd1;
    end
  end

  assign word_data = {window[63:0], window[127:64]};
  assign word_last = pair_valid & pair_line_end;
  assign idle      = (held_size == 6'd0);

endmodule
