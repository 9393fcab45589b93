.. ----------------------------------------------------------------------
.. interface.rst
.. Banian-VCE ports, registers and packet format
.. ----------------------------------------------------------------------

=====================================
Banian-VCE interface specification
=====================================

1 Ports
=======

``vce_top`` has the ports listed in table 1. Every input and output of
the pixel and packet interfaces is sampled and driven at the rising edge
of clk_core, and the AXI4-Lite ports at the rising edge of clk_axi.

Table 1. Ports

============== === ===== ========== ==============================================
Port           Dir Width Clock      Function
============== === ===== ========== ==============================================
clk_core       in  1                Core clock, 82.5 MHz
clk_axi        in  1                AXI clock, clk_core divided by two outside,
                                    rising edges aligned
rst_core_n     in  1     async      Core reset, active low
rst_axi_n      in  1     async      AXI reset, active low
pix0_valid     in  1     clk_core   Slice 0 pair valid
pix0_ready     out 1     clk_core   Slice 0 pair accepted when both are high
pix0_data      in  60    clk_core   Left pixel in 29:0, right in 59:30, each R 29:20,
                                    G 19:10, B 9:0 of the pixel
pix0_sol       in  1     clk_core   First pair of a line (not used inside a frame)
pix0_sof       in  1     clk_core   First pair of a frame
pix1_*                   clk_core   Slice 1 ports, as pix0, for the right half of
                                    the same lines
pkt_valid      out 1     clk_core   Beat valid
pkt_ready      in  1     clk_core   Beat accepted when both are high
pkt_data       out 128   clk_core   Beat data (section 4)
pkt_sop        out 1     clk_core   Header beat
pkt_eop        out 1     clk_core   Trailer beat
axi_aw*                  clk_axi    Write address: awvalid in, awready out,
                                    awaddr[11:0] in
axi_w*                   clk_axi    Write data: wvalid in, wready out,
                                    wdata[31:0] in, wstrb[3:0] in
axi_b*                   clk_axi    Write response: bvalid out, bready in,
                                    bresp[1:0] out
axi_ar*                  clk_axi    Read address: arvalid in, arready out,
                                    araddr[11:0] in
axi_r*                   clk_axi    Read data: rvalid out, rready in,
                                    rdata[31:0] out, rresp[1:0] out
scan_mode      in  1     static     Test mode, 0 in operation
scan_en        in  1     static     Scan shift enable, 0 in operation
scan_in        in  8     clk_scan   Scan chain inputs
scan_out       out 8     clk_scan   Scan chain outputs, 0 in operation
============== === ===== ========== ==============================================

The valid/ready interfaces follow the usual rule: a source holds valid
and its data stable until ready is high, and a beat or pair moves in each
cycle where both are high. pixN_ready may be high while pixN_valid is low.
pkt_valid never waits for pkt_ready.

2 AXI4-Lite
===========

The slave has a 12-bit address and 32-bit data, and ignores the low two
address bits and the PROT signals, which it does not have. It takes one
write and one read at a time.

* axi_awready, axi_wready and axi_arready come from flip-flops and are
  high while no response of their kind is waiting. A write address and
  its data presented together are accepted together. Where one arrives
  first, it is accepted and held until the other arrives. The response
  follows in the cycle after both are held and stays until axi_bready.
* A read address is accepted where no read response is waiting. The data
  follows in the next cycle and is held until axi_rready.
* Byte lanes whose axi_wstrb bit is low are not written, and bits of
  STATUS in such lanes are not cleared.
* An address that holds no register reads as 0 and ignores writes, with
  OKAY.
* An access to STATUS or FRAMES accepted while the core reset is
  asserted, or at the first or second rising edge of clk_core after its
  release, ends with SLVERR and read data 0 and has no effect. One
  accepted later ends normally.
* The AXI ready and valid outputs are low at every rising edge of clk_axi
  from the assertion of rst_axi_n to the third rising edge after its
  release.

3 Registers
===========

The registers are listed in table 2. Reset values apply at rst_axi_n for
the shadow settings and IDLE, and at rst_core_n for STATUS and FRAMES.

Table 2. Registers

======= ======== ===== ====== ========== ===================================================
Address Name     Bits  Access Reset      Function
======= ======== ===== ====== ========== ===================================================
0x000   ID       31:0  RO     0x56434531 Block identifier
0x004   CTRL     0     RW     0          ENABLE, shadow
                 1     RW     1          COMPRESS, 1 compress, 0 bypass, shadow
0x008   RATE     3:0   RW     12         BPP, target bits per pixel, shadow. Used as 8
                                         below 8 and as 12 above 12
0x00C   LINE     9:0   RW     960        W, pairs in a slice's line, shadow. 0 and values
                                         above 960 are used as 960. In compress mode a
                                         line costs the link 2 + W * BPP / 32 beats, its
                                         coded payload and one header and one trailer
                                         beat. Lines must not be presented faster than
                                         one per that many clk_core cycles on average,
                                         because such input overflows the rate buffer. At
                                         one pair per cycle this excludes W of 1 and 2,
                                         and W of 3 above 10 bits per pixel
0x010   FRAME    11:0  RW     2160       H, lines in a frame, shadow. 0 is used as 1
0x014   IDLE     15:0  RW     256        clk_core cycles without a frame before the slice
                                         and packetizer clocks stop. Not shadowed. Its
                                         reset at rst_axi_n is no write, so the idle
                                         count goes on (specification section 4.3)
0x018   STATUS   0     RW1C   0          OVF0, a word of slice 0 was discarded
                 1     RW1C   0          OVF1, a word of slice 1 was discarded
                 8     RO     0          RUN, set from a frame's start until its last
                                         trailer has been accepted
                 9     RO     0          CLKON, the slice clocks run
0x01C   FRAMES   15:0  RO     0          Frames started since the core reset
======= ======== ===== ====== ========== ===================================================

Bits not listed read as 0 and ignore writes.

Where requests meet on one register, the outcome is as follows.

* A write and a read accepted in the same cycle: the read returns the
  value before the write.
* A read accepted at a later clk_axi edge than a write to the same
  register: the read returns the value after the write, including bits of
  STATUS that the write cleared.
* A status event in the clk_core cycle in which a write of 1 clears that
  bit: the bit stays set.
* A shadow write accepted at the edge at which a frame takes its
  settings (E + 1 in the Banian-VCE specification, section 4.2): the frame
  takes the value before the write, and the new value applies from the
  next frame.
* IDLE written while the idle count runs: the count restarts from zero,
  and the clocks stop when it reaches the new value.

4 Packet beats
==============

A packet is a header beat (pkt_sop high), payload beats and a trailer
beat (pkt_eop high). Payload beats carry slice 0's lane word in bits 63:0
and slice 1's in bits 127:64. The header and trailer fields are listed in
tables 3 and 4. Bits not listed are 0.

Table 3. Header beat

======= ============================================================
Bits    Field
======= ============================================================
15:0    Line number in the frame, from 0
31:16   Frame number, frames started before this one since the core
        reset, modulo 65536
32      1 in compress mode, 0 in bypass
33      First line of the frame
34      Last line of the frame
39:36   BPP as used, the RATE value mapped to 8 to 12, in bypass too
49:40   W as used
63:52   H as used
======= ============================================================

Table 4. Trailer beat

======= ============================================================
Bits    Field
======= ============================================================
15:0    Line number in the frame
31:16   Payload beats in this packet
47:32   Lane 0 bits that are not coded data (padding, filled words)
63:48   Lane 1 bits that are not coded data
64      Lane 0 damaged, a word was discarded since the previous trailer
65      Lane 1 damaged
======= ============================================================

The content of each packet is defined in the specification
(Banian-VCE specification, section 3).
