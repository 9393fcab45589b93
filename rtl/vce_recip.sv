// ----------------------------------------------------------------------
// vce_recip.sv
// Bipartite reciprocal of the remaining pair count
// ----------------------------------------------------------------------

module vce_recip (
  input  logic [9:0]  count,
  output logic [15:0] recip,
  output logic [3:0]  exponent
);

  `include "vce_recip_table.svh"

  logic [8:0]         aligned;
  logic [2:0]         x0;
  logic [2:0]         x1;
  logic [2:0]         x2;
  logic [15:0]        coarse;
  logic signed [9:0]  slope;

  // Leading one
  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (count[i])
        exponent = 4'(i);
    end
  end

  // Mantissa below the leading one
  assign aligned = 9'(count << (4'd9 - exponent));
  assign x0      = aligned[8:6];
  assign x1      = aligned[5:3];
  assign x2      = aligned[2:0];

  // Table sum
  assign coarse = vce_recip_t0({x0, x1});
  assign slope  = vce_recip_t1({x0, x2});
  assign recip  = coarse + {{6{slope[9]}}, slope};

endmodule
