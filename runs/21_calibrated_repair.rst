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

The third global route (commit 2eb9056) keeps the fitted capacitance
and the antenna repair, and leaves the loss after the diodes to the ECO
stage. It took 27 minutes. Global routing needed 20 extra iterations to
reach no overflow (usage met1 32.1%, met2 25.2%, met3 30.2%, met4 12.0%,
8,227,146 um). Its repair on the fitted capacitance, against the
estimates of runs 17 and 18, is given in table 1.

Table 1. Repair at global routing, slow corner, global-route parasitics

=============================== ============= ============= ===============
Figure                          Run 17        Run 18        Run 21
=============================== ============= ============= ===============
Layer capacitance               platform      platform      fitted
Setup before repair_timing      -1.945 ns     -1.300 ns     -1.643 ns
                                                            (2,258 ends)
Setup after repair_timing       +0.001 ns     -0.026 ns     -0.133 ns
                                                            (3 ends)
Hold after repair               +0.150 ns     +0.150 ns     +0.150 ns
Diodes                          7,691         9,568         5,622
Setup after antenna repair      -1.06 ns      -0.42 ns      -0.48 ns
(as reloaded for 17 and 18)                                 (TNS -35.2 ns)
Antenna nets left               13            24            1 (SRAM addr0)
=============================== ============= ============= ===============

4 Detailed routing
==================

Detailed routing ran on fourteen threads and ended its first route with
no violation after 12 passes in 42 minutes (run 17: 15 passes in about
4 hours on eight threads). Table 2 gives the violations after each pass.

Table 2. Detailed routing violations after each pass

====== ============ ============ ============
Pass   Run 17       Run 18       Run 21
====== ============ ============ ============
1      81,089       68,230       70,110
2      47,024       31,923       31,931
3      43,367       28,385       29,516
4                                3,653
5                                538
6                                122
7                                38
8                                7
9 - 11                           2
12                               0
====== ============ ============ ============

The antenna rounds after it found 139, 3 and 1 nets and added 225, 3
and 11 diodes, each followed by another detailed route, and the last
check found none. The whole detailed routing step took 65 minutes.

5 ECO stage
===========

Extracted at both corners (2 minutes), the routed database read, in the
ECO session::

    ECO extracted: setup -0.542 ns (TNS -8.92), hold 0.070 ns, 107 slew and 19 capacitance violations

against -1.991 ns (TNS -174.47), 1,308 slew and 150 capacitance
violations on run 17's routed database. The fitted capacitance put the
estimate at global routing (-0.48 ns after antenna repair) within
0.07 ns of the extracted figure. The ECO's own repair then gave::

    ECO after repair_design: setup -0.542 ns (TNS -10.08), hold 0.070 ns, 0 slew and 4 capacitance violations
    ECO after setup repair: setup 0.055 ns (TNS 0.00), hold 0.070 ns, 0 slew and 4 capacitance violations
    ECO: 420 cells new or changed, 3737 nets to route again

with 193 repeaters (156 nets over 600 um), 145 cells resized, eleven
scan port buffers and five clock buffers on regional leaf nets whose
driver lay 383 to 723 um from its sinks. Global routing of the 3,641
nets without wires took 3 minutes and left 142 gcells over capacity
(run 20: 12,444 nets, 32 minutes, 7,709 gcells).

Detailed routing of the changes (eco_detail.tcl, fourteen threads)
needed no retry: 22,549 violations after its first pass, 3,327, 2,602,
192, 51, 7, 7 and none after the eighth. Antenna repair then found 136
nets (327 diodes) and, after five more passes, one net (one diode), and
after four more passes none. No port shape was under its layer's
minimum area, since the pins are 1.0 um long. The stage took 45 minutes
in all (extraction 2, repair and global routing 6, detailed routing 37),
against run 20, whose detailed routing of 12,764 changed nets did not
converge in 59 passes.

Run 21 tried one more ordering in a trial session on the same tree:
antenna repair on a first global route, then global routing, repair and
antenna repair again. It ended at -0.57 ns (TNS -24.2 ns) with global
route parasitics, no better than the flow's order, and was not taken
further.

6 Sign-off
==========

Finishing (fill, the final report with OpenRCX, GDS) took 8 minutes.
`signoff run signoff/vce_top.toml -j 12` then ran on the final database
in the run's clone. Its check lines, and the fail lines of the open
checks (shortened)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  coverage     7 of 7 items passed, 310 s
    PASS  placement    4 of 4 items passed, 466 s
    PASS  antenna      1 of 1 items passed, 516 s
    FAIL  crossings    3 of 4 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 691 s
    FAIL  gatesim      24 of 25 items passed, 704 s
    PASS  grid         7 of 7 items passed, 1130 s
    PASS  macros       7 of 7 items passed, 1278 s
    FAIL  power        4 of 5 items passed, 1303 s
    OPEN  electrical   7 of 19 items passed, 1488 s
    PASS  parasitics   3 of 3 items passed, 1490 s
    OPEN  slack        42 of 45 items passed, 1498 s
    PASS  corners      12 of 12 items passed, 1518 s
    OPEN  clocks       10 of 13 items passed, 1785 s
    PASS  constrained  19 of 19 items passed, 1785 s
    PASS  exceptions   3 of 3 items passed, 1785 s
    FAIL  sdc          18 of 22 items passed, 1786 s
    PASS  rtl          6 of 6 items passed, 1790 s
    FAIL  ir           2 of 3 items passed, 1869 s
    PASS  routing      6 of 6 items passed, 2344 s
    PASS  lvs          10 of 10 items passed, 2723 s
    fail setup/func/ss_100C_1v60: -6.7486 ns (at least 0), u_regs.shadow_enable$_DFFE_PN0P_/Q to u_pwr_ctrl/gate_enable$_DFF_PN1_/D; 817 of 19467 endpoints miss, by 744.4 ns in all
    fail hold/func/ff_n40C_1v95: -0.008089 ns (at least 0), u_slice0/u_ratebuf.ahead_word[3][2]$_DFFE_PP_/Q to u_slice0/u_ratebuf.ahead_word[2][0]$_DFFE_PP_/SCD; 1 of 19462 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_core: 0.57083 ns (at most 0.5), u_pwr_ctrl/in_frame[0]$_DFF_PN0_/CLK at 2.787, mean 3.358; 14 of 403 port registers over
    fail slew/func/tt_025C_1v80: 484.95 ps (at most 150), spare_114_flop/CLK; 102 of 9641 pins over
    fail slew/func/ss_100C_1v60: 605 pins over; worst u_slice0/u_front.u_ich/place21832/A 5.85 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 68 pins over; worst wire30157/X 320.5 fF (at most 81.49)

The DRC deck then passed every rule (4,650 s; density not checked, the
SRAMs black boxes), and the run ended::

    FAIL  drc          3 of 4 items passed, 4650 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vce_top: run once with --record, and commit it
    SIGNOFF FAIL vce_top (not signed off): 20 passed; failed: gatesim, crossings, power, ir, drc, sdc, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The drc FAIL only asks for the row of run 17's two m3.6 misses to be
removed. Each OPEN
check failed only on items that signoff/pending lists; the three FAIL
lines of gatesim, power and ir, and one of sdc, only asked for rows
that nothing fails under any more to be removed.

The gate simulation, power and IR checks pass now that every scan_out
is gated, and their pending rows are removed, as is the sdc row for
scan_out in func mode. The crossing check failed on three spare flops
(spare_023, 063 and 163) that had taken the reset of the nearest flop,
a reset synchronizer's own stage, so that their reset pin saw the raw
reset port; spares take their reset from other flops from commit
ad15f45 on.

The setup and slew misses come from the ECO stage. Its repair sees the
nets that it adds without parasitics (reading placement estimates
beside a SPEF stops the resizer with EST-0104), so it sized new
repeaters for pin loads only. After routing, some of them drove long
wires, for example on the worst path (u_pwr_ctrl, func mode,
ss_100C_1v60)::

     2  184.5382    3.3634    2.6645   15.3510 ^ wire29998/X (sky130_fd_sc_hd__clkbuf_1)
     4  101.7231    1.8595    1.5138   18.8709 ^ wire29997/X (sky130_fd_sc_hd__clkbuf_1)

Of the 190 nets behind the slew misses at the slow corner, 34 are
driven by a clkbuf_1, 18 by a buf_2 and 31 by a buf_4.

A second ECO round, tried on a copy of the final routed database with
the scripts of commit 3e52572 (not committed as a stage), read the same
start as sign-off and got only part of the way back before its own
changes were routed::

    ECO extracted: setup -6.749 ns (TNS -744.37), hold -0.008 ns, 605 slew and 68 capacitance violations
    ECO after repair_design: setup -2.631 ns (TNS -496.51), hold -0.008 ns, 160 slew and 3 capacitance violations
    ECO after setup repair: setup -0.807 ns (TNS -4.76), hold -0.008 ns, 133 slew and 3 capacitance violations
    ECO after hold repair: setup -0.807 ns (TNS -4.76), hold 0.067 ns, 133 slew and 3 capacitance violations

Its changes (637 cells, 2,839 nets) would meet the same blind spot, so
rounds alone do not converge. The repair on the routed database needs
parasitics for every net it changes, for example global-route
estimates on the fitted capacitance for the whole database, which came
within 0.07 ns of extraction in this run.

7 Clock tree after routing
==========================

scripts/clock_report.tcl read the final database with its extracted
parasitics::

    func   clk_axi   slow       107     3.550     3.587   0.037    FAIL
    func   clk_core  fast      9545     1.118     1.768   0.650    FAIL
    func   clk_core  slow      9545     2.807     4.245   1.438    FAIL

The 55 sinks later than 3.8 ns are rate-buffer capture registers and
spare flops behind the five clock buffers that the ECO put below tree
leaves; from commit 3e52572 the ECO leaves the tree builder's leaves
alone. The earliest, at 2.81 to 2.88 ns, are the pixel port registers of
the direct regions, which the balance stages had levelled with the
regional trees on placement parasitics (3.69 ns); the regional trees
came out later once routed. Insertion and skew therefore stay missed.

8 Other checks
==============

On the final database, scan shift passed (8 chains, 1,270 shift cycles),
and idle power read 7.1% of full load at ss_100C_1v60 and 6.5% at tt
(6.37 of 89.3 mW, extracted parasitics, SRAM power excluded). The idle
power check first failed with ORD-0007, since it entered its work folder
before reading the database by the relative path that the Makefile
passes; it takes absolute paths from commit c387189 on. The spare check
passed the share (2.14% of 941,816 um2) and failed the spread (largest
gap 314 um for one pitch of 111 um) and the flop clocks (13 spare flops
on leaves without a functional flop, where run 17 had one).
