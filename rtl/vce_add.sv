// ----------------------------------------------------------------------
// vce_add.sv
// Sklansky parallel-prefix adder
// ----------------------------------------------------------------------

module vce_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Sklansky tree written out, so that synthesis keeps the log depth
  // instead of mapping a ripple chain
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate    [LEVELS+1];

  assign half = x ^ y;

  // Bit terms, with the carry in folded into bit 0
  assign generate_bit[0][0] = (x[0] & y[0]) | (half[0] & carry_in);
  assign propagate[0][0]    = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign generate_bit[0][i] = x[i] & y[i];
    assign propagate[0][i]    = half[i];
  end

  // Prefix levels
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (((i >> (l - 1)) & 1) == 1) begin : g_merge
        localparam int J = ((i >> (l - 1)) << (l - 1)) - 1;
        assign generate_bit[l][i] = generate_bit[l-1][i] | (propagate[l-1][i] & generate_bit[l-1][J]);
        assign propagate[l][i]    = propagate[l-1][i] & propagate[l-1][J];
      end else begin : g_pass
        assign generate_bit[l][i] = generate_bit[l-1][i];
        assign propagate[l][i]    = propagate[l-1][i];
      end
    end
  end

  // Sum
  assign sum       = half ^ {generate_bit[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_bit[LEVELS][WIDTH-1];

endmodule
