.. ----------------------------------------------------------------------
.. 04_trial_clock_tree.rst
.. Trial clock trees on the run 3 placement
.. ----------------------------------------------------------------------

=====================================
Run 4: trial clock trees
=====================================

Two trial trees were built on the placement of run 3 (estimated die, 9,652
flip-flops and ten SRAMs). Each trial took about 4 minutes on 5 and 4
threads. The trunk is a clkbuf_16 under the clk_core pin driving the met4
trunk down the centre gap to the three clock gates and the free-branch
buffer at the die centre. The tree builder then built the four clk_core
branches and the clk_axi tree from their own roots. Figures come from
scripts/clock_report.tcl over every flop and SRAM clock pin, rising edge,
with placement parasitics.

The first trial used the stock buffer list (clkbuf_4, 8 and 16) and left
the SRAM clock pins on the gated nets. The tree builder then gave the
SRAMs a tree of their own, the free branch stayed two levels shallower
than the gated ones, and one clkbuf_4 stage set the worst path::

    8    0.338    1.124    1.259    9.038 v clkbuf_2_1_0_clk_slice1/X (sky130_fd_sc_hd__clkbuf_4)

The second trial dropped clkbuf_4, hung the SRAM clock pins on the nearest
leaf of their branch after the tree was built, and added clkbuf_8 stages
at the roots of the faster branches. The branch latencies before that
step were::

    Branch clk_core_free66326: 3.671 ns, 4 balance stages
    Branch clk_slice1: 4.810 ns, 1 balance stages
    Branch clk_slice0: 5.217 ns, 0 balance stages
    Branch clk_pktz: 3.890 ns, 4 balance stages

A clkbuf_8 stage with one load added 0.22 ns, not the 0.35 ns assumed, so
the fast branches stayed short by about 0.5 ns; the script now assumes
0.23 ns. The figures are given in table 1.

Table 1. Trial trees, run 3 placement

=============== ====== ============ ============ ============ ============
Clock           Corner Insertion,   Skew,        Insertion,   Skew,
                       first trial  first trial  second trial second trial
=============== ====== ============ ============ ============ ============
clk_core        slow   5.587 ns     2.745 ns     5.266 ns     1.697 ns
clk_core        fast   2.224 ns     0.974 ns     2.150 ns     0.745 ns
clk_axi         slow   1.705 ns     0.139 ns     1.705 ns     0.139 ns
clk_axi         fast   0.700 ns     0.083 ns     0.700 ns     0.083 ns
=============== ====== ============ ============ ============ ============

clk_core misses both limits (3.5 ns, 0.6 ns) at the slow corner. The
clock gates see their clock 0.572 ns after the pin, within the 0.9 ns
budget to the root. Behind a gate the slice trees need four clkbuf_16
levels for 4,763 sinks, and each level takes 0.65 to 1.0 ns at
ss_100C_1v60, against the 1.75 ns that the clock budget gives the spines and
regional trees. The gate itself takes 0.78 ns, over its 0.45 ns budget.
In shift mode clk_scan reaches both trees, and the first trial read
5.587 ns of insertion and 4.022 ns of skew at the slow corner, because the
clk_axi tree ends 3.9 ns before the clk_core tree.

Not done: the met4 spines with their own large buffers were not built;
the tree builder's H-tree stands in for them. Hold and setup repair after
the tree were not run.
