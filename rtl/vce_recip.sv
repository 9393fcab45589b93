// ----------------------------------------------------------------------
// vce_recip.sv
// Bipartite reciprocal of the remaining pair count
// ----------------------------------------------------------------------

module vce_recip (
  input  logic        clk,
  input  logic [9:0]  count,
  output logic [15:0] recip,
  output logic [3:0]  exponent
);

  `include "vce_recip_table.svh"

  logic [3:0]         leading;
  logic [8:0]         aligned;
  logic [2:0]         x0;
  logic [2:0]         x1;
  logic [2:0]         x2;
  logic [15:0]        coarse;
  logic signed [9:0]  slope;

  // Leading one
  always_comb begin
    leading = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (count[i])
        leading = 4'(i);
    end
  end

  // Mantissa below the leading one
  assign aligned = 9'(count << (4'd9 - leading));
  assign x0      = aligned[8:6];
  assign x1      = aligned[5:3];
  assign x2      = aligned[2:0];

  // Table lookups, registered
  always_ff @(posedge clk) begin
    coarse   <= vce_recip_t0({x0, x1});
    slope    <= vce_recip_t1({x0, x2});
    exponent <= leading;
  end

  // Table sum, carries formed as a prefix tree
  logic [15:0] addend;
  logic [15:0] generate_bits;
  logic [15:0] propagate_bits;

  assign addend = 16'({{6{slope[9]}}, slope});

  always_comb begin
    generate_bits  = coarse & addend;
    propagate_bits = coarse ^ addend;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
  end

  assign recip = (coarse ^ addend) ^ {generate_bits[14:0], 1'b0};

endmodule
