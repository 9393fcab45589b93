.. ----------------------------------------------------------------------
.. 28_clock_routes.rst
.. Fix stage trials: clock routes on met3 and met4, region roots out
.. ----------------------------------------------------------------------

=====================================================================
Run 28: clock routes held to met3 and met4, region roots out (trials)
=====================================================================

Run 28 is three trials of the fix stage on run 25's ECO database
(5_5_eco.odb, unchanged), each in a clone of the commit named with a
copy of run 25's build folder, with 7 threads each, side by side. Trial
28b met the clock insertion and skew limits on its final database and
went on to sign-off. None of them is a full flow run of the committed
scripts: eco_detail.tcl, which the ECO stage also runs, changed in
af4a03c, so `make` now runs the ECO stage again, and that has not been
done.

1 Cause
=======

On run 27's final database, extracted with the kit's maximum rules at
ss_100C_1v60, 8,493 of the 9,660 flop and SRAM clock pins were clocked
after 3.5 ns. The branch balance had set its top at the branch with no
balance stage to take out, clk_slice0_spine27329 (latest sink
3.688 ns), and every other branch was brought up to it. Reading the routed clock nets (a scratch
script that is not in the repository) showed that the router had not
kept the tree on met3 and met4, which fastroute.tcl sets for clock
nets: 11 spine nets carried 360 to 850 um of met1. The spine of that
branch, clk_slice0_region27322, had 725 um of met1 among its 1,633 um,
with 0.65 ns of slew at its regional root. Its global route on run
25's ECO stage already ran 780 um on met1, and other spines went to
met1 when antenna repair after detailed routing routed them again
globally (clk_slice0_region27321: 55 um of met1 in the ECO's global
route, 711 um after its antenna rounds). A full global route of run
25's tree database (4_cts.odb) with the flow's settings put over
100 um of met1 and met2 on 33 tree nets.

2 Trials
========

The trials are given in table 1.

Table 1. Fix stage trials on run 25's ECO database

===== ================ =================================================
Trial Commits          Change
===== ================ =================================================
28a   6b0b019          tree nets whose global routes run on met1 or
                       met2 lose their wires and get their routes moved
                       up to met3 and met4 (clock_guides.tcl); second
                       round's balance on (FIX_BALANCE_ROUND2=1)
28b   6b0b019, then    as 28a with the region roots out of the slowest
      af4a03c for      branches (FIX_ROOT_BYPASS=1); its second round
      round 2          was run by hand at af4a03c with a balance window
                       of 0.4 ns (FIX_BALANCE_WINDOW=0.4)
28c   af4a03c          as 28b, with the window in both rounds and the
                       routes of tree nets that antenna repair routes
                       again also moved up (eco_detail.tcl); these are
                       the defaults of b2d2e98
===== ================ =================================================

Trial 28a moved 82 tree nets' global routes up (17,188 um on met1 and
met2 before). On its first round's routed result clk_slice0_region27322
had 2 um of met1, but its branch's latest sink came only 0.034 ns
earlier (3.654 ns), since the spine driver took 0.08 ns more: the
delay is the buf_16 driving 0.34 pF at the slow corner, far more than
the wire's resistance. clk_slice0_region27321 went back to 390 um of
met1 in the antenna round. Its second round, balancing every branch as
late as it could go, set the top at a far spare's branch (3.832 ns,
fix_clkbuf_10, made by round 1's leaf fixes) and added 61 stages to 59
branches, so it was stopped::

    FIX: branch balance over 138 branches, top 3.832 ns, set by fix_clkbuf_10
    FIX: 59 branches moved, 1 stages out, 61 in; branch sinks expected from 3.181 to 3.827 ns

Trial 28b's first round took the roots out of 29 branches (as run 26)
and 155 balance stages with them, and moved 80 tree nets' routes up
(27,503 um)::

    FIX: region roots: 96 branches can lose theirs; 29 taken out, top expected 3.148 ns (latest sink on a branch kept or unmovable: 3.093 ns)
    FIX: 93 branches moved, 155 stages out, 5 in; branch sinks expected from 2.876 to 3.657 ns
    FIX: wires taken off 37 of 68 clock tree nets routed on met1 and met2
    FIX: global routes of 80 clock tree nets moved up from met1 and met2 (27503 um) to met3 and met4

Detailed routing of its 1,253 nets took 27 passes in all, with two
antenna rounds (49 nets and 69 diodes, then 3 nets), and the merged spines stayed on
met3 and met4 except the slice 0 rate buffer's SRAM spine (1,369 um of
met1 after antenna repair). Extracted, its sinks lay from 2.77 to
3.71 ns: the bypassed branch clk_slice0_spine27329 came out at 3.444 ns
against 3.144 ns expected, and branches that had kept two balance
stages were the latest. Setup read -0.348 ns (TNS -3.41).

The second round balanced again on that extraction with the window,
took 10 stages out of late branches and put 53 in ahead of early ones,
sized for setup and routed its 169 nets and the SRAM spine again (14
passes, one antenna round of 2 nets)::

    FIX round 2, extracted: setup -0.348 ns (TNS -3.41), hold 0.037 ns, 2 slew and 1 capacitance violations
    FIX: branch balance over 139 branches, top 3.485 ns, set by u_slice0/u_ratebuf.u_ram/clk_slice0_sram27330
    FIX: 61 branches moved, 10 stages out, 53 in; branch sinks expected from 2.952 to 3.480 ns
    FIX after hold repair: setup 0.217 ns (TNS 0.00), hold 0.076 ns, 0 slew and 0 capacitance violations

Trial 28c was still in its first round's detailed routing when this
record was written (it ran at a lower priority beside the sign-off of
28b, and its 1,253 nets still had 2,948 violations after 2 h 15 min), so
it has no figures here.

3 Trial 28b's final database
============================

The clock report with the kit's maximum and minimum extraction rules
(6_final_rc_slow.spef and 6_final_rc_fast.spef), in both modes::

    func   clk_axi   slow       107     3.156     3.204   0.048    pass
    func   clk_core  fast      9545     1.065     1.268   0.203    pass
    func   clk_core  slow      9545     2.950     3.466   0.516    pass
    shift  clk_scan  slow      9652     2.950     3.466   0.516    pass

The earliest sink is slice 0 line buffer 1's SRAM, clocked early for its
read paths, and the latest u_slice0/u_ec/stage[13][13]. The clock tree's
nets other than leaves carry 4.0 mm of met1 and 7.1 mm of met2 (run 27:
13.9 and 12.7 mm) beside 124.9 mm of met3 and 77.3 mm of met4.

Table 2. Own checks, run 27 against trial 28b

=================== ============================== ==============================
Check               Run 27                         Trial 28b
=================== ============================== ==============================
Clock insertion     3.858 ns (clk_axi 3.598) FAIL  3.466 ns (clk_axi 3.204) pass
Clock skew          0.883 ns FAIL                  0.516 ns pass
Spare share         2.13% pass                     2.14% pass
Spare spread        313 um for 111 um FAIL         313 um for 111 um FAIL
Spare flop clocks   19 FAIL                        19 FAIL
Idle power          7.6% pass                      7.2% pass
Scan shift          pass, 1,270 cycles             pass, 1,270 cycles
Placement check     14 and 2 pass                  14 and 2 pass
Four-state reset    pass                           pass
=================== ============================== ==============================

4 Sign-off
==========

`signoff run signoff/vce_top.toml -j 12 --record` (signoff 1.6d) on
trial 28b's final database, beside its own checks and trial 28c.
Table 3 gives its groups.

Table 3. Sign-off groups, trial 28b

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
antenna     1
crossings   4
gatesim     24
mutants     2
grid        7
placement   4
macros      7
electrical  19      no slew, capacitance or fanout miss
parasitics  3
slack       45      setup +0.121 ns at ss_100C_1v60 (func: u_slice0 u_quant
                    unit_s5[2] to left_near[0][61]), hold +0.074 ns at
                    ff_n40C_1v95 (u_slice0 u_rc term_high_carry[5] to
                    term_stuff_sum[6]); run 27: +0.306 and +0.060 ns
corners     12
power       4
rtl         6
clocks      13      no clock pin over 150 ps at the typical corner, port
                    register skew met
exceptions  3
constrained 19
sdc         18/21   OPEN: the three rows of signoff/pending
ir          2       worst static drop 1.49 mV (0.08%) on VDD, 1.54 mV (0.09%)
                    on VSS (SRAM currents: estimate)
routing     6       1,952 s into the command
lvs         10      2,087 s; the SRAMs are black boxes
drc         3       the kit's deck clean in 3,984 s; density not checked, the
                    SRAMs are black boxes
=========== ======= ===========================================================

The verdict is SIGNOFF OPEN (not signed off), as for runs 25 and 27: 28
groups passed, sdc open on its three pending rows, and frozen, rebuilt,
levels, faults and record not applicable. runs/signoff.csv holds the
figures that --record wrote for trial 28b (cell area 961,440 um2, wire
length 6.38 m, 42,204 timed endpoints, 3,038 excepted).

5 Left open
===========

* The committed scripts (b2d2e98) have not been run as a whole flow:
  the ECO stage runs again for the change to eco_detail.tcl, and trial
  28c, the fix stage's defaults on run 25's ECO database, had not
  finished.
* Bypassed branches came out later than the fix stage expected
  (clk_slice0_spine27329's by 0.3 ns; the others were not compared one
  by one); the second round's balance makes up for it, and with a top
  of 3.466 ns the margin to 3.5 ns is 0.034 ns.
* Setup fell from the +0.217 ns that the second round read before its
  routes to +0.121 ns at sign-off; where it was lost was not traced.
* The far spares' clock buffers (the spare flop clock miss) and the
  spare spread miss are as in run 27.
* The router's handling of the clock layers was read off the routed
  nets and one trial global route; why it leaves some clock nets on
  met1 was not traced in its source.
