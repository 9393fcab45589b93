.. ----------------------------------------------------------------------
.. 18_padded_placement.rst
.. Placement with one site of padding and gated scan_out, to global route
.. ----------------------------------------------------------------------

=====================================================
Run 18: padded placement and gated scan_out
=====================================================

Run 18 is the flow of commit 2b63f0a from run 17's synthesis and
floorplan (their inputs did not change), on four threads up to global
routing. Two things differ from run 17:

* every cell has one site of padding on each side in global and
  detailed placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1), against the met1 violations
  that detailed routing of run 17 met in the history and coder of each
  slice, where the cells abutted;
* the scan stitch drives each scan_out through an AND gate with scan_en
  (flow/scripts/scan_out_gate.tcl), so that scan_out is 0 in operation.

1 Placement and clock tree
==========================

Placement took 22 minutes. Detailed placement left 4,787,149 um of
half-perimeter wire (run 17: 4,293,062 um, 11.5% less). The scan stitch
made eight chains of 1,202 and 1,203 flops (9,622 with the spares) and
one lockup latch. The CI run of the same commit (clone of 2b63f0a)
placed the design with the same chain lengths and passed every
placement check (utilization 46.0%, cells 922,260 um2).

The clock tree step took 6 minutes. Before repair, setup slack was
-0.76 ns and hold slack -0.27 ns (run 17: -0.30 and -0.23 ns); repair
left setup at 0.00 ns and hold at +0.15 ns with 353 hold buffers.
scripts/clock_report.tcl read the tree at the slow corner with placement
parasitics::

    func   clk_axi   slow       105     3.718     3.740   0.022    FAIL
    func   clk_core  slow      9529     3.342     3.684   0.342    FAIL
    shift  clk_scan  slow      9634     3.342     3.740   0.398    FAIL

2 Global routing
================

Table 1. Global routing, runs 17 and 18

================================= ================== ==================
Figure                            Run 17             Run 18
================================= ================== ==================
Extra iterations to no overflow   25                 17
global_route time                 431 s              218 s
Usage met1 / met2 / met3 / met4   28.5/22.9/28.0/14.4% 32.2/24.3/29.8/11.2%
Wire length                       7,661,725 um       8,060,504 um
WNS before repair                 -1.945 ns (1,633)  -1.300 ns (1,685)
WNS after repair                  +0.001 ns          -0.026 ns (1)
Hold after repair                 +0.150 ns          +0.150 ns
Diodes                            7,691              9,568
Antenna nets left                 13                 24 (28 pins)
Step time                         32 min             22 min
================================= ================== ==================

Global routing converged in fewer iterations and half the time, with
more wire. The one setup miss left is inside slice 1's quantizer
(plane_base_s5[10], -0.026 ns).

3 Detailed routing
==================

Detailed routing ran on six threads (run 17 used eight, so pass times do
not compare) and was stopped during its fourth pass, after 1 h 25 min,
to free the cores for CI; the session could not have finished it.

Table 2. Detailed routing violations after each pass

====== ============ ============
Pass   Run 17       Run 18
====== ============ ============
1      81,089       68,230
2      47,024       31,923
3      43,367       28,385
====== ============ ============

With a site of padding, each pass left a third fewer violations than in
run 17. Run 18 has not been routed to the end, so the database taken
further in this session is run 17's.
