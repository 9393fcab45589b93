.. ----------------------------------------------------------------------
.. 09_repair_after_tree.rst
.. Setup repair after the trial clock tree
.. ----------------------------------------------------------------------

=========================================
Run 9: setup repair after the clock tree
=========================================

The trial tree of run 8 was built again on the run 7 placement with the
flow's cts step, and flow/scripts/post_cts.tcl then ran the flow's
repair_timing with propagated clocks at both corners, as the full flow
will. It used six threads, in a build folder of its own.

The repair started from a worse slack than the ideal-clock figure of
run 7, because the tree adds skew::

    repair_timing -setup_margin 0 -hold_margin 0.15 -repair_tns 100 -match_cell_footprint -verbose
    [INFO RSZ-0094] Found 3222 endpoints with setup violations.
           0* |   0 |    0 |   0 |  0 |   0 | +0.0% | -4.887 | -3639.7 | -6128.1 | 3222 | u_slice1.u_front.u_quant...
        2710* |  11 | 1496 | 303 | 28 | 357 | +0.2% | -2.825 | -2531.1 | -4681.5 | 3222 | u_slice0.u_front.u_ich.level...

The worst slack had stopped near -2.83 ns for the last 1,500 iterations,
and the run was stopped there after about 25 minutes, before hold repair.
The figures are given in table 1.

Table 1. Setup repair after the tree, slow corner

======================== ============ ===============
Figure                   Before       After 2,710 moves
======================== ============ ===============
WNS                      -4.887 ns    -2.825 ns
TNS                      -6128.1 ns   -4681.5 ns
Violating endpoints      3,222        3,222
Cells resized            0            1,496
Buffers inserted         0            303
======================== ============ ===============

Sizing and buffering recover about 2 ns on the worst paths and leave
every violating endpoint violating. The remaining misses are logic
depth, which only the RTL changes of the next runs can remove. Hold
repair, global routing and everything after were not run.
