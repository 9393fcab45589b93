.. ----------------------------------------------------------------------
.. 11_first_pass_global_route.rst
.. First pass through the tree to global routing
.. ----------------------------------------------------------------------

==============================================
Run 11: first pass to global routing
==============================================

Run 11 took the synthesized netlist of run 7 (RTL of commit 1f0ce64)
through the floorplan and placement scripts of the tree at commit
a020e64, the clock tree with
regions by size, timing repair and global routing, on eight threads in a
build folder of its own. Its aim was to meet every class of violation of
the later stages before the RTL fixes of run 13 arrived. Setup
repair after the tree was cut at 600 moves and the repair at global
routing was skipped, so that the run would reach routing.

1 Placement
===========

The placement check read::

    PASS utilization: 44.8% for 46% +- 2 (cells 996065 um2, macros 2845385 um2, core 8572473 um2)
    OPEN port registers: 368 over 200 um, first u_pwr_ctrl.ready\[0\]$_DFF_PN0_ 499 um from pix0_ready
    PASS scan chains: 8 chains of 1114/1115/1114/1115/1114/1115/1114/1115 flops hold all 8916

Per-pin register moves cut the port registers over 200 um from 936 to
368. Every one left is reached from the pins of both pixel streams (the
ready, skew, frame and pair flags of vce_pwr_ctrl), so the moves put it
midway between the two pin groups, 1168 um apart. Only an RTL change that
registers each stream's handshake at its own pins first can bring those
within 200 um. The stitch by clock domain made 4 domain changes over the
eight chains (241 in run 7), with one lockup latch.

2 Clock tree and repair
=======================

The clock report over every sink read, at the slow corner::

    func   clk_core  slow      8831     3.122     3.511   0.389    FAIL
    func   clk_core  fast      8831     1.242     1.605   0.364    pass
    func   clk_axi   slow       105     9.243     9.343   0.100    FAIL

clk_core missed the 3.5 ns limit by 11 ps with 0.39 ns of skew, against
4.11 and 0.80 ns in run 8. The slices had about 38 regions each, at 2.03
to 3.49 ns before balance. clk_axi was delayed by 39 clkbuf_8 stages
instead of about ten, because post_cts.tcl read no clk_axi arrival after
its first round of stages (the timing graph was not updated after the
inserts) and added fifteen more in each later round. That is fixed in
commit 3c8bcfd. Setup slack before repair was -11.36 ns, set by the old
clock-enable logic of vce_pwr_ctrl into the root gates and by the late
clk_axi. After 600 moves it was -8.37 ns (TNS -3248 ns), and hold went
from -4.31 to +0.15 ns.

3 Global routing
================

Global routing did not converge. The gcells over capacity, from the
congestion reports of the extra iterations, are given in table 1.

Table 1. Global routing overflow, run 11

========= ========== ==============
Iteration Gcells     Total overflow
========= ========== ==============
5         9,075      70,762
10        4,368      34,288
15        4,808      45,027
========= ========== ==============

The run was stopped at iteration 17. The overflow was horizontal and lay
at x = 2000 to 2400 um, y = 400 to 2000 um, where the two rate buffers,
stacked either side of the centre line, left channels of under 180 um to
the line-buffer rows, with macro pins on both sides of each channel. The
rate buffers now sit in one row on the centre line (commit 71a16b9), which
leaves about 510 um above and below them. Detailed routing, fill, GDS and
sign-off were not run on this design.
