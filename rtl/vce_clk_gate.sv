// ----------------------------------------------------------------------
// vce_clk_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------

module vce_clk_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    sky130_fd_sc_hd__sdlclkp_4 u_icg (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
