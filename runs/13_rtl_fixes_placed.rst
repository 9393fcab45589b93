.. ----------------------------------------------------------------------
.. 13_rtl_fixes_placed.rst
.. RTL path fixes through the tree and global routing
.. ----------------------------------------------------------------------

=============================================
Run 13: RTL path fixes, tree and global route
=============================================

Run 13 took the RTL of commit bd1c8f6 (front-end, rate path, rate loop and
packetizer fixes, mapped by module) through the flow of that commit, on
eight threads in a build folder of its own: synthesis, the floorplan with
the rate buffers in one row on the centre line, placement, the clock tree
with repair, and global routing. The per-stream handshake registers of
commit 55055e4 came too late for it.

1 Placement
===========

Synthesis gave 86,321 cells (0.707 mm2 without the SRAMs). The placement
check read::

    PASS utilization: 44.5% for 46% +- 2 (cells 970729 um2, macros 2845385 um2, core 8572473 um2)
    PASS macro places and orientations: line buffers R0 north and MX south, rate buffers on the centre line east of the root
    OPEN port registers: 494 over 200 um, first u_pwr_ctrl/ready\[0\]$_DFF_PN0_ 327 um from pix0_ready
    PASS scan chains: 8 chains of 1202/1202/1202/1202/1202/1202/1202/1203 flops hold all 9617

It first failed check_setup on the eight line-buffer port 1 clock pins,
which the front-end changes tie high. The check now leaves out SRAM clock
pins tied to a constant, and it was seen to fail again on a copy of this
database with one register's clock pin disconnected (9 unclocked pins).

The spare check found 2.05% of the cell area in 178 clusters, but 4,789
logic cells more than one grid pitch (110 um) from a cluster, up to
1,018 um at the core edge beside the SRAM rows.

Timing after placement, ideal clocks, slow corner, is given in table 1
against run 7.

Table 1. Placed timing, run 7 against run 13

=============================== ============ ============
Figure                          Run 7        Run 13
=============================== ============ ============
WNS                             -4.75 ns     -4.85 ns
TNS                             -4668.6 ns   -1772.6 ns
Violating endpoints             2,372        1,239
Worst quantizer endpoint        -4.75 ns     -0.51 ns
Worst rate controller endpoint  -3.74 ns     -0.32 ns
Hold                            +0.42 ns     +0.34 ns
=============================== ============ ============

The slice front end and the rate loop have left the list of misses. The
worst endpoints are now the frame-sequencing and configuration registers
of vce_pwr_ctrl (frames_next -4.85 ns, idle_count -3.99 ns, cfg_pairs
-3.82 ns), which the pixel pins reach through logic. The port register
moves therefore put them at the west edge, and their loads across the die
cost the configuration nets 3.3 ns of repeaters, which also set the
coder's staging FIFO (-2.46 ns, 1,023 endpoints) and slice_space
(-2.23 ns)::

    u_pwr_ctrl/cfg_pairs[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrbp_2)    1.39
    wire26014/X ... place22490/X (eight buf_12)                          4.69
    u_slice0/u_ec/stage_last[4]$_DFFE_PN_/D                             13.74  slack -2.46

Commit 55055e4 takes each stream's pins only into its own input
registers, which removes both causes; it was not placed in this run.

2 Clock tree and repair
=======================

The clock report over every sink read, at the slow corner::

    func   clk_core  slow      9525     3.919     4.351   0.432    FAIL
    func   clk_axi   slow       104     4.392     4.408   0.016    FAIL
    shift  clk_scan  slow      9629     3.919     4.408   0.489    FAIL

The clk_axi balance now holds shift-mode skew to 0.49 ns. The latest
regions, 4.10 to 4.36 ns before balance, each held two to six port
registers at the west edge, under a tree of two levels at the end of a
2.3 mm spine. A trial tree on this placement (t17) hung regions of 16
sinks or fewer straight on their spines and gave 3.244 to 3.540 ns
(skew 0.296 ns) for clk_core and 3.58 ns for clk_axi, which is in the
flow since commit f8159d7. Setup slack after the tree was -5.32 ns and
-2.53 ns after 3,000 repair moves (TNS -432.0 ns), and hold went from
-0.30 to +0.15 ns.

3 Global routing
================

Global routing overflowed again, but far less than in run 11, as given
in table 2.

Table 2. Global routing overflow, runs 11 and 13

========= ===================== =====================
Iteration Run 11 (gcells, sum)  Run 13 (gcells, sum)
========= ===================== =====================
5         9,075, 70,762         1,430, 39,668
10        4,368, 34,288         584, 5,722
15        4,808, 45,027         732, 14,047
========= ===================== =====================

The run was stopped at iteration 20. The overflow lay at x = 1700 to
2100 um, y = 1100 to 1400 um, around the clock root, where about 130
spine drivers stood in four columns between the root and the west edge
of the slice 1 rate buffer. Clock nets made 23% of the nets named in the
congestion report. Detailed routing, fill, GDS and sign-off were not run.

4 Idle power
============

scripts/idle_power was run on the database of trial tree t17, with
placement parasitics, after the nets that the clock scripts had named
like their buffers were renamed in a scratch copy (the flow now names
them apart). All 353,300 pins took activity from the simulation::

    ss_100C_1v60  load            43.018        31.702    34.775       538.1   109.495
    ss_100C_1v60  idle             6.658         1.193     0.899       517.7     8.750
    PASS idle power ss_100C_1v60: 8.750 mW is 10.6% of 82.562 mW at 248.8 Mpixel/s, limit 15%
    PASS idle power tt_025C_1v80: 10.339 mW is 10.0% of 103.855 mW at 248.8 Mpixel/s, limit 15%

The ungated clock tree (trunk, free branch and clk_axi) is three quarters
of idle power. The figures exclude the SRAMs, whose models are typical
only, and lack routed parasitics.

5 Trials on this placement
==========================

Two trial trees were built on the placement of run 13 with the flow's cts
step and copies of the clock scripts, without timing repair, and the
second was taken through global routing without repair as well. The
figures are given in table 3.

Table 3. Trials on the run 13 placement, slow corner

====== ================================= ========== ======= =========== ==============
Trial  Change                            clk_core   Skew    clk_axi     Global routing
                                         insertion                      overflow
====== ================================= ========== ======= =========== ==============
run 13 as run                            4.351 ns   0.432   4.408 ns    732 gcells at
                                                                        iteration 15
t17    regions of 16 sinks or fewer on   3.540 ns   0.296   3.578 ns    not run
       their spines, no tree
t18    as t17, spine drivers up to       3.692 ns   0.330   3.800 ns    21 gcells at 15,
       150 um out toward their regions                                  none after 28
====== ================================= ========== ======= =========== ==============

Spreading the spine drivers cleared the overflow at the root, and the
global route of t18 ended with none (25.4% of the derated resources in
use, 8.7% on met4), after which antenna repair inserted 603 diodes. It
cost 0.15 ns of insertion, because each feed now drives spines spread
over up to 150 um. Both changes are in the flow since commits f8159d7
and f8217d7. The insertion limit of 3.5 ns is still missed by 0.19 ns.
