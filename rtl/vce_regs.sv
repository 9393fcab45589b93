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
    // Shadow settings
    // ------------------------------------------------------------------

    logic [1:0] write_byte;

    assign write_byte = {2{write_accept}} & write_strobe;

    // clk_core samples these, so they are cleared at a clk_axi edge
    always_ff @(posedge clk_axi or negedge rst_axi_edge_n) begin
        if (!rst_axi_edge_n) begin
            shadow_enable   <= 1'b0;
            shadow_compress <= 1'b1;
            shadow_bpp      <= 4'd12;
            shadow_pairs    <= 10'd960;
            shadow_lines    <= 12'd2160;
            idle_cycles     <= 16'd256;
        end else begin
            if (write_word == ADDR_CTRL && write_byte[0]) begin
                shadow_enable   <= write_data[0];
                shadow_compress <= write_data[1];
            end

            if (write_word == ADDR_RATE && write_byte[0]) begin
                shadow_bpp <= write_data[3:0];
            end

            if (write_word == ADDR_LINE && write_byte[0]) begin
                shadow_pairs[7:0] <= write_data[7:0];
            end
            if (write_word == ADDR_LINE && write_byte[1]) begin
                shadow_pairs[9:8] <= write_data[9:8];
            end

            if (write_word == ADDR_FRAME && write_byte[0]) begin
                shadow_lines[7:0] <= write_data[7:0];
            end
            if (write_word == ADDR_FRAME && write_byte[1]) begin
                shadow_lines[11:8] <= write_data[11:8];
            end

            if (write_word == ADDR_IDLE && write_byte[0]) begin
                idle_cycles[7:0] <= write_data[7:0];
            end
            if (write_word == ADDR_IDLE && write_byte[1]) begin
                idle_cycles[15:8] <= write_data[15:8];
            end
        end
    end

    // An IDLE write is passed to clk_core as a toggle, for the same reason
    // as the status clear below. The toggle takes the core reset of its
    // clk_core partner, so that rst_axi_n is no write of IDLE.
    always_ff @(posedge clk_axi or negedge rst_core_n) begin
        if (!rst_core_n) begin
            idle_toggle <= 1'b0;
        end else if (write_word == ADDR_IDLE && write_byte != 2'b00) begin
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
        end else if (write_accept && write_word == ADDR_STATUS) begin
            clear_toggle <= !clear_toggle;
            clear_mask   <= write_data[1:0] & {2{write_strobe[0]}};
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
        read_value = read_value | ({32{read_word == ADDR_IDLE}}   & {16'd0, idle_cycles});
        read_value = read_value | ({32{read_word == ADDR_STATUS}} & {22'd0, clocks_on, frame_running, 6'd0, overflow});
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
