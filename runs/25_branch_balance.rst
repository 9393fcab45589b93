.. ----------------------------------------------------------------------
.. 25_branch_balance.rst
.. Clean build from synthesis with the clock branches balanced on the
.. routed extraction
.. ----------------------------------------------------------------------

==============================================================
Run 25: clean build with the clock branches balanced again
==============================================================

Run 25 is the first build of the whole flow from synthesis on a clean
clone since run 22, and the first with the committed tree step (clock
wires on the platform's met3 estimate; runs 22 to 24 used commit
7f5e22e's met4 estimate, uncommitted). Its fix stage adds the branch
balance of commit 9e0d8b9 (flow/scripts/branch_balance.tcl), the far
sink feed of f07f5d2 and the SRAM output buffer of 03db99e.

How it was run, plainly:

* A clean clone of 2f15f7e ran `make eco NUM_CORES=6` from synthesis
  (flow/scripts and rtl/ as at 9e0d8b9 for every stage up to and
  including the ECO stage: `git diff 2f15f7e 9e0d8b9 -- rtl flow
  design.json` changes only branch_balance.tcl and eco_fix.tcl).
  Synthesis to detailed routing ran with 6 threads; the ECO stage was
  started with 6 and ended with the machine's stop.
* In the next session the clone was brought to cbff146 and `make
  signoff NUM_CORES=12` ran the ECO stage again from its start (its
  inputs unchanged) with 12 threads.
* The fix stage was started three times. The first (9e0d8b9, 12
  threads) was stopped after 19 minutes of its first routing round,
  when trial t25a (section 2) showed the far spare flops coming latest
  of all; the second (f07f5d2, 14 threads) was stopped during its
  extraction to add the SRAM output buffer; the third (03db99e, `make
  signoff NUM_CORES=14`, which reran the stage from its extraction since
  its inputs had changed) is run 25's, and finishing and the sign-off
  command followed in the same make call.
* The SRAM output buffer of 03db99e put four buf_4 in a row on one pin,
  one in each pass of the electrical fix, because the pin's net keeps
  its extracted wire in the timer until it is routed again; commit
  066a86c buffers a pin once, after run 25 had passed that point. So a
  build of the head differs from run 25 there.

1 Stages up to the ECO
======================

Table 1. Stages before the fix stage

================== ===================================================================
Stage              Run 25
================== ===================================================================
Synthesis          8 min 18 s (yosys)
Global placement   22 min 40 s; resizing 5 min 42 s; detailed placement 3 min 7 s
Clock tree         8 min
Global routing     37 min 20 s; no overflow (met1 32.2%, met2 25.0%, met3 30.1%,
                   met4 12.2%); 8,221,018 um; after repair setup -0.65 ns (TNS
                   -13.68), hold +0.12 ns on global-route parasitics
Detailed routing   2 h 48 min with 6 threads: 69,278 violations after the first
                   pass, none after the tenth; antenna rounds of 119 nets (188
                   diodes) and 4 nets (8 diodes); none left
ECO stage          extracted before its changes: setup -0.235 ns (TNS -1.04), hold
                   +0.072 ns, 221 slew and 29 capacitance misses; three repair and
                   legalization rounds, 2,103 cells new or changed, 5,742 nets
                   routed again; the whole block routed again in detail (69,946
                   violations after the first pass, none after the tenth), then
                   antenna rounds of 578 and 31 nets; none left
================== ===================================================================

2 Trial t25a: the branch balance on run 22's ECO database
=========================================================

Before the clean build reached its fix stage, the first round of the
fix stage with the branch balance (9e0d8b9) ran on run 22's ECO
database, the input of runs 23 and 24, with 3 threads, then the
detailed routing of its 455 touched nets (3 threads, no violation left)
and an extraction at the slow corner, read by scripts/clock_report.tcl.

The balance set its top at 3.681 ns (clk_slice0_spine27329, 137 sinks at
3.939 to 3.956 ns, one removable stage of 0.305 ns) and moved 60
branches (17 stages out, 69 in). Before routing, the timer read the
branch sinks at 3.189 to 3.687 ns and the port registers at 3.363 to
3.577 ns (2.834 to 4.026 ns before); setup after the round's sizing
+0.172 ns, hold +0.080 ns, as in run 24's first round.

Routed and extracted, the clock report read::

    func   clk_core  slow      9545     3.189     4.257   1.068    FAIL
           earliest u_slice1/u_front.u_pred/u_linebuf_0/u_macro/clk0, latest spare_023_flop/CLK
    func   clk_axi   slow       107     3.550     3.599   0.048    FAIL

The seven latest sinks (3.853 to 4.257 ns) were spare flops: five far
ones on the fix stage's branch buffers, two stages below their leaf
net (4.024 to 4.257 ns), and two on a copy of the leaf buffer of slice
0 line buffer 3's SRAM (3.853 and 3.864 ns); the latest
functional sink was at 3.755 ns (slice 0 line buffer 3's SRAM) and the
bulk lay between 3.3 and 3.8 ns (9,534 of 9,545 sinks). Commit f07f5d2
therefore taps the far sinks' clkbuf_16 higher up the tree, at the level
whose expected arrival comes nearest the leaf's other sinks.

3 Fix stage
===========

Round 1 (03db99e, 14 threads) on the extraction of run 25's ECO
database::

    FIX round 1, extracted: setup -0.209 ns (TNS -0.72), hold 0.083 ns, 0 slew and 1 capacitance violations
    FIX round 1, extracted: clock pin slew up to 0.756 ns, 198 pins over 0.19 ns; clk_core mean 3.504, port registers 2.911 to 3.905; clk_axi mean 3.579, port registers 3.550 to 3.598
    FIX: branch balance over 135 branches, top 3.737 ns, set by clk_slice0_spine27329
    FIX: 75 branches moved, 6 stages out, 91 in; branch sinks expected from 3.184 to 3.737 ns
    FIX after branch balance (extracted wires, new nets without): setup -0.234 ns (TNS -0.26), hold 0.066 ns, 0 slew and 1 capacitance violations
    FIX: 4 balance stages taken off SRAM clock branches
    FIX: 115 sinks moved to nearer leaves or copies of their buffers, 9 far sinks onto branch buffers (24 buffers in all), 11 leaf buffers resized
    FIX after setup sizing: setup 0.132 ns (TNS 0.00), hold 0.057 ns, 0 slew and 1 capacitance violations
    FIX: 461 nets of new, changed or moved cells; wires taken off 342

The capacitance miss is u_slice0/u_front.u_pred/u_linebuf_2/u_macro/
dout0[7] (0.10 pF against the SRAM's 0.03 pF); the timer still read it
after the buffer since the net kept its extracted wire (section "How it
was run"). The far sinks' clkbuf_16 tapped level 2 (the input net of the
buffer above the leaf buffer) for five leaves and level 1 for one, with
expected arrivals 0.00 to 0.25 ns from the leaf's other sinks.

The first round's routing (14 threads) left no violation after nine
passes (6,186 after the first), then one antenna round of 6 nets.

Round 2 read the extraction of that routed result::

    FIX round 2, extracted: setup 0.171 ns (TNS 0.00), hold 0.060 ns, 0 slew and 0 capacitance violations
    FIX round 2, extracted: clock pin slew up to 0.189 ns, 0 pins over 0.19 ns; clk_core mean 3.599, port registers 3.495 to 3.777; clk_axi mean 3.579, port registers 3.550 to 3.598
    FIX after setup sizing: setup 0.305 ns (TNS 0.00), hold 0.060 ns, 0 slew and 0 capacitance violations
    FIX: 48 nets of new, changed or moved cells; wires taken off 0

So the SRAM pin's capacitance miss was gone once routed, and the port
registers lay within 0.18 ns of the mean (2.911 to 3.905 ns around 3.504
before the stage). Round 2 sized for the setup margin of 0.3 ns only.

On the same extraction (5_7_fix1.odb with 5_7_fix2_slow.spef, read with
OpenSTA at ss_100C_1v60 by a session script, not the project's clock
report), clk_core's 9,546 sinks lay from 2.975 to 3.812 ns: the two
earliest are line buffer SRAMs whose balance stage the fix stage took
off for their read paths (u_slice1 line buffer 0 at 2.975 ns, read slack
0.126 ns before; u_slice0 line buffer 1 at 3.157 ns, read slack
-0.234 ns before), and every other sink lay from 3.236 to 3.812 ns
(0.576 ns); 9,451 sinks lay from 3.4 to 3.8 ns. The latest are the
ungated power controller region's registers and the core reset
synchronizer (3.806 to 3.810 ns) with spare_063_flop beside them, and
spare_071_flop on fix_clkbuf_5, a copy of slice 0 line buffer 3's SRAM
leaf buffer that drives two spares (3.812 ns); the far spares no longer
come last. clk_axi lay from 3.550 to 3.598 ns.

4 Final database
================

Round 2's routing of its 48 nets left no violation after four passes
(412 after the first) and needed no antenna round; finishing (fill,
GDS) followed.

On the final database, read with OpenSTA by a session script with the
flow's own extraction (6_final.spef for both corners): setup +0.215 ns
(TNS 0), hold +0.051 ns, no capacitance miss, and two slew misses on
one net (u_slice0/u_front.u_ich/_13150_, an o21ai_0 that drives
_13165_ over net _04193_: 1.52 ns against 1.49 and 1.50). The same
script with the sign-off command's own extraction (ss_100C_1v60 and
ff_n40C_1v95) read setup +0.258 ns, hold +0.060 ns and no slew or
capacitance miss, and the command's electrical check passed (section
6). The fix stage's own extraction of round 1's result had read no slew
miss either, and round 2 did not touch that net; so the miss is the
flow's final extraction's reading of a net at the limit, which the fix
stage keeps no margin from (section 7).

The layout picture doc/layout.png is made from this database (`make
layout-image`).

5 The project's own checks
==========================

The project's own checks ran beside the sign-off command with 3
threads (`make clock-report`, `check-spares`, `check-idle-power`,
`check-scan-shift` on the final database, `check-floorplan` and
`check-reset-x`, as `make signoff` runs them after the command).

Table 2. Own checks on run 25's final database

============================= ==================================================== =======
Check                         Figure                                               Result
============================= ==================================================== =======
Clock report, clk_core, ss    2.825 to 3.687 ns, skew 0.862 ns (func and shift);   FAIL
                              earliest slice 1 line buffer 0's SRAM, latest
                              spare_071_flop
Clock report, clk_core, ff    1.112 to 1.485 ns, skew 0.373 ns                     pass
Clock report, clk_axi, ss     3.512 to 3.556 ns, skew 0.044 ns                     FAIL
                              (insertion)
Clock gates                   0.504 ns at ss, 0.224 ns at ff from the pin          pass
Spares                        2.13% of 945,018 um2 in 198 full clusters; spread    FAIL
                              313 um for a pitch of 111 um at (2170, 2270) um;
                              19 spare flops on leaves without functional flops
                              (first spare_006_flop); all 200 on the 8 chains
Idle power                    7.6% at ss_100C_1v60 (6.780 of 89.444 mW at 248.8    pass
                              Mpixel/s), 7.0% at tt_025C_1v80 (7.837 of 112.452
                              mW), SRAM power excluded
Scan shift                    every chain flushed: 8 chains of 65 bits checked,    pass
                              1,270 shift cycles
Placement check               14 of 14 in func mode (utilization 46.1% at          pass
                              1.593:1), 2 of 2 in shift mode
Four-state reset              44 samples over 44 clk_core cycles                   pass
============================= ==================================================== =======

Against run 24 (2.827 to 3.918 ns, skew 1.091 ns), the insertion delay
is 0.23 ns lower and the skew 0.23 ns lower; both still miss. Run 25
differs from run 24 in its tree step too (met3 estimate, clean build),
and how much of the change is the balance's alone was not measured on
one extraction. The two extractions differ by themselves: round 1's
routed result read 2.975 to 3.812 ns on the fix stage's extraction
(section 3) and the final database 2.825 to 3.687 ns on the flow's. Without the two line buffer SRAMs that the fix stage clocks
early for their read paths, round 1's routed result read 0.576 ns of
skew (section 3).

6 Sign-off
==========

`make signoff` ran `signoff run signoff/vce_top.toml -j 14 --record`
(signoff 1.6d) after finishing. It ended SIGNOFF OPEN (not signed off):
28 groups passed, sdc open, and frozen, rebuilt, levels, faults and
record not applicable. The layout checks ended after this record was
first written; the figures below are from the command's output of the
same make call.

Table 3. Sign-off groups

=========== ======= ===========================================================
Group       Items   Figures
=========== ======= ===========================================================
lock        2       the lock matches
design      14
size        2
structure   7
bench       16
equiv       6
coverage    7
crossings   4
mutants     2
gatesim     24
placement   4
antenna     1
grid        7
parasitics  3
electrical  19      no slew, capacitance or fanout miss
slack       45      setup +0.258 ns at ss_100C_1v60 (func: slice 1 line buffer
                    3's SRAM to u_pred word[3][13]), hold +0.060 ns at
                    ff_n40C_1v95 (func and shift: u_slice0 u_pred word[3][21]
                    to word[2][27]), TNS 0
macros      7
corners     12
power       4       229.6 mW (SRAM power as the limits state it: estimate)
constrained 19
clocks      13      no clock pin over 150 ps at the typical corner, port
                    register skew met
rtl         6
ir          2       worst static drop 1.21 mV (0.07%) on VDD, 1.54 mV
                    (0.09%) on VSS (SRAM currents: estimate)
routing     6       3,101 s into the command
lvs         10      3,424 s; the SRAMs are black boxes
drc         3       the kit's deck clean in 5,416 s; density not checked,
                    the SRAMs are black boxes
goals       1
sdc         18/21   OPEN: the three rows of signoff/pending
=========== ======= ===========================================================

The sdc group's three open items are the three rows of signoff/pending
that the limits give no port budget for (scan_in in func mode, the
functional ports in shift mode), as in run 24. runs/signoff.csv holds
the figures that --record wrote for run 25 (cell area 962,802 um2, wire
length 6.39 m, 42,204 timed endpoints, 3,038 excepted).

7 Left open
===========

* Clock insertion delay (3.687 ns for clk_core, 3.556 ns for clk_axi)
  and skew (0.862 ns) still miss. The branch that sets the balance's top
  has no balance stage left to take out, and the earliest sinks are
  line buffer SRAMs that the fix stage clocks early for their read
  paths (useful skew), so a lower skew over every sink would cost those
  paths their margin.
* The fix stage keeps no margin from the slew limit: the flow's final
  extraction read 1.52 ns against 1.49 at one o21ai_0 output that the
  stage's and the sign-off command's extractions read within the limit.
* Round 2 sized for the setup margin of 0.3 ns (setup +0.171 ns before)
  and routed 48 nets again; it changed no clock.
* Spares: spread (313 um) and 19 spare flops on clock nets without
  functional flops, as in run 24 (signoff/pending).
* The SRAM output buffer put four buf_4 in a row on one pin (section
  "How it was run"); commit 066a86c buffers once, and is not run.
* The clean build ran with 6 threads up to the ECO stage and 12 or 14
  after it, so a rebuild at another thread count may differ in detail.
