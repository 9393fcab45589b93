.. ----------------------------------------------------------------------
.. spec.rst
.. Banian-VCE specification
.. ----------------------------------------------------------------------

=========================
Banian-VCE specification
=========================

1 Design
========

Banian-VCE is the line-based video compression encoder of an HDBaseT
extender transmitter. It takes two pixel streams from the video receiver,
one for each 1920-pixel half of a line (a slice), and delivers 128-bit
packets to the link layer. A frame is compressed lightly when its active
pixel rate exceeds the link's video payload, and is passed through
(bypass) otherwise. Firmware chooses the mode and the target rate for each
frame over AXI4-Lite. The ports, registers and packet format are given in
the interface specification (Banian-VCE interface specification).

The block is one flat level, ``vce_top``, in sky130 with sky130_fd_sc_hd
cells and ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is signed off
at 82.5 MHz at ss_100C_1v60. Each slice encoder accepts one pair of
pixels per clock, so the block takes 4 pixels per cycle, or 330 Mpixel/s,
which covers 3840x2160 at 30 Hz.

The units are listed in table 1.

Table 1. Units

================ ================================================================
Unit             Function
================ ================================================================
vce_slice        One slice encoder, two instances
vce_csc          RGB to YCoCg-R transform
vce_pred         Median-adaptive predictor and the four-macro line buffer
vce_ich          Indexed color history
vce_quant        Quantizer and one-cycle reconstruction loop
vce_ec           Entropy coder, bit packer and staging FIFO
vce_ratebuf      Rate buffer, one macro used as a FIFO of 32-bit words
vce_rc           Rate controller and step queue
vce_recip        Bipartite reciprocal table
vce_pktz         Packetizer that merges the two slices
vce_regs         AXI4-Lite slave and register file
vce_pwr_ctrl     Frame sequencing, input handshake and clock enables
vce_clk_ctrl     Root clock gates
vce_clk_gate     Wrapper of one integrated clock gate
vce_rst_sync     Wrapper of one reset synchronizer
vce_sram_512x32  Wrapper of one SRAM macro
================ ================================================================

2 Coding
========

Every rule in this section is defined in pair order within a frame. A
cycle in which a stream presents no pair changes no coded bit, and a
stall of the link changes no coded bit, so the reference model knows
nothing of cycles.

2.1 Pixels and pairs
--------------------

A pair carries the left pixel in bits 29:0 and the right pixel in bits
59:30, each with R in 29:20, G in 19:10 and B in 9:0. The pairs of a slice
are numbered in a frame from p = 0 to W*H - 1, where W is the number of
pairs in a slice's line and H the number of lines (section 4.1). Pair p
lies in line p / W at position j = p mod W, and holds the pixels x = 2j
and x = 2j + 1 of that slice's line.

2.2 Color transform
-------------------

Each pixel is converted to YCoCg-R with arithmetic shifts (floor)::

    Co = R - B
    t  = B + (Co >>> 1)
    Cg = G - t
    Y  = t + (Cg >>> 1)

Y lies in 0..1023 and Co and Cg in -1023..1023. The chroma components are
carried with an offset of 1024, so that every component is unsigned: Y in
10 bits and Co + 1024, Cg + 1024 in 11 bits. In the rest of this section
a component value means this unsigned form, and its maximum M is 1023 for
Y and 2047 for chroma. A reconstructed pixel occupies 32 bits, Y in 31:22,
Co in 21:11 and Cg in 10:0.

2.3 Prediction
--------------

A pixel is predicted from three reconstructed neighbours, taken per
component.

* a, the left neighbour, is the reconstructed right pixel of pair p - 1
  of the same line, for both pixels of pair p. For j = 0, a is the
  reconstructed pixel x = 0 of the line above, or 512, 1024, 1024 on the
  first line of the frame.
* b is the reconstructed pixel of the line above in the same column.
* c is the reconstructed pixel of the line above in column x - 1, or b
  where x = 0.

On the first line of a frame b and c are taken equal to a. The predictor
is the median of the three (MED)::

    if   c >= max(a, b)   P = min(a, b)
    elif c <= min(a, b)   P = max(a, b)
    else                  P = a + b - c

The right pixel of a pair uses the same a as the left pixel. The two
pixels of a pair are therefore independent of each other, which lets the
loop compute both in one cycle.

2.4 Quantization and reconstruction
-----------------------------------

Each pair is coded with one step 2^k, k in 0..12 (section 2.7). For each
component of a pixel coded by residual::

    r     = v - P
    h     = (1 << k) >> 1
    q     = (r + h) >>> k
    v'    = clamp(P + (q << k), 0, M)

where v is the component value and v' the reconstructed value. At k = 12
every q is 0, because every residual lies within -2047..2047.

2.5 Indexed color history
-------------------------

Each slice keeps a history of ``ICH_ENTRIES`` reconstructed pixels in
move-to-front order, index 0 being the most recent, each entry with a
valid bit. All entries are invalid at the first pair of a frame. The index
is IW = ceil(log2(ICH_ENTRIES)) bits wide. ``ICH_ENTRIES`` is 8 (IW = 3),
as section 7 derives.

Pair p searches the history as it stood after the updates of pairs 0 to
p - 3 of the frame. A pixel is coded as a history index when a valid entry
lies within h = (1 << k) >> 1 of it in every component
(``|v - e| <= h``). The smallest such index is used. Its reconstructed value
is the entry's value. Both pixels of a pair search the same history.

After pair p, its two reconstructed pixels update the history, left pixel
first. For each pixel, the valid entry equal to it in all 32 bits is
removed, if one exists, and the pixel is inserted at index 0. The entries
at lower indices than the removed one (or all entries, where none was
removed) move to the next higher index, and the entry at the last index
is lost when none was removed.

2.6 Pair code
-------------

The coded bits of a slice form one stream per frame, written most
significant bit first. Each pair is coded as follows, fields in this
order.

Table 2. Pair code

==================== ========= ==================================================
Field                Bits      Content
==================== ========= ==================================================
mode                 1 or 3    0 both pixels by residual; 1 1 0 left by index;
                               1 0 1 right by index; 1 1 1 both by index
index, left          IW        where the left pixel is coded by index
index, right         IW        where the right pixel is coded by index
Y size               1 or 5    where a pixel is coded by residual (below)
Y residuals          s each    left then right, pixels coded by residual only
Co size, residuals             as Y
Cg size, residuals             as Y
==================== ========= ==================================================

The size s of a component is the smallest s >= 0 for which every q of
that component in the pair's residual-coded pixels lies within
-2^(s-1)..2^(s-1) - 1, and s = 0 when all of them are 0. It is at most 11
for Y and 12 for chroma. Each residual is sent as s bits of two's
complement. The size is coded as a single 0 when it equals the predicted
size of its component, or otherwise as 1 followed by s in four bits. The
predicted size of each component is 0 at the first pair of each line and
is the size last coded for that component in the line.

The mode 1 0 0 is not a pair. It marks stuffing (section 2.8).

A pair codes to at most 1 + 3 * 5 + 2 * (11 + 12 + 12) = 86 bits. At
k = 12 every q is 0 and every valid history entry matches, so a pair
takes at most 16 bits: 3 + 2 * IW bits by index, or 1 + 3 * 5 bits by
residual while the history is empty. The staging FIFO and packer are
sized from the 86-bit bound.

2.7 Rate control
----------------

The rate controller keeps three figures for each slice, updated after
every pair p, with c_p the pair's coded bits plus any stuffing bits after
it and T = 2 * BPP the target bits per pair.

Table 3. Rate control state

============ ================= ======================================================
Figure       Start of frame    After pair p
============ ================= ======================================================
F            2048              min(32767, F + c_p - T), the virtual rate buffer level
S            0                 max(0, S + c_p - 32), the virtual staging level
L            0 at each line    L + c_p, the line's coded bits
============ ================= ======================================================

The line term of pair q is computed from its line's remaining budget
R_q = W * T - L_q and its remaining pairs n_q = W - 1 - j_q. Where n_q is
0, adj_q = 0. Otherwise, with rv(n) from section 2.9,
b_q = (R_q * rv(n_q)) >>> (15 + e(n_q)), and adj_q is +1 where
4 * b_q < 3 * T, -1 where 2 * b_q > 3 * T, and 0 otherwise.

The step of pair p is::

    if   p < 5                 k = 0
    elif S(p-5) > 96           k = 12
    else                       k = clamp(KTAB[min(F(p-5) >> 10, 15)] + adj(p-6), 0, 11)

with adj(-1) = 0 and the fullness table below. The step of pair p depends
on the state after pair p - 5 and on the line term of pair p - 6, which
leaves the pipeline five pairs for the addition and one more for the
product.

Table 4. Fullness table KTAB

======= == == == == == == == == == == == == == == == ==
Index   0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
KTAB    0  0  0  1  1  2  2  3  3  4  5  6  7  7  8  8 
======= == == == == == == == == == == == == == == == ==

The table ends at 8, and only a full staging FIFO forces k = 12. Note
that full-range noise at 8 bits per pixel codes to more than T bits per
pair at the table's top steps, so the fullness passes the 16,384 bits of
the rate buffer (27,805 bits in the bench case ``overflow``), and
revision A then discards words (section 3.3). Above step 9 the history
matches nearly every noisy pixel, which is why the table stops at 8.

The virtual staging level stays below 96 + 5 * (86 - 32) = 366 bits,
because a forced step takes effect five pairs late. The staging FIFO
holds 16 words of 32 bits, which covers that level and the packer's
partial word.

2.8 Stuffing
------------

The rate buffer drains T bits per pair (section 3.4) and must never run
empty inside a frame, because the decoder cannot tell stuffing from code
where it is not marked. After pair p the coder therefore appends one
stuffing code when the fullness would fall below 1024. With
d = 1024 - (F + size_p - T), where F is the fullness before pair p, a
stuffing code of max(d, 8) bits is appended where d > 0. A stuffing code
is 1 0 0, a five-bit count n, and n zero bits, 8 + n bits in all. Since
size_p >= 4 and T <= 24, d never exceeds 20. After pair p the fullness is
therefore at least 1024. The rule applies after the last pair of a frame
too, and the line's coded bits L include the stuffing.

2.9 Reciprocal
--------------

The line term uses a reciprocal of the remaining pairs n (1..959) from a
bipartite table in logic, as described in "Energy-Efficient Computing
Using Adaptive Table Lookup Based on Nonvolatile Memories", section II.C.
With e = floor(log2 n), the nine bits of n below its leading one,
left-aligned, form m = x0 x1 x2 (three bits each), and::

    rv(n) = T0[x0][x1] + T1[x0][x2]
    T0[x0][x1] = floor(32768 / (1 + (64 x0 + 8 x1 + 3.5) / 512) + 0.5)
    T1[x0][x2] = floor(-32768 (x2 - 3.5) / 512 / (1 + (64 x0 + 31.5) / 512)^2 + 0.5)

rv(n) approximates 2^(15+e) / n. Both tables are generated by
``rtl/gen/gen_recip.py``, which writes ``rtl/vce_recip_table.svh`` and is
imported by the reference model, so that both use the same 128 numbers.

2.10 Bypass
-----------

In bypass each pair is sent as its 60 bits, bit 59 first. The pairs of one
line of a slice are packed into 64-bit lane words, and the last word of
the line is padded with zeros. The line buffer, history, rate buffer and
rate controller are idle.

3 Streams and packets
=====================

3.1 Lane words
--------------

Each slice's stream is cut into 64-bit lane words, the first bit of the
stream in bit 63 of the first word. In compress mode the stream runs over
the whole frame, and the last word of the frame is padded with zeros. In
bypass it restarts at each line (section 2.10).

3.2 Packets
-----------

The packetizer sends one packet for each line of the frame. A packet is a
header beat, its payload beats and a trailer beat. Each payload beat
carries one word of slice 0 in bits 63:0 and one word of slice 1 in bits
127:64. The beat formats are given in the interface specification,
section 4.

In bypass, packet l holds the lane words of line l of both slices, which
are equal in number.

In compress mode, both lanes are paced by one credit counter C. It is
-2048 at the start of a frame, and adds T when both streams have accepted
the next pair of the frame. A payload beat is sent while C >= 64, which
then loses 64. Packet l for l < H - 1 holds
max(0, C_l >> 6) - max(0, C_(l-1) >> 6) payload beats, with
C_l = -2048 + (l + 1) * W * T. After the last pair of the frame the credit
grows by T in every cycle, and the last packet holds every remaining word
of both lanes. Where one lane has fewer words, zero words fill it.

The trailer carries, for each lane, the count of bits in the packet that
are not coded data (padding and filled words), and a damaged flag. In
compress mode only the last packet of a frame has such bits in normal
operation. Stuffing codes count as coded data. In bypass every packet
carries its line's padding, 64 * ceil(60 * W / 64) - 60 * W bits per lane. The
initial credit of -2048 matches the starting fullness of section 2.7, so
the physical rate buffer holds about F bits, and the floor of 1024 bits
covers the words that are still in the pipeline and the staging FIFO when
their credit falls due.

3.3 Rate buffer overflow
------------------------

A 32-bit word that finds the 512 words of the rate buffer's macro full is
discarded. Up to 12 further words of a lane wait between the macro and
the packet port, in the read-ahead, the lane register, the packet output
register and the skid buffer. On a discard the lane's damaged flag is
set in the trailer of the packet in progress, and the lane's sticky
overflow bit is set in STATUS. A lane that is empty when its credit
falls due sends a zero word, counted in its trailer. This is revision A's
behaviour, and the decoder cannot recover the rest of such a frame.

3.4 Decoding
------------

The stream of section 2 is decodable. The decoder keeps the same history,
predicted sizes, line buffer and rate control state as the encoder, which
depend only on decoded values, and skips stuffing codes. It reads W * H
pairs of each lane from the payload of a frame's packets and ignores the
padding after them. ``model/decoder.py`` does this for every bench case.

4 Frame sequencing
==================

4.1 Settings
------------

Enable, mode, target rate (BPP), line pairs (W) and frame height (H) are
single fields for the whole block. Firmware writes them into a shadow set.
The block takes them into the active copy, which both slices and the
packetizer use, when a frame starts (section 4.2). Values out of range are
used as given in the interface specification, section 3.

4.2 Frame start and end
-----------------------

Between frames each stream accepts and discards every pair, except that
a start-of-frame pair is held (ready low) while the shadow enable is set.
A frame starts from the first rising edge E of clk_core at which both
streams present a held start-of-frame pair, pkt_valid is low after the
previous frame's last trailer, and the shadow enable has been set by a
write accepted before E. At E + 1 the block takes the settings and starts
the slice clocks, and at E + 2 it accepts the two held pairs as pair 0 of
the frame. Shadow writes accepted at E are among the settings taken, and
a clear of the enable accepted at E stops the start. A frame ends for a
stream when it has accepted W * H pairs, after which the stream returns to
discarding. Clearing the enable ends no frame in progress. The frame runs
to its end, and the next start waits for the enable. If the shadow enable
is cleared while a start-of-frame pair is held, the pair is accepted and
discarded. Because pixN_ready comes from a flip-flop, pairs are discarded
at one every other cycle while the shadow enable is set, and at one per
cycle while it is clear.

Inside a frame ``pixN_sof`` and ``pixN_sol`` are not used, because the
line and frame structure comes from W and H. A skew between the two
streams is absorbed up to 64 pairs in compress mode, beyond which the
leading stream is held. Each stream's ready is formed from its own pins
and registers only, so the leading stream can also be held for one cycle
at a skew of 63. In bypass the skew is absorbed by the lane FIFOs,
about six lane words, because a lane word leaves only when both lanes
hold one.

Holding each start-of-frame pair until the previous frame has left the
block costs about the drain time of the rate buffers, some hundred cycles
per frame or 0.05% of throughput at 3840x2160.

4.3 Clock gating
----------------

The slice and packetizer clocks are gated at the root. They are turned on
when a frame starts and turned off when no frame is running, both slices
and both lanes are empty, and IDLE cycles have passed since the last of
these conditions or the last write of IDLE. rst_axi_n sets IDLE to 256
but is not a write of IDLE, so the count of idle cycles goes on. The
clocks then stop as soon as the count reaches 256, or at once where it has
already passed 256.

The gated clocks run while the core reset is asserted and for one
clk_core cycle after its release, so that the registers behind the gates
see the reset in every simulation. The ungated clk_core domain holds only
the frame sequencing, the input handshake, the status capture and the
reset synchronizer.

5 Pipeline
==========

A slice never stalls in compress mode. Each stage moves on every cycle,
and a cycle without a pair passes a bubble. The stages of pair p are
given in table 5.

Table 5. Slice pipeline

===== =====================================================================
Stage Work
===== =====================================================================
S0    Input register in the ungated domain, so that pixN_ready comes from a
      flip-flop
S1    YCoCg-R first half (Co, t)
S2    YCoCg-R second half (Cg, Y). Line buffer read issued for even j
S3    Line buffer data captured at the macro pins. b and c selected from
      the macro pins, the held word, the odd-line register or a recent
      pair, and registered. History search
S4    b - c and v + c - b, history decision, step taken from the queue. A
      line of two pairs takes b and c of its second pair from the last
      reconstructed pair here
S5    Reconstruction loop, with h, the clamp bounds and the rebuilt b
      formed beside it. Reciprocal table read
S6    Quantized values (minuend + h - subtrahend). History update queued. Pair queued for the line buffer write. Reciprocal
      partial products summed
S7    Code words and component sizes. Coded size registered
S8    Stuffing, fullness and staging level from E = F + c - T, step of pair
      p + 5. Rows of (R(p - 1) - c(p)) rv less both limits, and of the
      stuffing bits times rv, reduced to two each
S9    Bit packer to 32-bit words, staging FIFO. The four line-term rows
      added, and the sign of each margin gives adj(p)
===== =====================================================================

Lane words leave the rate buffer read-ahead, or the bypass staging FIFO,
through a two-entry lane register, so the pop from the packetizer ends at
a flip-flop and the next word is shown in the cycle after a pop. Both
stuffing flags come from E alone (stuffed where E < 1024, more than 8 bits
where E < 1016), which is exact because F is at least 1024 and T at most
24.

The loop in S5 uses ``v' = (v + h) - ((v + h - P) mod 2^k)`` before the
clamp, which is the same value as section 2.4. Only the three
comparisons with a, the three carries into bit k and the selects depend
on a. The reconstructed-pixel register is duplicated, one copy for the
loop and one for the history and line buffer.

The line buffer holds one line as 480 words of 128 bits (two pairs)
across four macros on port 0. Port 1 of each line-buffer macro is tied
off, with clk1 and csb1 held high, since the port acts only while its
clock is low. A read is issued for each even pair in S2
and writes go from a two-word queue into cycles without a read. Where W
is odd, the last pair of the line is kept in a 64-bit register instead of
the macros, so that a line takes at most W + 1 port cycles. Lines of up to
8 pairs take the line above from the last reconstructed pairs, because a
word is not yet written when the pair below it reads it.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are listed in table 6. clk_axi enters on its own port from the
chip's divider, with every rising edge on a rising edge of clk_core at the
block's pins, so the transfers between the domains are timed by STA and
no synchronizer is used between them.

Table 6. Clocks

========= ================================= ========= =====
Clock     Source                            Period    Mode
========= ================================= ========= =====
clk_core  port clk_core                     12.121 ns func
clk_axi   port clk_axi                      24.242 ns func
clk_scan  ports clk_core and clk_axi        40.0 ns   shift
========= ================================= ========= =====

6.2 Resets
----------

Each reset port is asserted asynchronously and released through a
two-stage synchronizer of its own clock. In scan mode the port drives the
registers directly. The effect of each reset alone is given in table 7,
in which the rising edges of a clock after the reset's release are
numbered from 1.

Table 7. Resets

============ ======================= ===================================================
Reset        Minimum assertion       Effect
============ ======================= ===================================================
rst_core_n   4 clk_core cycles       Clears both slices, the packetizer, frame
                                     sequencing, clock enables and the status bits.
                                     pixN_ready and pkt_valid are low at every rising
                                     edge of clk_core from the assertion to edge 3
                                     after the release, and a pair can first be
                                     accepted at edge 4. Shadow settings are kept, so
                                     the block discards pairs until the next
                                     start-of-frame pair. An access to STATUS or
                                     FRAMES accepted while the reset is asserted or at
                                     clk_core edge 1 or 2 after the release ends with
                                     SLVERR and read data 0. One accepted later ends
                                     normally.
rst_axi_n    2 clk_axi cycles        Sets the shadow settings and IDLE to their reset
                                     values and ends every AXI transfer. The AXI ready
                                     and valid outputs are low at every rising edge of
                                     clk_axi from the assertion to edge 3 after the
                                     release. A frame in progress continues with its
                                     active settings. An assertion in the clk_core
                                     cycle from E to E + 1 of a frame start (section
                                     4.2) either lets the start go ahead with the
                                     settings from before the reset or stops it.
============ ======================= ===================================================

The minimum lengths let each reset be seen at a rising edge of both
clocks. Memory contents are not reset, because no coded bit depends on
them before they are written in the same frame.

Each reset port also drives a second synchronizer that samples the port as
data, so that its output is asserted and released at a clock edge. The
registers that the other clock domain samples are cleared by this output,
so they change only at a rising edge of their own clock, and the other
domain samples the change one clk_core period later at the earliest.
STA checks recovery and removal at their clear pins but does not time the
arc from the clear pin through the register. In scan mode both outputs
follow the port. The crossings are given in
table 8.

Table 8. Reset crossings

============================== ============ ===================================================
Registers                      Cleared by   Handling
============================== ============ ===================================================
Shadow settings and IDLE       rst_axi_n    Cleared at the second clk_axi edge after
                                            assertion. Loaded only through the commit stage,
                                            so a frame that starts before then takes the
                                            settings before the reset.
IDLE write toggle              rst_core_n   Cleared with the idle count, so rst_axi_n is no
                                            write of IDLE. Loaded only through the commit
                                            stage.
STATUS clear toggle and mask   rst_core_n   Cleared at the second clk_core edge after
                                            assertion, with OVF0 and OVF1, so STATUS is kept
                                            through rst_axi_n. Loaded only through the
                                            commit stage.
STATUS and FRAMES              rst_core_n   Cleared at the second clk_core edge after
                                            assertion.
============================== ============ ===================================================

The core reset is sampled in clk_axi only by the AXI response registers,
and the read data is zeroed behind its register by the same flip-flop that
gives SLVERR. A read of STATUS or FRAMES accepted at the clk_axi edge at
which rst_core_n is asserted therefore ends either with SLVERR and data 0,
or with OKAY and the whole value before the reset. A STATUS write accepted
between the assertion and the clear leaves no effect after the reset.

rst_axi_n clears the write handshake between clock edges, so no register
that keeps its value through the assertion loads from the handshake. A
write lands one clk_axi cycle after its acceptance, from a commit stage
that takes the decoded byte enables and data of every cycle and that no
reset clears. The stage is used only when a register that samples the
synchronized rst_axi_n at the accepting edge shows the reset released.
A write met by the assertion of rst_axi_n therefore lands whole in every
register that it loads, or nowhere, and STATUS keeps every bit that no
accepted write cleared. The settings leave the register block as the
values after a pending commit, and reads take IDLE after it and STATUS
with a pending clear applied, so a frame start or a read one clk_axi
cycle after the write takes it. A STATUS write refused with SLVERR is not
committed.

The scheme needs the register that samples the synchronized reset to see
the assertion whenever a data pin of the commit stage has already changed
because of it. The handshake registers change only after their clear-pin
delay, so an assertion near the accepting edge can be seen or missed, and
the write then taken by the commit stage is whole either way. The margin
of this race is measured on the layout at both corners by the project's
write commit guard check.

7 Sizing
========

``ICH_ENTRIES`` is set after the first synthesis so that the block comes
nearest 37,000 cells. The first flow synthesis with 16 entries gave
100,159 cells (flow run 1 in runs/README.rst), and a front with 8
entries is about 7,700 cells smaller per slice than with 16. Even the
smallest allowed history leaves the block far above the planned size, so
``ICH_ENTRIES`` is 8 and the index is 3 bits. The history is about 60% of
a slice's front end, and the planned size of 37,000 cells was an
underestimate of the coder as specified here. With the path fixes of the slice and the packetizer, mapped by
module, the block has 86,321 cells (flow run 13).

8 RTL freeze
============

The RTL was frozen at commit 4066a7d. It has changed since only at
commits e80ade8 (the zero words of an empty lane and the damaged flag of
a trailer that waits on the link), 0fcd766 (the idle count through
rst_axi_n and the reset crossings of section 6.2) and e9e53c2 (the write
commit stage of section 6.2), each for a failing test or check. The layout of the frozen RTL placed 915,497 um2 of standard cells (taps,
spares and placement buffers included) beside the ten SRAMs' 2,845,385
um2, which at 46% utilization and an aspect ratio of 1.6:1 gives a core
of 3,620.16 x 2,263.04 um and a die of 3,640.40 x 2,284.80 um (flow run
17; the die was derived from the cells placed at commit a873b93, as
Banian-VCE floorplan and clocking, section 1, gives). After the freeze, an
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.
