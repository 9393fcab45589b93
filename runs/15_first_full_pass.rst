.. ----------------------------------------------------------------------
.. 15_first_full_pass.rst
.. Tree, repair and routing of the run 14 placement
.. ----------------------------------------------------------------------

===============================================
Run 15: tree, repair and routing of run 14
===============================================

Run 15 took the placement of run 14 (commit c5fbc57) through the flow's
clock tree with repair, global routing with repair and antenna repair,
and detailed routing, on eight threads in a build folder of its own. The
scripts after placement were those of commit c5fbc57, with antenna repair
after detailed routing bounded to three rounds (commit e483855).

1 Clock tree and repair
=======================

The clock tree step took 7 minutes. Before repair, with the tree's
latencies and the SDC sourced again, setup slack was -1.68 ns and hold
slack -0.13 ns; repair took 56 seconds, removed 11 buffers, inserted 15,
resized 51 cells and added 297 hold buffers, and left::

    worst slack max -0.58
    worst slack min 0.15
    tns max -0.58

The one endpoint still failing was u_pwr_ctrl/ready[1], whose input
logic global placement had left near the middle of the die (run 14).
scripts/clock_report.tcl read the tree at the slow corner::

    func   clk_axi   slow       105     3.646     3.666   0.020    FAIL
    func   clk_core  slow      9528     3.384     3.696   0.312    FAIL
    shift  clk_scan  slow      9633     3.384     3.696   0.312    FAIL

The same figures as trial t19 of run 14, since the tree scripts are the
same. The slowest branches were two regions of slice 0 at the east end
of the die (3.742 and 3.671 ns before balancing), whose spines run
1.24 mm from the root: 0.70 ns in the slice gate, 0.45 ns in a feed
driving nine spines, 0.53 ns in the spine driver and 0.71 ns in the
region's root buffer, which drives 17 loads with a 0.49 ns input slew.
Every other branch is delayed to the slowest, so the block misses the
3.5 ns limit by 0.2 ns.

2 Global routing and repair
===========================

Global routing converged with no overflow after all 30 extra iterations,
at 20.6% of the derated resources (met1 25.5%, met2 19.0%, met3 23.8%,
met4 7.2%), 7.39 m of wire. With global-route parasitics the block read
much worse than after the tree: WNS -1.64 ns over 1,260 endpoints, most
of them the coder's staging FIFO. repair_design inserted 136 buffers and
resized 71 cells; repair_timing (no iteration bound) took 6 minutes and
ended at::

    WNS -0.021 ns, 2 endpoints (u_slice1/u_ec/pair_size[5])
    85 buffers inserted, 356 cells resized, 18 hold buffers

Antenna repair (five rounds at a 30% ratio margin) found 1,674
violations; jumpers and 6,624 diodes in five rounds left 13 nets (13
pins) over the rule, each already with diodes.

Global routing, with its pin access of 9.5 minutes, took 33 minutes.
The make target ran it twice, since the flow's do-route already starts
with global routing; the target now runs it once (commit ae777f1).

3 Detailed routing, stopped
===========================

Detailed routing started from that global route on eight threads. Its
first pass took 45 minutes and left 144,345 violations::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    331      0      4      0      6      0      2      0
    Metal Spacing        0      0  18256      0   4933      0   1822      0     44
    Min Hole             0      0     31      0      7      0      0      0      0
    NS Metal             0      0      2      0      0      0      0      0      0
    Recheck            180      0   7328      0   3108      0   1587      0    452
    Short                0     13  89754     65  11570      2   4720      9    119

The second pass still counted 124,871 at 80% of the die, 24 minutes in,
so the run was stopped there. Most violations are met1 shorts, and
global routing had used met1 more than any other layer (25.5% against
7.2% on met4) with the stock 20% taken off every layer. Global routing
now takes 60%, 45%, 20% and 15% off met1 to met4 (commit 190c80a). The
run gave no DRC count, antenna count after routing or GDS.
