.. ----------------------------------------------------------------------
.. 10_clock_regions.rst
.. Clock regions by size instead of by count
.. ----------------------------------------------------------------------

=======================================
Run 10: clock regions by size
=======================================

Five trial trees were built on the run 7 placement with the flow's cts
step and trial copies of flow/scripts/clock_trunk.tcl, four threads each,
in build folders of their own. In every trial the port 1 clock pins of the
line buffers were disconnected, as a stand-in for tying them off in the
RTL. Figures come from scripts/clock_report.tcl over every flop and SRAM
clock pin at the slow corner, with placement parasitics.

1 Cause
=======

Per-sink arrivals of the run 8 structure were dumped with their places.
Every sink was balanced up to 3.9 to 4.2 ns, whatever its distance from
the root, and the five slowest regions, 3.83 to 4.25 ns before balance,
set that level. Each held spare flops at the die edges or the line-buffer
capture flops of an end macro, so the equal-count split made them 1.1 to
1.3 mm wide, and their trees took three levels below the spine::

    clk_slice0_region51252  252 sinks  x 2247-3553  y 284-1081  farthest spare_005_flop, 2575 um
    clk_slice1_region51215  250 sinks  x 126-1271   y 1677-2264 farthest spare_150_flop, 2653 um
    clk_slice0_region51238  252 sinks  x 137-1236   y 102-632   205 line-buffer capture flops

The path to spare_027_flop showed where the time goes at the slow
corner: 0.61 ns to the gate, 0.53 ns in the gate, 0.34 ns in the feed,
0.47 ns of balance, 0.61 ns in the spine driver and 1.63 ns in three
clkbuf_16 levels of the regional tree, each driving several hundred um.

2 Trials
========

The trials are given in table 1. Shorter buffer spacing alone (t12)
added stages, and tiles of fixed size merged sparse tiles into wide
regions again (t14). Splitting each branch in halves across its longer
side, at the median, until every region holds few enough sinks within a
small enough span (t15, t16) made two-level trees and brought the regions
to 1.75 to 3.62 ns before balance.

Table 1. Trial trees on the run 7 placement, clk_core, slow corner

===== =============================================== ======== =========== ======== ===========
Trial Regions                                         Branches Insertion   Skew     Shift skew
===== =============================================== ======== =========== ======== ===========
run 8 equal count, 8 x 2 a slice                      48       4.113 ns    0.803 ns 2.546 ns
t12   as run 8, 300 um between buffers                48       4.365 ns    0.544 ns 3.004 ns
t13   as t12, leaf clusters of 16 within 60 um        48       4.199 ns    0.727 ns 2.838 ns
t14   400 um tiles, fewer than 60 sinks merged        36       4.318 ns    0.743 ns 2.953 ns
t15   halves to 160 sinks and 400 um                  166      3.682 ns    0.365 ns 2.317 ns
t16   halves to 250 sinks and 500 um                  149      3.633 ns    0.344 ns 2.268 ns
===== =============================================== ======== =========== ======== ===========

In t16 the slowest region before balance was again a corner spare,
spare_002_flop at (288, 220), with a 2.6 mm spine whose end slew was
0.91 ns and a slice gate that drove nine feeds (0.69 ns).

3 Changes
=========

The split of t16 is now in flow/scripts/clock_trunk.tcl, with its
limits in flow/config.mk. Spare cells are placed only over the logic
(100 um bins at least a fifth full), because every spare flop is a clock
sink and the edge spares set the slowest regions. The clk_axi tree gets
clkbuf_8 stages at its root until its latest sink is level with clk_core,
because both clock pins carry one tester clock in shift mode, where its
tree ended about 2.3 ns early. These three changes were first run
together in run 11.

Not checked in this run: timing repair, hold, routing of the spines, and
the fast corner beyond the figures of the clock report.
