.. ----------------------------------------------------------------------
.. 30_write_commit_guard.rst
.. Flow run of the RTL with the write commit stage
.. ----------------------------------------------------------------------

==========================================================
Run 30: the write commit stage from synthesis to sign-off
==========================================================

Run 30 is the whole flow of commit e9e53c2, which loads the registers
that rst_axi_n does not clear at its assertion through a write commit
stage guarded by reset_open (specification 6.2), started from synthesis
with `make signoff NUM_CORES=12` on a clean clone. The commits after
e9e53c2 that the run used change only the ECO stage (f3caa91) and the
fix stage (d8957c8), the bench (0459e4c), the project's checks and the
documents; each was pulled into the same clone, and `make` went on from
the stage whose inputs had changed. Table 1 gives the four parts.

Table 1. Parts of run 30

============ =========== ================================================
Part         Commit      Stages
============ =========== ================================================
30a          e9e53c2     synthesis to detailed routing and fill; the ECO
                         stage stopped (section 2)
30b          f3caa91     the ECO stage again, the fix stage in two rounds,
                         finishing, GDS, sign-off and the project's checks
                         (section 3)
30c          d8957c8     the fix stage in three rounds from the ECO's
                         database of 30b, finishing, GDS, sign-off and the
                         project's checks (section 4)
30d          21dc7c4   a fourth fix round on 30c's routed result, run
                         on a copy of 30c with the same commands as the
                         committed fix stage's later rounds, finishing,
                         GDS, sign-off and the project's checks (section 5)
============ =========== ================================================

1 Stages to detailed routing
============================

Table 2. Stages of run 30a

=================== ====================================================================
Stage               Run 30
=================== ====================================================================
Synthesis           4 min 8 s; 85,978 cells (run 29: 84,908, on the RTL before
                    e9e53c2; the synthesized netlists of the two runs also
                    differ in modules that e9e53c2 did not change)
Global placement    9 min 51 s, two timing-driven iterations (repair_design
                    inserted 5,171 and 1,975 buffers); resizing 1 min 54 s (1,814
                    buffers), detailed placement 1 min 10 s; 46.2% utilization at
                    1.593:1 (936,856 um2 of cells, scripts/check_floorplan.tcl)
Clock tree          2 min 49 s; 1,295 buffers in repair_design, 438 hold buffers
Global routing      20 min 51 s; no overflow after 24 extra iterations (met1
                    33.0%, met2 26.3%, met3 31.1%, met4 14.5%), 8,588,312 um;
                    repair_timing 9 min 51 s from -2.087 ns (2,345 endpoints) to
                    -0.156 ns (8 endpoints); five antenna rounds inserted 7,056
                    diodes and left 13 nets
Detailed routing    50 min with 12 threads (33 min in the first route): 74,834
                    violations after the first pass, none after the eighth; three
                    antenna rounds (6, 1 and 0 nets)
=================== ====================================================================

The early sign-off on this run's 3_place.odb passed (constrained,
exceptions, sdc 21 of 21, placement), and the four-state reset
simulation on its synthesized netlist passed (44 samples). The write
commit guard check (scripts/reset_guard) read margins of 0.826 and
0.205 ns on the first global placement (3_1), 0.663 and 0.129 ns on
3_place.odb and 0.351 and 0.057 ns on 4_cts.odb (ss_100C_1v60 and
ff_n40C_1v95, placement estimates).

2 ECO stage stop
================

The ECO stage (flow/scripts/eco_route.tcl) of e9e53c2 read -0.846 ns
(TNS -94.57 ns) extracted with 428 slew and 33 capacitance misses,
routed the whole block again globally without overflow and repaired to
-0.092 ns on those estimates. After the first legalization (-0.550 ns)
its second round repaired to +0.001 ns, and the incremental global
route after that round's legalization stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route does not run the overflow iterations of a whole
global route. Since f3caa91, the incremental routes after each
legalization accept overflow, as they only feed the estimates, and the
whole block is routed globally once more after the last round, with no
overflow allowed, before detailed routing.

3 Run 30b: ECO and fix stage of f3caa91
=======================================

The ECO stage ran again from the routed database (the same figures up
to the stop). Its third round ended at -0.059 ns on the estimates and
-2.040 ns after legalization (17 slew and 11 capacitance misses); the
whole global route that follows read -0.857 ns (TNS -4.27 ns), hold
+0.060 ns, 96 slew and 24 capacitance misses, with 3,531 cells new or
changed. Its detailed route of the whole block had 73,647 violations
after the first pass and none after the 14th; antenna rounds of 629, 30
and 2 nets. The ECO stage took 1 h 13 min.

The fix stage read -0.425 ns (TNS -4.58 ns) extracted, 92 slew and 14
capacitance misses and clock pin slew up to 0.705 ns; its first round
took the region roots out of 19 branches and ended at +0.006 ns on its
estimates with 2,252 touched nets (729 routed again globally). Its
second round read -0.134 ns extracted and ended at +0.022 ns, hold
+0.071 ns, with 4 slew and 1 capacitance misses left. The stage took
33 min.

The sign-off command on 30b's final database ended SIGNOFF FAIL: 24
checks passed, size open, and four failed:

- slack: setup -0.320 ns at ss_100C_1v60 in func mode, 2 of 19,563
  endpoints, from u_slice1/u_rc/queue_read[0] to
  u_slice1/u_front.u_quant/stored_s5[0][49]. On the path,
  u_slice1/u_front.u_ich/_20758_, an a221o_1, drove 82.6 fF with 1.245
  ns of slew (1.322 ns of delay), and the a221o_4 after it 142.7 fF;
  hold +0.068 ns;
- electrical: u_slice1/q_hist[0], driven by an sdfrbp_2 that has no
  larger size, at 1.604 ns of slew (1.498 allowed) and 175.9 fF (163
  allowed). Both rounds of the fix stage had split it, each time with its
  farthest load behind a buf_4 placed at that load, 280 um from the
  driver, so the driver kept the long wire;
- clocks: 7 clock pins up to 153.06 ps of slew at tt_025C_1v80 (150
  allowed), all on fix_clkbuf_6, a copy of an SRAM leaf's buffer that
  round 1 made for 7 sinks and that drove 33 after round 2 (read with
  the sign-off command's tt extraction in OpenROAD). Only round 1 moved
  sinks off slow leaves;
- rtl: as on run 29 (6 outputs, 3,654 of 9,452 registers and 344 SRAM
  inputs differ as the check reads them).

DRC passed (3 of 3, 1,985 s), as did routing, antenna, LVS, IR, equiv,
gatesim, bench, coverage, mutants (survivor 5 of the draw, since killed
at 0459e4c, and 26 and 30), crossings and sdc. The project's checks on
30b's final database with its maximum and minimum extraction:

- clock report: clk_core 3.066 to 3.744 ns at ss_100C_1v60 (skew
  0.678 ns), fail; clk_axi 3.280 to 3.335 ns;
- write commit guard: margins 0.667 ns at ss_100C_1v60 and 0.187 ns at
  ff_n40C_1v95, pass;
- scan shift: pass, 1,277 shift cycles;
- spares: 2.10% of 965,430 um2; spread 314 um for a pitch of 111 um,
  fail; 18 spare flops on leaves without functional flops, fail;
- idle power: 7.6% at ss_100C_1v60 (6.833 of 90.419 mW), 6.9% at tt,
  pass;
- placement check, four-state reset, reset crossings and assertion runs:
  pass.

Commit d8957c8 answers the three layout misses: the fix stage moves
sinks off slow clock leaves in every round, a third round works on the
second round's routed result, and the buffer that takes the further
loads of an unsizable driver sits beside the driver.

4 Run 30c: the fix stage of d8957c8
===================================

The fix stage of d8957c8 ran again from 30b's 5_5_eco.odb. Its first
round read the same extraction and made the same changes as in 30b
(setup +0.006 ns on its estimates, 2,252 touched nets, 729 routed again
globally), except that its buffer for the further load of
u_slice1/q_hist[0] now sits beside the driver; 102 sinks moved to
nearer leaves or copies of their buffers, 10 far sinks onto branch
buffers, 18 drivers sized up. Its routing left no violation after 10
passes, and none after an antenna round of 14 nets. Table 3 gives the
later rounds.

Table 3. Fix stage rounds of run 30c (ss_100C_1v60, the stage's own
extraction with the kit's maximum rules, then its estimates after the
round's changes)

======= =================== ================== ================= =========================
Round   Extracted           After the round    Clock pin slew    Changes, routing
======= =================== ================== ================= =========================
2       -0.109 ns, no slew  +0.015 ns, hold    0.246 ns (46 pins 45 balance stages moved,
        or capacitance miss +0.082 ns          over 0.19) to     10 sinks moved, 3 leaf
                                               0.230 ns (5)      buffers resized; 392
                                                                 nets, 146 globally; none
                                                                 left after 17 passes,
                                                                 antenna round of 4 nets
3       -0.045 ns           +0.209 ns, hold    0.191 ns (1) to   11 balance stages moved,
                            +0.078 ns          0.186 ns (0)      2 sinks moved; 217 nets,
                                                                 53 globally; none left
                                                                 after 8 passes, antenna
                                                                 rounds of 4 and 2 nets
======= =================== ================== ================= =========================

The sign-off command on 30c's final database ended SIGNOFF FAIL: 24
checks passed, size open, and three failed (lock was not applicable,
since the clone had no locked copy beside it, and passed in a run of its
own on the same checkout):

- slack: setup -0.164 ns at ss_100C_1v60 in func mode at one of 19,563
  endpoints, from u_slice1/u_rc/queue_read[0] to
  u_slice1/u_front.u_quant/stored_s5[0][60], through the indexed color
  history's match logic (u_slice1/u_front.u_ich/_20683_, an a221o_1,
  0.922 ns into 43.1 fF); hold +0.081 ns at ff_n40C_1v95. The third
  round had read +0.209 ns before its touched nets were routed; where
  the 0.37 ns went was not traced;
- electrical: u_slice0/u_front.u_quant/_07553_/Y drives 26.83 fF
  against 26.56 fF at ss_100C_1v60; the slew and capacitance misses of
  30b are gone;
- rtl: as on 30b and run 29.

Clocks passed: no clock pin over 150 ps at tt_025C_1v80 (at most
122.42 ps), port register skew met. DRC passed (236 rules, 2,136 s), as
did routing, antenna, LVS, IR (0.08% on VDD, 0.09% on VSS), equiv,
gatesim, bench, coverage, mutants (survivors 26 and 30 only), crossings
and sdc. The project's checks on 30c's final database:

- clock report: clk_core 3.111 to 3.737 ns at ss_100C_1v60 (skew
  0.626 ns), fail; clk_axi 3.280 to 3.335 ns; the same in shift mode;
- write commit guard: margins 0.667 ns at ss_100C_1v60 and 0.187 ns at
  ff_n40C_1v95, pass;
- scan shift: pass, 8 chains of 1,211 or 1,212 flops, 1,277 shift
  cycles;
- spares: 2.10% of 966,042 um2 in 199 clusters; spread 314 um at
  (2170, 2270) um for a pitch of 111 um, fail; 18 spare flops on leaves
  without functional flops, fail;
- idle power: 7.7% at ss_100C_1v60 (6.979 of 90.675 mW), 7.1% at tt
  (8.070 of 114.022 mW), pass;
- placement check, four-state reset (44 samples), reset crossings and
  the assertion runs (12): pass.

5 Run 30d: a fourth round
=========================

The third round had read +0.209 ns before its touched nets were routed
and sign-off read -0.164 ns after. Timed on 30c's final database with
its own extraction (scripts of this run's clone, read in OpenROAD), the
path of that miss differs from the one that the third round saw on its
input database at one place: the round sized
u_slice1/u_front.u_ich/place16692 from buf_8 to buf_12, its input net
from _20683_ (an a221o_1) was routed again, and its load went from
16 fF to 43 fF, so _20683_ took 0.922 ns where the round had timed
0.714 ns. A round times the nets of resized or moved cells with their
old wires.

A fourth round (FIX_ROUND=4, reading 30c's 5_route.odb as 5_9_fix3.odb)
read -0.164 ns on its extraction, as sign-off did, added nine balance
stages (one of them on the clk_axi branch, which had been 3.280 to
3.335 ns), sized for setup to +0.042 ns and routed 69 touched nets
again (24 globally), none left after 17 passes, one antenna round of
4 nets. Finishing, GDS, the sign-off command and the project's checks
followed (`make signoff NUM_CORES=12` with finish.done removed). The
commit that adds the round to the fix stage (21dc7c4) came after the
run; its only other change to flow/scripts/eco_fix.tcl is in comments.

The sign-off command on 30d's final database ended SIGNOFF FAIL: 26
checks passed (lock with them), size open, two failed:

- electrical: u_slice0/u_front.u_quant/_07553_/Y drives 26.83 fF
  against 26.56 fF at ss_100C_1v60, as on 30c; the fix stage's fourth
  round counted no capacitance miss on its own extraction of 30c's
  database, and the cause of the difference was not traced;
- rtl: as on 30b, 30c and run 29.

Slack passed: setup +0.048 ns at ss_100C_1v60 (u_slice1/u_rc/queue_read[0]
to u_slice1/u_front.u_quant/stored_s5[0][50]), hold +0.078 ns at
ff_n40C_1v95. Clocks, DRC, routing, antenna, LVS, IR, equiv, gatesim,
bench, coverage, mutants, crossings and sdc passed. The project's checks
on 30d's final database:

- clock report: clk_core 3.111 to 3.738 ns at ss_100C_1v60 (skew
  0.627 ns), fail; clk_axi 3.478 to 3.533 ns, fail (insertion);
- write commit guard: margins 0.648 ns at ss_100C_1v60 and 0.180 ns at
  ff_n40C_1v95, pass;
- scan shift: pass, 1,277 shift cycles;
- spares: 2.10% of 966,264 um2; spread 314 um, fail; 18 spare flops on
  leaves without functional flops, fail;
- idle power: 7.7% at ss_100C_1v60 (6.992 of 90.723 mW), 7.1% at tt,
  pass.
