// ----------------------------------------------------------------------
// vce_rst_sync.sv
// Two-stage reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module vce_rst_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n,
    output logic rst_edge_n
);

    logic stage1_n;
    logic stage2_n;

    // Asynchronous assert, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // The reset port drives the registers directly in scan mode, so that
    // the tester controls reset without a clock edge.
    assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

    logic edge1_n;
    logic edge2_n;

    // Assert and release on the second edge. The port is sampled as data,
    // so that registers cleared by rst_edge_n change only at a clock edge
    // and the other clock domain can sample them under STA.
    always_ff @(posedge clk) begin
        edge1_n <= rst_in_n;
        edge2_n <= edge1_n;
    end

    assign rst_edge_n = scan_mode ? rst_in_n : edge2_n;

endmodule
