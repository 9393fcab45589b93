.. ----------------------------------------------------------------------
.. 08_clock_structure.rst
.. Regional clock trees under root spines
.. ----------------------------------------------------------------------

=====================================
Run 8: clock structure
=====================================

Trial trees were built with the flow's own cts step (ORFS do-cts, the
project's config.mk and the hooks of each step, WORK_HOME in a build
folder of its own) on two placed databases, those of run 5 and run 7 (the same
die, 44.2% and 44.0%). Each step took 3.5 to 4.5 minutes on 3 threads.
Figures come from scripts/clock_report.tcl over every flop and SRAM clock pin, rising
edge, placement parasitics, with clock wires estimated on met3.

1 Cause
=======

The latest sink of the run 5 tree was a slice 0 line buffer clock pin.
Its path was traced stage by stage at ss_100C_1v60, as given in table 1.

Table 1. Latest clk_core path of the run 5 tree, slow corner

================================ ================= ======== ==========
Stage                            Cell              Delay    Arrival
================================ ================= ======== ==========
Pin and trunk buffer             clkbuf_16         0.478    0.478
Trunk wire, 1134 um, to the gate                   0.118    0.596
Gate, 450 um to the tree root    sdlclkp_4         0.812    1.408
Tree root                        clkbuf_16         0.821    2.229
Level 1                          clkbuf_16         0.938    3.167
Level 2                          clkbuf_16         0.616    3.783
Level 3                          clkbuf_16         0.625    4.408
Leaf, SRAM pins 306 um away      clkbuf_16         0.711    5.119
Leaf wire                                          0.013    5.132
================================ ================= ======== ==========

Wire delay is small, at most 0.04 ns a net, because met3 has 0.157 ohm/um.
The time is spent in drivers that carry long wires. The tree builder
places each branch root at the centroid of its sinks, so the slice gates
drove 450 um (slice 0) and 830 um (slice 1) of wire, and took 0.81 and
1.04 ns. Below the root, each H-tree level drove 0.14 to 0.53 pF with
input slews of 0.3 to 0.8 ns. The slice sinks span the die from x = 260
um to 3553 um, so the far corners lie about 2.5 mm of wire from the
root::

    u_clk_ctrl.u_gate_slice0.u_icg/GCLK   1.408  sky130_fd_sc_hd__sdlclkp_4  (1861.6, 1161.4) fanout 2
    clkbuf_0_clk_slice0/X                 2.229  sky130_fd_sc_hd__clkbuf_16  (1903.5,  707.2) fanout 3
    clkbuf_1_0_0_clk_slice0/X             3.167  sky130_fd_sc_hd__clkbuf_16  (1166.1,  663.7) fanout 9

2 Structure
===========

Each branch is split into regions of equal sink count, 8 columns by 2
rows for each slice, 2 by 2 for the free branch and 1 by 2 for the
packetizer. Every region gets a buf_16 spine driver beside its branch
root, which drives an unbranched spine to the tree that the tree builder
then builds for the region (clock_tree_synthesis -clk_nets on the 38
region nets and clk_axi). A clkbuf_16 beside each slice gate feeds up to
eight spine drivers. Each SRAM has a spine driver of its own for its two
clock pins, with no tree below it. Faster regions get clkbuf_8 stages
ahead of their spine driver until their latest sink is level with the
slowest region. No CTS setting in config.mk was changed.

Three traps were met on the way. The tree builder skips a net that a
clkbuf already drives (CTS-0105), so the spine drivers are buf_16. It
moves the driver of each listed net to the root of the tree that it
builds, which left the gate driving eight spines (2.60 ns in the gate), so
post_cts.tcl puts the drivers back. insert_buffer after a legalization
that follows odb moves stopped with EST-0104.

3 Trials
========

Each step followed from what the one before it showed. The steps are
given in table 2, with the region latencies before balance where no full
report was made.

Table 2. Trial trees, clk_core

==== ============================================ ========= =========== ========= =========== =========
Step Structure                                    Run       Insertion,  Skew,     Insertion,  Skew,
                                                            slow (ns)   slow (ns) fast (ns)   fast (ns)
==== ============================================ ========= =========== ========= =========== =========
0    run 5 scripts (before)                       5         5.199       1.320     2.125       0.564
0    run 5 scripts (before)                       7         5.161       1.538     2.105       0.627
1    clkbuf_16 spine drivers, 8 regions a slice,  5         n/a         n/a       n/a         n/a
     no tree built (CTS-0105)
2    buf_16 spine drivers, slice regions 5.43 to  5         n/a         n/a       n/a         n/a
     6.47 ns before balance
3    spine drivers put back beside the gate       5         5.096       1.207     2.042       0.478
4    16 regions a slice, clkbuf_16 feeds,         7         4.262       0.996     1.820       0.473
     balance ahead of the spine driver
4b   as 4 with 8 regions a slice, regions 3.07    7         n/a         n/a       n/a         n/a
     to 4.27 ns before balance
5    SRAM pin on the leaf nearest the pin,        7         n/a         n/a       n/a         n/a
     regions 2.49 to 4.18 ns before balance
6    SRAM pins on a clkbuf_8 from the leaf        7         n/a         n/a       n/a         n/a
     parent, regions 2.49 to 4.47 ns before
     balance
7    SRAM pins on spines of their own             7         4.441       1.131     2.000       0.636
8    as 7, balanced on sink arrival               7         4.113       0.803     1.848       0.484
==== ============================================ ========= =========== ========= =========== =========

Step 3 showed the gate at 0.87 ns into eight buf_16 inputs and a balance
stage that drove a whole spine (0.75 ns), which led to the feeds and to
balance ahead of the driver in step 4. In step 4 the four slowest regions
(3.82 to 4.15 ns, against 2.95 to 3.55 for the rest) carried SRAM clock
pins 450 to 1040 um from their leaf. Port 1 clock pins face the core
edge, 400 to 730 um from any leaf, so steps 5 and 6 left them late. In
step 7 the SRAM spines were balanced at their driver output and arrived
0.48 ns later at the pin, which step 8 corrects.

The path of step 7 to a slice 1 line buffer shows the parts that every
region shares::

    u_clk_ctrl.u_gate_slice1.u_icg/CLK         0.609
    u_clk_ctrl.u_gate_slice1.u_icg/GCLK        1.141  sky130_fd_sc_hd__sdlclkp_4
    clk_slice1_feed50374/X                     1.468  sky130_fd_sc_hd__clkbuf_16

With the region drivers reached at about 1.47 ns, the regions finish
between 3.00 and 4.14 ns. The time of a region follows the distance of
its farthest sink from the root, as given in table 3, where a sparse region
is one of the free branch or the packetizer (85 to 217 sinks).

Table 3. Region latency before balance against distance, step 7

=========================== ====== ============= ====== =============
Farthest sink from the      Slice  Latency, slow Sparse Latency, slow
spine driver                       (ns)                 (ns)
=========================== ====== ============= ====== =============
under 1.2 mm                24     3.00 to 3.45  0
1.2 to 1.8 mm               5      3.41 to 3.63  2      2.49 to 3.07
over 1.8 mm                 3      3.80 to 4.14  4      3.14 to 3.55
=========================== ====== ============= ====== =============

The slow slice regions are the end columns, which the equal-count split
makes wide because the sinks thin out toward the west and east edges.

4 Result
========

The structure of step 8 is in flow/scripts/clock_trunk.tcl and
flow/scripts/post_cts.tcl, so make trial-cts builds it. On the run 7
placement it brings clk_core from 5.161 to 4.113 ns of insertion and from
1.538 to 0.803 ns of skew at the slow corner, which still misses both
limits (3.5 and 0.6 ns). scripts/clock_report.tcl read::

    func   clk_core  fast      8827     1.364     1.848   0.484    pass
    func   clk_core  slow      8827     3.310     4.113   0.803    FAIL
           earliest spare_024_flop/CLK, latest spare_027_flop/CLK
    func   clk_core  slow   gate u_clk_ctrl.u_gate_slice0.u_icg/CLK         0.609 ns    pass

The root reaches the region drivers at about 1.47 ns, which leaves 2.03 ns
for spine and regional tree. Regions whose farthest sink lies within
1.2 mm of the root fit in that (3.00 to 3.45 ns), and the three slice
regions that reach 1.8 to 2.5 mm take up to 4.14 ns, about 0.5 ns more
for each further mm. The line buffer rows run from x = 376 um to 3348 um
with the root at 1862 um, so their read-data flip-flops lie up to about
2.3 mm of wire from the root, and spares and free-branch flops up to
2.6 mm.

Narrower end columns were not tried and may recover part of the 0.61 ns
over the limit. If they do not, the floorplan must bring every clk_core
sink within about 1.2 mm of wire from the root, which is an estimate from
the region figures of this run alone (3.45 ns at 1.2 mm, with 0.05 ns
left for the steps of balance). On this die that means the four line buffers of each
slice in a two by two block beside the centre gap instead of a row along
the edge, so that the block spans about 1.43 mm instead of 2.97 mm, with
the slice logic kept within that span. Such a floorplan was not placed
or checked.

5 Not checked
=============

Clock wires were estimated on met3 from placement. The spines were not
routed, and no route was forced onto met4. Timing repair after the tree,
hold and slew limits were not run. The shift mode was reported but not
worked on. clk_scan reads 4.113 ns and 2.546 ns of skew at the slow
corner, because the clk_axi tree ends about 2.5 ns before the clk_core
tree. The balance stages assume 0.23 ns a clkbuf_8 at the slow corner.
Regions of equal extent, or more columns at the die ends, were not tried.
make trial-cts itself was not run. The steps ran the same cts step with
the same hooks from a separate build folder, so that the build folder of
the checkout was left alone.
