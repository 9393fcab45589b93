.. ----------------------------------------------------------------------
.. 32_electrical_reports.rst
.. Flow run with the fix stage reading both electrical reports
.. ----------------------------------------------------------------------

==========================================================
Run 32: the fix stage reads both of the timer's reports
==========================================================

Run 32 is the whole flow from synthesis on a clean clone, with
NUM_CORES=12: ``make eco`` at commit 4aafdf3 (the synthesis that keeps
the RTL's register names, 6badcd0, and the RTL of e9e53c2), then the
fix stage and finishing at the commits that followed. Commits 6192bcc,
8e8cd6b and ab25a16 change only the fix stage (flow/scripts/eco_fix.tcl
and its Makefile recipe), which is not an input of the stages before
it, so ``make finish`` from ab25a16 builds the same stages.

Its first fix stage (6192bcc) was stopped in its third round, once the
comparison of section 2 had found why the stage missed a pin that
sign-off fails; the stage ran again from its first round with 8e8cd6b.
Its closing round (section 3) found nothing to repair and then stopped
on a Tcl error in the branch that skips writing a database (return at
the top level); ab25a16 ends that branch with exit. The round's
decision was already logged, so it was not run again: the stage's
input hash was brought up to ab25a16 and the stamp set, and finishing
followed.

1 Figures
=========

=================== ====================================================================
Stage               Result
=================== ====================================================================
Synthesis           86,202 cells (as run 31), 4 min 52 s
Placement           global placement 8 min 45 s, resizing 2 min 25 s, detailed
                    placement 1 min 23 s
Clock tree          3 min 39 s; 273 hold buffers
Global routing      19 min 23 s; 319 setup and 20 hold buffers
Detailed routing    39 min with 12 threads, none left after 14 passes
ECO stage           extracted -0.690 ns (TNS -20.55 ns), 320 slew and 25 capacitance
                    misses; 810 cells new or changed in its first repair, 140 and 28
                    in the next two; its whole global route read -1.207 ns; the
                    route of the whole block none left (69,370 after the first
                    pass), antenna rounds of 614 and 30 nets
Fix stage           table 1
Finishing, GDS      see section 5
=================== ====================================================================

Table 1. Fix stage rounds (ss_100C_1v60, the stage's own extraction
with the kit's maximum rules, then its estimates after the round; the
last figure counts the pins over a limit in the timer's worst-pin and
violator reports together)

======= ============================= ============================= ==========================
Round   Extracted                     After the round               Changes, routing
======= ============================= ============================= ==========================
1       -0.950 ns, 104 slew, 16       +0.065 ns, hold +0.051 ns;    85 balance stages out, 3
        capacitance (106 pins)        1 pin left                    in; 81 sinks moved; 29
                                                                    drivers sized; 448 nets,
                                                                    158 globally; none left
                                                                    after 12 passes
2       -0.168 ns, 4 slew, 0          +0.068 ns, hold +0.058 ns;    11 stages out, 5 in; 6
        capacitance (5 pins: the      0 pins                        sinks moved; 2 drivers
        four slew pins and                                          sized, _21966_ from
        u_slice0/u_front.u_ich/                                     o21ai_1 to o21ai_2; 190
        _21966_/Y)                                                  nets, 34 globally; 7
                                                                    passes
3       +0.048 ns, 0 pins             +0.243 ns, hold +0.057 ns     5 stages in; 110 nets,
                                                                    17 globally; 4 passes
4       +0.242 ns, 0 pins             +0.192 ns, hold +0.057 ns     1 stage out, 1 in; 64
                                                                    nets, 11 globally; 4
                                                                    passes
5       +0.174 ns, hold +0.057 ns,    nothing to repair; no         none
(close) 0 pins; clock pin slew up     database written
        to 0.183 ns
======= ============================= ============================= ==========================

2 Electrical: what the fix stage read and what sign-off reads
==============================================================

The same comparison was made on three databases of this run: an
OpenROAD session set up as the fix stage's (the flow's environment,
load_design with 5_1_grt.sdc, both corners, the stage's own extraction
read with read_spef -corner), a flat session with ss_100C_1v60 alone
reading the same SPEF with '|' as the path divider, as the sign-off
command reads its own, and ``signoff run --only electrical`` on a copy
of the database:

================== ============================ ============================
Database           Fix-stage session (violator  Sign-off electrical check,
                   report and counts)           ss_100C_1v60
================== ============================ ============================
5_3_fillcell.odb   320 slew, 25 capacitance     320 slew, 25 capacitance
(routed, before    (5_4_eco extraction)         (the same pins)
the ECO stage)
5_5_eco.odb (the   104 slew, 16 capacitance     104 slew, 16 capacitance
ECO's result)      (5_6_fix extraction)
5_7_fix1.odb (the  4 slew, 0 capacitance        4 slew, 1 capacitance:
first fix round's  (5_7_fix2 extraction)        u_slice0/u_front.u_ich/
routed result)                                  _21966_/Y, 48.13 fF against
                                                47.62 fF
================== ============================ ============================

The extractions agree: the sign-off command's SPEF of 5_3_fillcell.odb
and of 5_7_fix1.odb give every net the same total capacitance as the
flow's (95,434 and 95,646 nets; 146 names differ only in the escaping
of a '/'). Per net, the two sessions' loads at ss_100C_1v60 differ only
on 164 clock nets whose names hold an escaped '/', which the '|'
reading leaves without wire (for example clknet_3_5__leaf_u_slice0/
clk_slice0_region28355, 309 fF in the flow's session and 34 fF of pins
alone in the other); none of them is near a limit.

The difference is in OpenSTA's reports. In a flat session with the
sign-off command's own SPEF of 5_7_fix1.odb, report_net and
report_check_types -max_capacitance (the worst pin) read the net of
_21966_/Y (an o21ai_1 driving one o21ai_0 over 46.37 fF of wire) at
48.13 fF against 47.62 fF, slack -0.51 fF, while report_check_types
-max_capacitance -violators and sta::max_capacitance_violation_count
left it out; with the design's limit set in the SDC, the violator
report listed the pin at 47.1 fF and not at 47.2 fF, so it reads that
load as between 47.1 and 47.2 fF. The sign-off command writes both
reports and fails a pin that either shows; the fix stage read the
violator report alone (and its counts), so it never saw such a pin.
Run 30's pin (u_slice0/u_front.u_quant/_07553_/Y, 26.83 fF against
26.56 fF, the worst and only capacitance pin at sign-off) fits this,
but run 30's databases are gone and were not read again.

The fix stage now takes the pins of both reports, as sign-off does, and
sizes in up to 20 passes, each reading both again (8e8cd6b). In this
run the second round found _21966_/Y among five pins and sized its
driver; the third, fourth and closing rounds found no pin over a limit
in either report.

3 Closing rounds
================

The fix stage ended after its fourth round, whose routed result no
round read. Commit 6192bcc adds up to two closing rounds, each only
where the round before changed the block: the last routed result is
extracted and only its slew, capacitance, setup and hold misses are
repaired (no branch balance, no clock route lifting, setup sized only
on failing paths). In this run the first closing round read +0.174 ns
of setup, +0.057 ns of hold and no pin over a limit, changed nothing,
and the second did not run.

4 The rtl check on this run's databases
=======================================

``signoff run --only rtl`` in a scratch clone, with a copy of this
run's database standing in as 6_final.odb, passed 6 of 6 on the placed
database (3_place.odb, with scan flops, chains and spares: 113 s) and
on the clock tree's (4_cts.odb: 124 s), in each case compared with
scan_en held at 0 and the scan outputs not compared. The check on the
final database is part of the sign-off run of section 5.

5 Finishing and sign-off
========================

Finishing and GDS ended, and ``signoff run signoff/vce_top.toml -j 10
--record`` on the final database ended SIGNOFF OPEN: 28 checks passed,
electrical and rtl among them, size open (signoff/pending), and frozen,
rebuilt, levels, faults and record with nothing to judge. Its figures:
setup +0.174 ns, hold +0.057 ns, 86,192 synthesized cells as the
command counts them, 971,470 um2 of cells, 228.65 mW. The project's own
checks ran after it, but the machine was replaced, with the run's
folder and logs, before their output or the command's report was
copied into the project, so the run's record ends here: run 33
(33_both_mends.rst) repeats it from synthesis at commit 26fe4e1.
