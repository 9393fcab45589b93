.. ----------------------------------------------------------------------
.. 29_rtl_repairs.rst
.. Flow run of the repaired RTL, sign-off under the changed limits
.. ----------------------------------------------------------------------

=================================================================
Run 29: the repaired RTL from synthesis, the changed size limit
=================================================================

Run 29 is the whole flow of commit 0fcd766, the first commit with all
four RTL repairs of the packetizer, the idle count and the reset
crossings (e80ade8, 0fcd766), started from synthesis with `make signoff
NUM_CORES=12` on a clean clone. Its later commits change only the bench,
the project's checks and the documents, none of them a stage input.
By landing it had finished the ECO stage (5_5_eco.odb, about 3 h 47 min
after its start, stage by stage in table 2) and was in the fix stage,
so no figure of a final database exists. The run goes on in its clone
until the machine stops, and `make signoff NUM_CORES=12` in the clone
takes it on from the last finished stage.

1 Sign-off under the changed limits
===================================

The locked limits now give `cells = 37000`, which the size check holds
to 55,500 cells, and port budgets for the ports that carry no data in a
mode. The sign-off command was run on what exists of this run and on a
placed database of commit ffd29ce (the RTL before the repairs), as
table 1 gives. No check of a final database has run under these limits.

Table 1. Sign-off runs

============================== ======================= ===========================================
Database                       Checks                  Result
============================== ======================= ===========================================
ffd29ce, 1_2_yosys.v           size                    fail: 78,534 cells, buffers and ties aside
                                                       (85,416 synthesized), at most 55,500
ffd29ce, 3_place.odb           early: lock,            sdc 21 of 24: the three failures read
                               constrained,            "nothing fails under the pending row" for
                               exceptions, sdc,        the three early sdc rows, which were then
                               placement               removed; the rest pass
Run 29, 1_2_yosys.v            size                    open: 78,126 cells, buffers and ties aside
                                                       (84,908 synthesized, 9,499 registers)
Run 29, 3_place.odb            early                   pass: constrained 19 of 19, exceptions,
                                                       sdc 21 of 21, placement
============================== ======================= ===========================================

The size is listed in signoff/pending under vce_top:size:cells. The
full sdc rows were removed with their early counterparts, on the early
result, since both read the same SDC files against the same limits.

2 Stages
========

Table 2. Stages of run 29

=================== ====================================================================
Stage               Run 29
=================== ====================================================================
Synthesis           3 min 41 s; 84,908 cells (85,416 in run 25)
Global placement    8 min 46 s, two timing-driven iterations (repair_design added
                    92,934 and 38,696 um2); resizing 1 min 31 s, detailed placement
                    1 min 13 s; 46.1% utilization at 1.593:1 (931,219 um2 of cells)
Clock tree          3 min 47 s; 1,272 buffers and 13 resized in repair_design, 414
                    hold buffers; setup -0.01 ns, hold +0.14 ns on placement
                    parasitics. clk_core 3.491 to 3.852 ns (skew 0.361 ns), clk_axi
                    3.810 to 3.910 ns at ss_100C_1v60 on placement estimates
                    (scripts/clock_report.tcl, func mode)
Global routing      1 h 33 min; no overflow after 22 extra iterations (met1 32.3%,
                    met2 25.1%, met3 30.3%, met4 12.5%), 8,256,885 um; repair_design
                    279 buffers; repair_timing 54 min from -1.829 ns (2,233
                    endpoints) to -0.009 ns (2 endpoints), 33 hold buffers; five
                    antenna rounds inserted 6,413 diodes and left 3 nets; then setup
                    -1.18 ns (TNS -22.64 ns), hold +0.13 ns on global-route
                    parasitics
Detailed routing    39 min with 12 threads: 69,014 violations after the first pass,
                    none after the tenth; antenna rounds of 166 violations (295
                    diodes, none left after 9 passes) and 4 nets (4 diodes, none
                    left after 6 passes); no antenna violation left
ECO stage           1 h 15 min. Extracted before its changes (maximum rules):
                    setup -0.611 ns (TNS -8.34 ns), hold +0.087 ns, 432 slew and
                    33 capacitance misses. 12 spare flops onto functional leaves
                    (8 kept), wires off 94,796 nets; new global route -1.359 ns
                    (TNS -35.19 ns); three repair and legalization rounds ending
                    at -0.560 ns (TNS -1.36 ns), 2,892 cells new or changed, 7,033
                    nets to route again. The whole block routed again in detail:
                    69,851 violations after the first pass, none after the 13th;
                    antenna rounds of 610, 26, 2 nets (1,211, 70 and 4 diodes),
                    after which one net violation is left for the fix stage
=================== ====================================================================

3 Placement check
=================

The placement check (scripts/check_floorplan.tcl) failed on this run's
3_place.odb in func mode, with check_setup listing two unconstrained
endpoints, the D pins of u_rst_axi.edge1_n and u_rst_core.edge1_n. The
edge synchronizers of 0fcd766 sample the reset ports as data, and the
ports have no input delay, since set_max_delay -ignore_clock_latency
bounds them (flow/vce_top.func.sdc). The timer reports both paths in
the path delay group, with 23.51 ns of slack for u_rst_axi.edge1_n, and
the sign-off command's early run passes constrained on the same
database. The check now drops such an endpoint with a note, where the
timer reports its path in the path delay group with slack met
(commit 0591293), and passes, 14 items in func mode and 2 in shift
mode. With the set_max_delay of rst_axi_n taken out of a copy of the
func SDC it fails again::

    note: 1 endpoints bounded by set_max_delay alone: u_rst_core.edge1_n$_DFF_P_/D
    FAIL func check_setup: Warning: There are 2 unconstrained endpoints.

The four-state reset simulation passed on this run's synthesized
netlist (44 samples over 44 clk_core cycles), and the scan shift
simulation on its 3_place.odb (8 chains, 1,273 shift cycles, each bit
right).

4 Not run
=========

The fix stage, finishing and GDS, the sign-off command on a final
database and the project's checks of a final database (clock insertion
and skew, idle power, spares, scan shift) have not run on this RTL. The
sign-off checks that need a final netlist or database (gatesim, equiv,
rtl, structure, crossings and the layout and timing groups) have not
run under the changed limits. The figures of the stages above are the
flow's own, on estimated or extracted parasitics, not the sign-off
command's.
