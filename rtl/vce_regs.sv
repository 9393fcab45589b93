// ----------------------------------------------------------------------
// vce_regs.sv
// AXI4-Lite slave, shadow settings and status
// ----------------------------------------------------------------------

module vce_regs (
    input  logic        clk_axi,
    input  logic        rst_axi_n,
    input  logic        rst_axi_edge_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rst_core_edge_n,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic        shadow_enable,
    output logic        shadow_compress,
    output logic [3:0]  shadow_bpp,
    output logic [9:0]  shadow_pairs,
    output logic [11:0] shadow_lines,
    output logic [15:0] idle_cycles,
    output logic        idle_toggle,

    input  logic        lane_discard0,
    input  logic        lane_discard1,
    input  logic        frame_running,
    input  logic        clocks_on,
    input  logic [15:0] frames_started
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [9:0]  ADDR_ID     = 10'h000;
    localparam logic [9:0]  ADDR_CTRL   = 10'h001;
    localparam logic [9:0]  ADDR_RATE   = 10'h002;
    localparam logic [9:0]  ADDR_LINE   = 10'h003;
    localparam logic [9:0]  ADDR_FRAME  = 10'h004;
    localparam logic [9:0]  ADDR_IDLE   = 10'h005;
    localparam logic [9:0]  ADDR_STATUS = 10'h006;
    localparam logic [9:0]  ADDR_FRAMES = 10'h007;

    localparam logic [31:0] BLOCK_ID    = 32'h5643_4531;
    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------

    // The ready outputs are registered and stay high while no response
    // waits, because the port budgets leave no time for a path from valid
    // to ready. Address and data presented together are accepted together.
    // A phase that arrives alone is held until the other one is taken.
    logic        address_take;
    logic        data_take;
    logic        address_held;
    logic        data_held;
    logic [9:0]  held_word;
    logic [15:0] held_data;
    logic [1:0]  held_strobe;
    logic        write_accept;
    logic [9:0]  write_word;
    logic [15:0] write_data;
    logic [1:0]  write_strobe;
    logic        write_core_reg;
    logic        write_error;
    logic        address_held_next;
    logic        data_held_next;
    logic        bvalid_next;

    assign address_take   = axi_awready & axi_awvalid;
    assign data_take      = axi_wready & axi_wvalid;
    assign write_accept   = (address_take | address_held) & (data_take | data_held);
    assign write_word     = address_held ? held_word : axi_awaddr[11:2];
    assign write_data     = data_held ? held_data : axi_wdata[15:0];
    assign write_strobe   = data_held ? held_strobe : axi_wstrb[1:0];
    assign write_core_reg = (write_word == ADDR_STATUS) | (write_word == ADDR_FRAMES);

    // The synchronized core reset doubles as the core-alive flag: it is
    // low from assertion until two clk_core cycles after release. Only the
    // response registers sample it.
    assign write_error    = write_core_reg & !rst_core_n;

    assign address_held_next = (address_held | address_take) & !write_accept;
    assign data_held_next    = (data_held | data_take) & !write_accept;
    assign bvalid_next       = write_accept | (axi_bvalid & !axi_bready);

    always_ff @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_awready  <= 1'b0;
            axi_wready   <= 1'b0;
            address_held <= 1'b0;
            data_held    <= 1'b0;
            axi_bvalid   <= 1'b0;
            axi_bresp    <= RESP_OKAY;
        end else begin
            axi_awready  <= !bvalid_next & !address_held_next;
            axi_wready   <= !bvalid_next & !data_held_next;
            address_held <= address_held_next;
            data_held    <= data_held_next;
            axi_bvalid   <= bvalid_next;
            if (write_accept) begin
                axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end
        end
    end

    // Held phases are not reset
    always_ff @(posedge clk_axi) begin
        if (address_take && !write_accept) begin
            held_word <= axi_awaddr[11:2];
        end
        if (data_take && !write_accept) begin
            held_data   <= axi_wdata[15:0];
            held_strobe <= axi_wstrb[1:0];
        end
    end

    // ------------------------------------------------------------------
    // Write commit
    // ------------------------------------------------------------------

    // A write lands one cycle after its acceptance. rst_axi_n clears the
    // handshake between clock edges, so registers that keep their value
    // through its assertion must not load from the handshake. The commit
    // stage takes every cycle's write unconditionally and is used only
    // where reset_open shows rst_axi_n high at that edge, so such a write
    // lands whole or not at all.
    logic [1:0]  write_byte;
    logic        reset_open;
    logic        commit_ctrl;
    logic        commit_rate;
    logic [1:0]  commit_line;
    logic [1:0]  commit_frame;
    logic [1:0]  commit_idle;
    logic        commit_status;
    logic [15:0] commit_data;
    logic [1:0]  commit_mask;

    assign write_byte = {2{write_accept}} & write_strobe;

    // A STATUS write refused with SLVERR is not committed, because
    // rst_core_edge_n can be released before the commit.
    always_ff @(posedge clk_axi) begin
        reset_open    <= rst_axi_n;
        commit_ctrl   <= write_byte[0] & (write_word == ADDR_CTRL);
        commit_rate   <= write_byte[0] & (write_word == ADDR_RATE);
        commit_line   <= write_byte & {2{write_word == ADDR_LINE}};
        commit_frame  <= write_byte & {2{write_word == ADDR_FRAME}};
        commit_idle   <= write_byte & {2{write_word == ADDR_IDLE}};
        commit_status <= write_accept & (write_word == ADDR_STATUS) & rst_core_edge_n;
        commit_data   <= write_data;
        commit_mask   <= write_data[1:0] & {2{write_strobe[0]}};
    end

    // ------------------------------------------------------------------
    // Shadow settings
    // ------------------------------------------------------------------

    // The settings leave as the values after the pending commit, so that
    // a read or a frame start one cycle after the write takes the write.
    logic        enable_held;
    logic        compress_held;
    logic [3:0]  bpp_held;
    logic [9:0]  pairs_held;
    logic [11:0] lines_held;
    logic [15:0] idle_held;
    logic [15:0] idle_next;

    always_comb begin
        shadow_enable   = enable_held;
        shadow_compress = compress_held;
        shadow_bpp      = bpp_held;
        shadow_pairs    = pairs_held;
        shadow_lines    = lines_held;
        idle_next       = idle_held;

        if (reset_open) begin
            if (commit_ctrl) begin
                shadow_enable   = commit_data[0];
                shadow_compress = commit_data[1];
            end
            if (commit_rate) begin
                shadow_bpp = commit_data[3:0];
            end
            if (commit_line[0]) begin
                shadow_pairs[7:0] = commit_data[7:0];
            end
            if (commit_line[1]) begin
                shadow_pairs[9:8] = commit_data[9:8];
            end
            if (commit_frame[0]) begin
                shadow_lines[7:0] = commit_data[7:0];
            end
            if (commit_frame[1]) begin
                shadow_lines[11:8] = commit_data[11:8];
            end
            if (commit_idle[0]) begin
                idle_next[7:0] = commit_data[7:0];
            end
            if (commit_idle[1]) begin
                idle_next[15:8] = commit_data[15:8];
            end
        end
    end

    // clk_core samples these, so they are cleared at a clk_axi edge
    always_ff @(posedge clk_axi or negedge rst_axi_edge_n) begin
        if (!rst_axi_edge_n) begin
            enable_held   <= 1'b0;
            compress_held <= 1'b1;
            bpp_held      <= 4'd12;
            pairs_held    <= 10'd960;
            lines_held    <= 12'd2160;
            idle_held     <= 16'd256;
        end else begin
            enable_held   <= shadow_enable;
            compress_held <= shadow_compress;
            bpp_held      <= shadow_bpp;
            pairs_held    <= shadow_pairs;
            lines_held    <= shadow_lines;
            idle_held     <= idle_next;
        end
    end

    // The idle count takes IDLE with its toggle, both from the registers
    assign idle_cycles = idle_held;

    // An IDLE write is passed to clk_core as a toggle, for the same reason
    // as the status clear below. The toggle takes the core reset of its
    // clk_core partner, so that rst_axi_n is no write of IDLE.
    always_ff @(posedge clk_axi or negedge rst_core_n) begin
        if (!rst_core_n) begin
            idle_toggle <= 1'b0;
        end else if (reset_open && commit_idle != 2'b00) begin
            idle_toggle <= !idle_toggle;
        end
    end

    // ------------------------------------------------------------------
    // Status clear request
    // ------------------------------------------------------------------

    // A clear is passed to clk_core as a toggle and a held mask, because a
    // clk_axi pulse would be seen on two clk_core edges and clear twice.
    // Toggle and mask take the reset of the status capture, so that STATUS
    // is kept through rst_axi_n. That reset also blocks a clear in the
    // SLVERR window, and a clear accepted in the first cycles of a core
    // reset is overwritten by it.
    logic       clear_toggle;
    logic [1:0] clear_mask;

    always_ff @(posedge clk_axi or negedge rst_core_edge_n) begin
        if (!rst_core_edge_n) begin
            clear_toggle <= 1'b0;
            clear_mask   <= 2'b00;
        end else if (reset_open && commit_status) begin
            clear_toggle <= !clear_toggle;
            clear_mask   <= commit_mask;
        end
    end

    // ------------------------------------------------------------------
    // Status capture, ungated clk_core
    // ------------------------------------------------------------------

    logic       clear_seen;
    logic       clear_now;
    logic [1:0] overflow;
    logic [1:0] overflow_event;

    assign clear_now      = clear_toggle ^ clear_seen;
    assign overflow_event = {lane_discard1, lane_discard0};

    // clk_axi samples the status, so it is cleared at a clk_core edge. Set
    // wins over a clear in the same cycle.
    always_ff @(posedge clk_core or negedge rst_core_edge_n) begin
        if (!rst_core_edge_n) begin
            clear_seen <= 1'b0;
            overflow   <= 2'b00;
        end else begin
            clear_seen <= clear_toggle;
            overflow   <= (overflow & ~({2{clear_now}} & clear_mask)) | overflow_event;
        end
    end

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------

    logic        read_accept;
    logic [9:0]  read_word;
    logic        read_error;
    logic [31:0] read_value;
    logic [31:0] read_data;

    // A read takes the STATUS bits that a pending clear will clear as clear
    logic [1:0] overflow_read;

    assign overflow_read = overflow & ~({2{reset_open & commit_status}} & commit_mask);

    assign read_accept = axi_arready & axi_arvalid;
    assign read_word   = axi_araddr[11:2];
    assign read_error  = ((read_word == ADDR_STATUS) | (read_word == ADDR_FRAMES)) & !rst_core_n;

    // Read mux as an AND-OR of one-hot selects
    always_comb begin
        read_value = 32'd0;
        read_value = read_value | ({32{read_word == ADDR_ID}}     & BLOCK_ID);
        read_value = read_value | ({32{read_word == ADDR_CTRL}}   & {30'd0, shadow_compress, shadow_enable});
        read_value = read_value | ({32{read_word == ADDR_RATE}}   & {28'd0, shadow_bpp});
        read_value = read_value | ({32{read_word == ADDR_LINE}}   & {22'd0, shadow_pairs});
        read_value = read_value | ({32{read_word == ADDR_FRAME}}  & {20'd0, shadow_lines});
        read_value = read_value | ({32{read_word == ADDR_IDLE}}   & {16'd0, idle_next});
        read_value = read_value | ({32{read_word == ADDR_STATUS}} & {22'd0, clocks_on, frame_running, 6'd0, overflow_read});
        read_value = read_value | ({32{read_word == ADDR_FRAMES}} & {16'd0, frames_started});
    end

    // The data of a refused read is zeroed behind the register, by the
    // same flip-flop that gives SLVERR. A core reset asserted at the
    // accepting edge then ends the read either with SLVERR and 0 or with
    // OKAY and the status before the reset, which is cleared one or two
    // clk_core edges later.
    assign axi_rdata = axi_rresp[1] ? 32'd0 : read_data;

    always_ff @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_arready <= 1'b0;
            axi_rvalid  <= 1'b0;
            read_data   <= 32'd0;
            axi_rresp   <= RESP_OKAY;
        end else begin
            axi_arready <= !read_accept & !(axi_rvalid & !axi_rready);

            if (read_accept) begin
                axi_rvalid <= 1'b1;
                read_data  <= read_value;
                axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
            end else if (axi_rready) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // One transfer of each kind at a time
    assert property (@(posedge clk_axi) disable iff (!rst_axi_n) !((axi_awready || axi_wready) && axi_bvalid));
    assert property (@(posedge clk_axi) disable iff (!rst_axi_n) !(address_held && axi_awready) && !(data_held && axi_wready));
    assert property (@(posedge clk_axi) disable iff (!rst_axi_n) !(axi_arready && axi_rvalid));

endmodule
