// ----------------------------------------------------------------------
// vce_sram_512x32.sv
// Wrapper of one 512x32 two-port SRAM macro
// ----------------------------------------------------------------------

module vce_sram_512x32 #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic       clk1;
  logic       csb1_pin;
  logic [8:0] addr1_pin;

  // Without the read port, clk1 is held high and csb1 inactive. The port
  // acts only while its clock is low, so it stays idle whatever state its
  // select latch has taken at power-up, and the clock tree needs no sink
  // at the pin.
  if (READ_PORT) begin : g_read_port
    assign clk1      = clk;
    assign csb1_pin  = csb1;
    assign addr1_pin = addr1;
  end else begin : g_no_read_port
    assign clk1      = 1'b1;
    assign csb1_pin  = 1'b1;
    assign addr1_pin = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1_pin),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

endmodule
