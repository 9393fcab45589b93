// ----------------------------------------------------------------------
// vce_clk_ctrl.sv
// Root clock gates of the slices and packetizer
// ----------------------------------------------------------------------

module vce_clk_ctrl (
    input  logic clk_core,
    input  logic scan_en,
    input  logic enable_slice0,
    input  logic enable_slice1,
    input  logic enable_pktz,
    output logic clk_slice0,
    output logic clk_slice1,
    output logic clk_pktz
);

    vce_clk_gate u_gate_slice0 (
        .clk     (clk_core),
        .enable  (enable_slice0),
        .scan_en (scan_en),
        .gclk    (clk_slice0)
    );

    vce_clk_gate u_gate_slice1 (
        .clk     (clk_core),
        .enable  (enable_slice1),
        .scan_en (scan_en),
        .gclk    (clk_slice1)
    );

    vce_clk_gate u_gate_pktz (
        .clk     (clk_core),
        .enable  (enable_pktz),
        .scan_en (scan_en),
        .gclk    (clk_pktz)
    );

endmodule
