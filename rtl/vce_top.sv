// ----------------------------------------------------------------------
// vce_top.sv
// Banian-VCE line-based video compression encoder
// ----------------------------------------------------------------------

module vce_top (
    input  logic         clk_core,
    input  logic         clk_axi,
    input  logic         rst_core_n,
    input  logic         rst_axi_n,

    input  logic         pix0_valid,
    output logic         pix0_ready,
    input  logic [59:0]  pix0_data,
    input  logic         pix0_sol,
    input  logic         pix0_sof,

    input  logic         pix1_valid,
    output logic         pix1_ready,
    input  logic [59:0]  pix1_data,
    input  logic         pix1_sol,
    input  logic         pix1_sof,

    output logic         pkt_valid,
    input  logic         pkt_ready,
    output logic [127:0] pkt_data,
    output logic         pkt_sop,
    output logic         pkt_eop,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------
    // Resets and clocks
    // ------------------------------------------------------------------

    logic rst_core_sync_n;
    logic rst_core_edge_n;
    logic rst_axi_sync_n;
    logic rst_axi_edge_n;
    logic clock_enable;
    logic gate_enable;
    logic clk_slice0;
    logic clk_slice1;
    logic clk_pktz;

    vce_rst_sync u_rst_core (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_out_n  (rst_core_sync_n),
        .rst_edge_n (rst_core_edge_n)
    );

    vce_rst_sync u_rst_axi (
        .clk        (clk_axi),
        .rst_in_n   (rst_axi_n),
        .scan_mode  (scan_mode),
        .rst_out_n  (rst_axi_sync_n),
        .rst_edge_n (rst_axi_edge_n)
    );

    vce_clk_ctrl u_clk_ctrl (
        .clk_core      (clk_core),
        .scan_en       (scan_en),
        .enable_slice0 (gate_enable),
        .enable_slice1 (gate_enable),
        .enable_pktz   (gate_enable),
        .clk_slice0    (clk_slice0),
        .clk_slice1    (clk_slice1),
        .clk_pktz      (clk_pktz)
    );

    // Chains are stitched to scan_out by the flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic        shadow_enable;
    logic        shadow_compress;
    logic [3:0]  shadow_bpp;
    logic [9:0]  shadow_pairs;
    logic [11:0] shadow_lines;
    logic [15:0] idle_cycles;
    logic        idle_toggle;
    logic        frame_running;
    logic [15:0] frames_started;
    logic        lane_discard0;
    logic        lane_discard1;

    vce_regs u_regs (
        .clk_axi         (clk_axi),
        .rst_axi_n       (rst_axi_sync_n),
        .rst_axi_edge_n  (rst_axi_edge_n),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_sync_n),
        .rst_core_edge_n (rst_core_edge_n),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .shadow_enable   (shadow_enable),
        .shadow_compress (shadow_compress),
        .shadow_bpp      (shadow_bpp),
        .shadow_pairs    (shadow_pairs),
        .shadow_lines    (shadow_lines),
        .idle_cycles     (idle_cycles),
        .idle_toggle     (idle_toggle),
        .lane_discard0   (lane_discard0),
        .lane_discard1   (lane_discard1),
        .frame_running   (frame_running),
        .clocks_on       (clock_enable),
        .frames_started  (frames_started)
    );

    // ------------------------------------------------------------------
    // Frame sequencing
    // ------------------------------------------------------------------

    logic        cfg_compress;
    logic [3:0]  cfg_bpp;
    logic [9:0]  cfg_pairs;
    logic [11:0] cfg_lines;
    logic [4:0]  cfg_target;
    logic [14:0] cfg_step;
    logic        in_valid0;
    logic [59:0] in_data0;
    logic        in_first0;
    logic        in_valid1;
    logic [59:0] in_data1;
    logic        in_first1;
    logic        slice_space0;
    logic        slice_space1;
    logic        slice_idle0;
    logic        slice_idle1;
    logic        pktz_idle;
    logic        frame_start;
    logic [15:0] frame_number;
    logic        pair_both;
    logic        last_pair_both;

    vce_pwr_ctrl u_pwr_ctrl (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .rst_edge_n      (rst_core_edge_n),
        .pix0_valid      (pix0_valid),
        .pix0_ready      (pix0_ready),
        .pix0_data       (pix0_data),
        .pix0_sof        (pix0_sof),
        .pix1_valid      (pix1_valid),
        .pix1_ready      (pix1_ready),
        .pix1_data       (pix1_data),
        .pix1_sof        (pix1_sof),
        .shadow_enable   (shadow_enable),
        .shadow_compress (shadow_compress),
        .shadow_bpp      (shadow_bpp),
        .shadow_pairs    (shadow_pairs),
        .shadow_lines    (shadow_lines),
        .idle_cycles     (idle_cycles),
        .idle_toggle     (idle_toggle),
        .cfg_compress    (cfg_compress),
        .cfg_bpp         (cfg_bpp),
        .cfg_pairs       (cfg_pairs),
        .cfg_lines       (cfg_lines),
        .cfg_target      (cfg_target),
        .cfg_step        (cfg_step),
        .in_valid0       (in_valid0),
        .in_data0        (in_data0),
        .in_first0       (in_first0),
        .in_valid1       (in_valid1),
        .in_data1        (in_data1),
        .in_first1       (in_first1),
        .slice_space0    (slice_space0),
        .slice_space1    (slice_space1),
        .slice_idle0     (slice_idle0),
        .slice_idle1     (slice_idle1),
        .pktz_idle       (pktz_idle),
        .frame_start     (frame_start),
        .frame_number    (frame_number),
        .pair_both       (pair_both),
        .last_pair_both  (last_pair_both),
        .clock_enable    (clock_enable),
        .gate_enable     (gate_enable),
        .frame_running   (frame_running),
        .frames_started  (frames_started)
    );

    // ------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------

    logic        lane0_valid;
    logic [63:0] lane0_data;
    logic        lane0_last;
    logic [5:0]  lane0_pad;
    logic        lane0_pop;
    logic        lane0_queued;
    logic        lane1_valid;
    logic [63:0] lane1_data;
    logic        lane1_last;
    logic [5:0]  lane1_pad;
    logic        lane1_pop;
    logic        lane1_queued;

    vce_slice u_slice0 (
        .clk          (clk_slice0),
        .rst_n        (rst_core_sync_n),
        .cfg_compress (cfg_compress),
        .cfg_bpp      (cfg_bpp),
        .cfg_pairs    (cfg_pairs),
        .cfg_lines    (cfg_lines),
        .cfg_target   (cfg_target),
        .in_valid     (in_valid0),
        .in_data      (in_data0),
        .in_first     (in_first0),
        .slice_space  (slice_space0),
        .slice_idle   (slice_idle0),
        .lane_valid   (lane0_valid),
        .lane_data    (lane0_data),
        .lane_last    (lane0_last),
        .lane_pad     (lane0_pad),
        .lane_pop     (lane0_pop),
        .lane_discard (lane_discard0),
        .lane_queued  (lane0_queued)
    );

    vce_slice u_slice1 (
        .clk          (clk_slice1),
        .rst_n        (rst_core_sync_n),
        .cfg_compress (cfg_compress),
        .cfg_bpp      (cfg_bpp),
        .cfg_pairs    (cfg_pairs),
        .cfg_lines    (cfg_lines),
        .cfg_target   (cfg_target),
        .in_valid     (in_valid1),
        .in_data      (in_data1),
        .in_first     (in_first1),
        .slice_space  (slice_space1),
        .slice_idle   (slice_idle1),
        .lane_valid   (lane1_valid),
        .lane_data    (lane1_data),
        .lane_last    (lane1_last),
        .lane_pad     (lane1_pad),
        .lane_pop     (lane1_pop),
        .lane_discard (lane_discard1),
        .lane_queued  (lane1_queued)
    );

    // ------------------------------------------------------------------
    // Packetizer
    // ------------------------------------------------------------------

    vce_pktz u_pktz (
        .clk            (clk_pktz),
        .rst_n          (rst_core_sync_n),
        .cfg_compress   (cfg_compress),
        .cfg_bpp        (cfg_bpp),
        .cfg_pairs      (cfg_pairs),
        .cfg_lines      (cfg_lines),
        .cfg_target     (cfg_target),
        .cfg_step       (cfg_step),
        .frame_start    (frame_start),
        .frame_number   (frame_number),
        .pair_both      (pair_both),
        .last_pair_both (last_pair_both),
        .lane0_valid    (lane0_valid),
        .lane0_data     (lane0_data),
        .lane0_last     (lane0_last),
        .lane0_pad      (lane0_pad),
        .lane0_pop      (lane0_pop),
        .lane0_discard  (lane_discard0),
        .lane0_queued   (lane0_queued),
        .lane1_valid    (lane1_valid),
        .lane1_data     (lane1_data),
        .lane1_last     (lane1_last),
        .lane1_pad      (lane1_pad),
        .lane1_pop      (lane1_pop),
        .lane1_discard  (lane_discard1),
        .lane1_queued   (lane1_queued),
        .pkt_valid      (pkt_valid),
        .pkt_ready      (pkt_ready),
        .pkt_data       (pkt_data),
        .pkt_sop        (pkt_sop),
        .pkt_eop        (pkt_eop),
        .pktz_idle      (pktz_idle)
    );

endmodule
