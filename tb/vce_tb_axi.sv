// ----------------------------------------------------------------------
// vce_tb_axi.sv
// AXI4-Lite master and response checks
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module vce_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  realtime skew;
  int      response_delay;
  bit      write_busy;
  bit      read_busy;
  bit      write_open;
  bit      split_write;
  bit      read_open;
  realtime write_accept_time;
  realtime read_accept_time;
  bit      write_aborted;
  bit      read_aborted;
  // Set by the bench once a reset has been applied. Before that the
  // design's registers hold whatever they started with, and nothing that
  // it drives is judged.
  bit      judge;
  longint unsigned idle_state;

  initial begin
    awvalid           = 1'b0;
    awaddr            = '0;
    wvalid            = 1'b0;
    wdata             = '0;
    wstrb             = '0;
    bready            = 1'b0;
    arvalid           = 1'b0;
    araddr            = '0;
    rready            = 1'b0;
    response_delay    = 0;
    write_busy        = 1'b0;
    read_busy         = 1'b0;
    write_open        = 1'b0;
    read_open         = 1'b0;
    write_accept_time = 0;
    read_accept_time  = 0;
    write_aborted     = 1'b0;
    read_aborted      = 1'b0;
    judge             = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL axi %s at %0t", message, $realtime);
    $finish;
  endtask

  // Stray responses, and address and data taken apart
  always @(posedge clk) begin
    if (judge && rst_n && !split_write && (awvalid && awready) != (wvalid && wready))
      fail("write address and data not accepted together");
    if (judge && rst_n && bvalid && !write_open)
      fail("write response without a write");
    if (judge && rst_n && rvalid && !read_open)
      fail("read response without a read");
  end

  // Idle bus values. Addresses, data and strobes take a random value at
  // every falling edge while their valid is low, half a cycle away from
  // the requests. They come from a separate generator so that the bench's
  // $urandom sequence stays unchanged.
  function automatic logic [31:0] idle_value();
    idle_state = idle_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return idle_state[63:32];
  endfunction

  always @(negedge clk) begin
    if (!awvalid)
      awaddr = 12'(idle_value());
    if (!wvalid) begin
      wdata = idle_value();
      wstrb = 4'(idle_value());
    end
    if (!arvalid)
      araddr = 12'(idle_value());
  end

  // Write, presented at once
  task automatic write_now(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe, output logic [1:0] response);
    int waited;

    while (write_busy)
      @(posedge clk);
    write_busy    = 1'b1;
    write_open    = 1'b1;
    response      = 2'bxx;
    write_aborted = 1'b0;
    awaddr        = address;
    awvalid       = 1'b1;
    wdata         = value;
    wstrb         = strobe;
    wvalid        = 1'b1;

    // address and data phase
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        write_aborted = 1'b1;
        break;
      end
      if (bvalid)
        fail("write response before the write was accepted");
      if (awready != wready)
        fail($sformatf("awready %0b and wready %0b differ at 0x%03h", awready, wready, address));
      if (awready)
        break;
      waited++;
      if (waited > 1000)
        fail($sformatf("write to 0x%03h never accepted", address));
    end
    write_accept_time = $realtime;
    #(skew);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = (response_delay == 0);

    // response phase
    if (!write_aborted) begin
      @(posedge clk);
      if (!rst_n)
        write_aborted = 1'b1;
      else if (!bvalid)
        fail($sformatf("no write response in the cycle after the write to 0x%03h", address));
      else begin
        response = bresp;
        for (int i = 0; i < response_delay; i++) begin
          #(skew);
          @(posedge clk);
          if (!rst_n) begin
            write_aborted = 1'b1;
            break;
          end
          if (!bvalid || bresp != response)
            fail($sformatf("write response to 0x%03h not held until bready", address));
          if (i == response_delay - 1) begin
            #(skew);
            bready = 1'b1;
            @(posedge clk);
            if (!bvalid || bresp != response)
              fail($sformatf("write response to 0x%03h not held until bready", address));
          end
        end
      end
    end
    #(skew);
    bready     = 1'b0;
    write_open = 1'b0;
    write_busy = 1'b0;
  endtask

  // Read, presented at once
  task automatic read_now(input logic [11:0] address, output logic [31:0] value,
                          output logic [1:0] response);
    int waited;

    while (read_busy)
      @(posedge clk);
    read_busy    = 1'b1;
    read_open    = 1'b1;
    value        = 'x;
    response     = 2'bxx;
    read_aborted = 1'b0;
    araddr       = address;
    arvalid      = 1'b1;

    // address phase
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        read_aborted = 1'b1;
        break;
      end
      if (rvalid)
        fail("read response before the read was accepted");
      if (arready)
        break;
      waited++;
      if (waited > 1000)
        fail($sformatf("read of 0x%03h never accepted", address));
    end
    read_accept_time = $realtime;
    #(skew);
    arvalid = 1'b0;
    rready  = (response_delay == 0);

    // data phase
    if (!read_aborted) begin
      @(posedge clk);
      if (!rst_n)
        read_aborted = 1'b1;
      else if (!rvalid)
        fail($sformatf("no read data in the cycle after the read of 0x%03h", address));
      else begin
        value    = rdata;
        response = rresp;
        for (int i = 0; i < response_delay; i++) begin
          #(skew);
          @(posedge clk);
          if (!rst_n) begin
            read_aborted = 1'b1;
            break;
          end
          if (!rvalid || rdata != value || rresp != response)
            fail($sformatf("read data of 0x%03h not held until rready", address));
          if (i == response_delay - 1) begin
            #(skew);
            rready = 1'b1;
            @(posedge clk);
            if (!rvalid || rdata != value || rresp != response)
              fail($sformatf("read data of 0x%03h not held until rready", address));
          end
        end
      end
    end
    #(skew);
    rready    = 1'b0;
    read_open = 1'b0;
    read_busy = 1'b0;
  endtask

  // Write with one channel presented some cycles ahead of the other
  task automatic write_split(input logic [11:0] address, input logic [31:0] value,
                             input bit address_first, input int lead,
                             output logic [1:0] response);
    int waited;

    while (write_busy)
      @(posedge clk);
    write_busy  = 1'b1;
    write_open  = 1'b1;
    split_write = 1'b1;
    response    = 2'bxx;
    @(posedge clk);
    #(skew);

    // first phase, accepted alone and held
    if (address_first) begin
      awaddr  = address;
      awvalid = 1'b1;
    end
    else begin
      wdata  = value;
      wstrb  = 4'hF;
      wvalid = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (bvalid)
        fail($sformatf("write response to 0x%03h before its second phase", address));
      if (address_first ? awready : wready)
        break;
      waited++;
      if (waited > 1000)
        fail($sformatf("lone write phase to 0x%03h never accepted", address));
    end
    #(skew);
    awvalid = 1'b0;
    wvalid  = 1'b0;

    // gap with one phase held
    repeat (lead) begin
      @(posedge clk);
      if (bvalid)
        fail($sformatf("write response to 0x%03h before its second phase", address));
    end
    #(skew);

    // second phase
    if (address_first) begin
      wdata  = value;
      wstrb  = 4'hF;
      wvalid = 1'b1;
    end
    else begin
      awaddr  = address;
      awvalid = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (bvalid)
        fail($sformatf("write response to 0x%03h before its second phase was taken", address));
      if (address_first ? wready : awready)
        break;
      waited++;
      if (waited > 1000)
        fail($sformatf("second write phase to 0x%03h never accepted", address));
    end
    #(skew);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;

    // response in the next cycle
    @(posedge clk);
    if (!bvalid)
      fail($sformatf("no write response in the cycle after the write to 0x%03h", address));
    response = bresp;
    #(skew);
    bready      = 1'b0;
    split_write = 1'b0;
    write_open  = 1'b0;
    write_busy  = 1'b0;
  endtask

  // Aligned to a clock edge
  task automatic write(input logic [11:0] address, input logic [31:0] value,
                       input logic [3:0] strobe, output logic [1:0] response);
    @(posedge clk);
    #(skew);
    write_now(address, value, strobe, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value,
                      output logic [1:0] response);
    @(posedge clk);
    #(skew);
    read_now(address, value, response);
  endtask

endmodule
