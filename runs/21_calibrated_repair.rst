.. ----------------------------------------------------------------------
.. 21_calibrated_repair.rst
.. Full flow with repair on fitted wire capacitance
.. ----------------------------------------------------------------------

=====================================================
Run 21: full flow with repair on fitted capacitance
=====================================================

Run 21 is `make place`, `make cts` and `make route` on a clean clone of
the commits named below, in a build folder of its own: eight threads up
to the tree, fourteen for routing. It is the first run of the flow
since run 18 that starts from synthesis, and the first with the fixes
that runs 17 and 20 called for:

* global routing repairs on wire capacitance per layer fitted to run
  17's extraction (0.175, 0.191, 0.217 and 0.202 fF/um on met1 to met4,
  against the platform's 0.172, 0.136, 0.215 and 0.148), and repairs
  slew, capacitance, setup and hold once more after antenna repair
  (flow/scripts/pre_global_route.tcl, post_global_route.tcl);
* every repair_design keeps 20% slew and capacitance margin, and after
  the tree nets over 600 um get repeaters (flow/config.mk,
  flow/scripts/post_cts.tcl);
* MATCH_CELL_FOOTPRINT is off, so repair may change a cell's width
  (Makefile);
* each direct clock region and each SRAM clock pin gets a clkbuf_8 beside
  its sinks (flow/scripts/clock_trunk.tcl).

1 Why the repair changed
========================

Reloaded in a session of its own, run 17's global-route database read
-1.06 ns at the slow corner with the platform's layer RC, where the
flow's repair had ended at +0.001 ns before antenna repair; with the
fitted capacitance it read -2.00 ns, against the sign-off command's
-1.991 ns on the routed database. Taking its 7,691 diodes out left
-1.06 ns, so the loss came from the nets rerouted after the repair, not
from the diodes' load. The same reload of run 18 read -0.42 ns (platform
RC) and -0.78 ns (fitted), against the -0.026 ns that its repair had
reported. The worst path of run 17 so read had an o21ai_1 driving
76 fF with a 2.3 ns slew, a miss that repair_design would have fixed had
it run on those routes.

2 Placement and tree
====================

Synthesis, floorplan and placement (commit 99b9e8b) took 32 minutes,
18 of them in global placement. The placement check passed every rule
(utilization 46.1%, cells 927,734 um2; eight chains of 1,205 flops). The
spare check passed the share (2.38% of cell area) and every clock and
scan rule, and failed the spread: 156 of 90,065 logic cells lie more
than one pitch (109 um) from a full cluster, at most 281 um, against
3,216 cells and 866 um in run 17.

The tree step (commit 1b1ab63) took 6 minutes. It placed 83 leaf
buffers of direct regions, 12 beside SRAM clock pins (eight line buffers
with port 1 tied off, two rate buffers with both ports) and 351 balance
stages. After the tree, 1,181 nets over 600 um took 1,311 repeaters, which
moved setup from -0.75 to -0.99 ns before repair; the repair ended at
-0.10 ns (TNS -0.14 ns) and hold at +0.15 ns with placement
parasitics. scripts/clock_report.tcl read the tree with placement
parasitics::

    func   clk_axi   slow       107     3.680     3.708   0.028    FAIL
    func   clk_core  fast      9545     1.344     1.609   0.265    pass
    func   clk_core  slow      9545     3.361     3.688   0.327    FAIL

The latest sinks sit in the slice regions at the die ends, as in runs 17
to 19, so insertion is unchanged by the leaf buffers.

3 Global routing
================

The first global route of run 21 (commit 1bab55a) stopped in its post
hook, after antenna repair, with::

    repair_design -verbose -max_wire_length 600 -slew_margin 20 -cap_margin 20
    [ERROR EST-0104] inconsistent parasitics state

A trial session on the same tree gave EST-0104 again for that command
after antenna repair, also after another incremental route, while
repair_design without a wire length limit and repair_timing ran there.
The limit was moved to the tree step (commit 1b1ab63) and the tree and
global routing were run again.
