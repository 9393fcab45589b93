.. ----------------------------------------------------------------------
.. 19_clock_trials.rst
.. Two clock tree trials against the 3.5 ns insertion target
.. ----------------------------------------------------------------------

=====================================================
Run 19: clock tree trials on the run 18 placement
=====================================================

The specification's clock insertion target is 3.5 ns. Runs 17 and 18
reached 3.636 and 3.684 ns on clk_core at ss_100C_1v60 (placement
parasitics). Two trials of the clock tree step were run on run 18's
placement database (3_place.odb) on three threads, each with a changed
copy of flow/scripts/clock_trunk.tcl or a changed setting; neither was
committed.

1 Where the delay goes
======================

The tree of run 17 was traced from the latest sink of each of the five
slowest regions back to the clk_core pin (OpenSTA, slow corner,
placement parasitics). Every one lies 1.3 to 1.6 mm (Manhattan) from
the root at the die centre, at the west end of slice 1 or the east end
of slice 0. For the latest, clk_slice0_region25304 (137 sinks, root
buffer at 3230, 917 um):

============================================ ========= ==========
Stage                                        Output    Stage delay
============================================ ========= ==========
trunk clkbuf_16 under the north pin          0.486 ns  0.486 ns
1.1 mm trunk to the gate (slew 0.39 ns)      0.602 ns  0.116 ns
slice 0 gate, sdlclkp_4, 6 feeds             1.298 ns  0.696 ns
feed clkbuf_16, 9 loads                      1.753 ns  0.455 ns
spine buf_16, 1.3 mm to the region root      2.344 ns  0.591 ns
region root clkbuf_16, 17 leaves             2.992 ns  0.648 ns
leaf clkbuf_16                               3.475 ns  0.483 ns
sink                                         3.506 ns  0.031 ns
============================================ ========= ==========

Every other region is delayed by clkbuf_8 stages to the slowest, so the
slowest region sets the insertion delay of the whole tree, and clk_axi
is delayed to it as well.

2 Trials
========

Table 1. Clock trials on the run 18 placement (slow corner)

========================= ============ ============ ========= ========= =======
Trial                     clk_core     clk_axi      Skew      Setup,    Hold
                          latest       latest                 hold     buffers
========================= ============ ============ ========= ========= =======
Run 18 (committed flow)   3.684 ns     3.740 ns     0.342 ns  0.00,    353
                                                               +0.15
Regions of at most 120    3.761 ns     3.740 ns     0.373 ns  0.00,    405
sinks (CLOCK_REGION_SINKS)                                     +0.15
Regions farther than      3.672 ns     3.538 ns     0.355 ns  +0.02,   384
1,100 um from the root                                         +0.15
at most 80 sinks
========================= ============ ============ ========= ========= =======

Smaller regions everywhere made more spines, so each gate fed eight or
more feeds and grew slower; the region roots gained less than that. With
only the far regions split, their roots fell from 0.65 to 0.47 to
0.57 ns, but the slice gate now drove eight feeds (0.76 ns instead of
0.70 ns), each feed took 0.56 ns, and a spine of 1.5 mm to the east edge
took 0.62 ns; the latest region was then clk_slice0_region26942 at the
east end of slice 0, 3.672 ns.

With the trial of flow run 17's session (the far spines hung straight on
the gate, 3.875 ns), three different changes of the tree have now missed
the target. The trunk, gate, feed, spine, region root and leaf stages
cost about 3.4 ns at 1.4 mm from the root whatever the split, so the
target is listed in signoff/pending with run 17's figure, 3.636 ns, and
this cause.
