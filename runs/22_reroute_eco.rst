.. ----------------------------------------------------------------------
.. 22_reroute_eco.rst
.. Full flow with the ECO repaired on global routing and routed again
.. ----------------------------------------------------------------------

=========================================================
Run 22: full flow, ECO on global routing, block rerouted
=========================================================

Run 22 is the whole flow on a clean clone, in a build folder of its
own: `make cts` (eight threads) on commit b27b893 with the tree step of
commit 7f5e22e, `make route` (eight threads) on the same inputs, and
`make signoff NUM_CORES=14` on commit 11f1a35, which ran the ECO stage,
finishing and the sign-off command. It carries, beside run 21's flow:

* spares that no longer take a reset synchronizer's raw reset (commit
  ad15f45), for the crossing check;
* an ECO that no longer buffers below the tree builder's leaves (commit
  3e52572), which had made run 21's insertion 4.245 ns;
* the tree step's balance with clock wires estimated as met4 wires
  (commit 7f5e22e, section 2);
* the ECO stage as a stage of its own (Makefile target `eco`), which now
  moves spare flops off clock leaves of their own, routes the whole
  block again globally, repairs on those estimates and routes the block
  again in detail (commits 2713167 to 11f1a35, section 1).

1 Trials of the ECO on run 21's routed database
================================================

Run 21's ECO repaired on the SPEF of its routed database. The nets that
a repair adds have no parasitics there, so it placed clkbuf_1 and
buf_2 repeaters that drove up to 185 fF of routed wire, and sign-off
read -6.749 ns where the round had read +0.055 ns. Each trial below
ran the ECO script of its commit on a copy of run 21's 5_3_fillcell.odb
(extracted: -0.542 ns, TNS -8.92 ns, 107 slew and 19 capacitance misses
at ss_100C_1v60), in a session of its own.

Table 1. ECO trials on run 21's routed database, slow corner

===== ================================================ ================================================
Trial Order of the round                               Outcome
===== ================================================ ================================================
a     global route (keeps every net's wires),          repair_design stopped: EST-0104 (inconsistent
      estimates from it, scan port edits, repair       parasitics state)
b     scan port edits, fillers removed, then the       estimates read +1.317 ns with no slew miss;
      estimates and repair                             repair_design stopped: RSZ-0074 (no global route
                                                       to a pin)
c     estimates, repair_design with a 600 um wire      898 long wires, 1,034 buffers; setup -0.479 to
      limit                                            -1.231 ns (TNS -187.75) before setup repair;
                                                       stopped by hand
d     estimates, repair without a wire limit, scan     -0.479 (estimates, against -0.542 extracted) to
      edits, legalization with unchanged cells locked, +0.097 ns after repair, -0.129 ns after
      only the changed nets routed again               legalization; routed and extracted: -2.902 ns
                                                       (TNS -225.66), 99 slew and 16 capacitance misses
e     as d, then a second repair and legalization      +0.009 ns after the second repair, +0.007 ns
                                                       after its legalization (estimates); not routed
f     as e, then the whole block routed again globally -0.287 ns (TNS -4.05) with 127 slew misses on
                                                       the new global route; not routed in detail
g     edits, whole block routed again globally, repair -0.920 (TNS -52.62) on the new route, +0.014
      on those estimates, legalization with unchanged  after repair, -0.321 after legalization, +0.097
      cells locked, second repair and legalization     after the second repair, -0.815 ns after its
                                                       legalization; not routed in detail
h     as g, legalization without locks                 -0.340 after legalization, +0.150 after the
                                                       second repair, -0.070 ns (TNS -0.07), 1 slew and
                                                       4 capacitance misses after its legalization; not
                                                       routed in detail
===== ================================================ ================================================

Trial d showed why routing only the changed nets fails: 68 of the
3,257 nets routed again gained over 50 fF. u_quant's net _05141_, 70 um
between its two pins, had 19 fF before and 114 fF after, with guides
of about 760 um, and its a211oi_1 driver reached 5.9 ns of slew; that
path set the -2.902 ns. Global routing of the changed nets alone
around the kept wires (3,041 nets) gave 770,288 um of wire; without the
layer adjustments, 655,072 um, still with detours. The ECO stage of run
22 is trial h with a third round allowed (commit 11f1a35): the
edits, a new global route of the whole block with the flow's antenna
diodes in place, up to three rounds of repair and legalization on its
estimates, then detailed routing of the whole block (eco_detail.tcl).

2 Placement and tree
====================

Synthesis took 7 minutes and global placement 15, as in run 21 (the
RTL, floorplan and placement scripts are unchanged apart from the spare
resets). The tree step took 6 minutes: 141 branch roots, 333 balance
stages (run 21: 351), and 1,312 repeaters on 1,194 nets over 600 um;
its repair ended at -0.03 ns of setup and +0.15 ns of hold with
placement parasitics.

The balance now estimates clock wires as met4 wires. On run 21's tree,
a direct region's spine of about 2.1 mm read 0.355 pF and 0.862 ns from
spine driver to leaf buffer with the platform's met3 values; extracted
on its routed database, 0.229 pF and 0.453 ns. Over the 92 two-pin clock
nets longer than 300 um, extraction gave a median 0.174 fF/um and
0.24 ohm/um of Manhattan length, and the 2.1 mm spines 0.11 to
0.14 fF/um, against met3's 0.215 fF/um and met4's 0.148. The direct
regions had come out 0.47 to 0.63 ns earlier once routed than the
balance had placed them, the regional trees 0.1 to 0.3 ns; that made
port register skew 0.571 ns at sign-off.

scripts/clock_report.tcl, which reads the tree with the platform's
met3 clock values, gave on run 22's tree::

    func   clk_axi   slow       107     3.690     3.725   0.036    FAIL
    func   clk_core  fast      9545     1.278     1.554   0.276    pass
    func   clk_core  slow      9545     3.265     3.843   0.578    FAIL

With met3 values the direct regions read later than the balance set
them, which is the intent; the routed figures are in section 5.

3 Global and detailed routing
=============================

Global routing took 33 minutes and ended with no overflow after 24
extra iterations (met1 32.2%, met2 25.2%, met3 30.1%, met4 12.1%). Its
repair went from -1.429 ns (2,163 endpoints) to -0.197 ns (six
endpoints, TNS -0.3 ns), with 36 hold buffers. Five antenna rounds added
5,550 diodes and left 3 pin violations; the estimates then read
-1.31 ns (TNS -33.32 ns), hold +0.12 ns.

Detailed routing ran on eight threads, beside a CI run for part of the
time, and reached no violation after 14 passes: 71,139, 32,965,
29,828, 4,472, 380, 125, 66, 36, 35, 35, 13, 10, 10 and 0. Three antenna
rounds followed (136 nets and 228 diodes, then 5 and 5, then none),
each with another detailed route. The step took 103 minutes.

4 ECO stage
===========

Extracted at both corners, the routed database read::

    ECO extracted: setup -0.439 ns (TNS -6.76), hold 0.081 ns, 171 slew and 18 capacitance violations

so the global route estimate after antenna repair (-1.31 ns) was
0.87 ns more pessimistic than extraction here, where run 21's was
0.06 ns more optimistic. The round then moved 8 spare flops onto
functional leaves (5 kept: no functional flop behind the same gate
within 200 um, the nearest 635 to 1,130 um away) and removed 7 clock
buffers left idle, took the wires off 94,982 nets and routed the block
again globally (6 minutes)::

    ECO global route estimate: setup -0.819 ns (TNS -69.96), hold 0.127 ns, 152 slew and 31 capacitance violations
    ECO after repair_design: setup -0.351 ns (TNS -42.22), hold 0.127 ns, 0 slew and 0 capacitance violations
    ECO after setup repair: setup 0.093 ns (TNS 0.00), hold 0.127 ns, 0 slew and 0 capacitance violations
    ECO after legalization: setup -0.529 ns (TNS -5.54), hold 0.127 ns, 30 slew and 8 capacitance violations
    ECO after repair round 2: setup 0.131 ns (TNS 0.00), hold 0.127 ns, 0 slew and 0 capacitance violations
    ECO after legalization round 2: setup -0.395 ns (TNS -0.76), hold 0.127 ns, 7 slew and 6 capacitance violations
    ECO after repair round 3: setup 0.145 ns (TNS 0.00), hold 0.127 ns, 0 slew and 0 capacitance violations
    ECO after legalization round 3: setup -0.412 ns (TNS -0.44), hold 0.127 ns, 2 slew and 5 capacitance violations

Each legalization cost 0.4 to 0.6 ns again on a few endpoints, so the
rounds converge in TNS but not in the worst path. The repair resized
about 470 cells and added about 255 buffers over the three rounds.

The stage's first detailed routing stopped at once: detailed_route's
own -bottom_routing_layer, which commit e0567a0 had added, stops with
DRT-0509 in this OpenROAD. Commit 2e0b566 sets the layers by
set_routing_layers instead, and eco_detail.tcl was then run by hand on
the same 5_4_eco_grt.odb, with the stage's stamps written as make
writes them, before `make signoff` went on; extraction and the round
itself were not run again, since their scripts did not change.

Detailed routing of the whole block (fourteen threads) reached no
violation after 11 passes: 70,371, 32,799, 30,291, 4,679, 758, 195, 68,
9, 6, 6 and 0. Antenna repair then found 567 nets and added 1,082
diodes, since the ECO's global route had no antenna repair of its own;
the route after it took 9 passes (27,207 to 0), a second round found 25
nets (53 diodes) and its route 7 passes, and the last check found none.
The ECO stage took about 110 minutes: extraction 3, the round 24 and
detailed routing with antenna repair 79.

5 Final database
================

Finishing (fill, the final report with OpenRCX, GDS) took 8 minutes.
OpenSTA on 6_final.odb with the flow's 6_final.spef at both corners
(the flow's SDC, propagated clocks) read::

    FINAL: setup -0.156 (TNS -0.20) hold 0.063 slew 0 cap 0

against run 21's -6.749 ns at sign-off. Two endpoints miss: the worst
is a falling-edge read of u_slice0's line buffer 1 into
u_pred/above_right_s4[20], through eleven clkbuf_2 and buf_4 repeaters
on the route from the macro to the logic (-0.156 ns); the other a
rate-control path into u_quant (-0.044 ns). These are the flow's own
parasitics, not the sign-off command's.

scripts/clock_report.tcl on the final database with extracted
parasitics::

    func   clk_axi   slow       107     3.512     3.556   0.044    FAIL
    func   clk_core  fast      9545     1.076     1.636   0.560    pass
    func   clk_core  slow      9545     2.722     3.922   1.199    FAIL

The earliest clk_core sink is a pixel port register of a direct region,
u_pwr_ctrl/in_data1[0], at 2.722 ns (run 21: 2.807 ns), and the latest
a rate buffer capture register of slice 1 at 3.922 ns. The met4
estimate for clock wires did not bring the direct regions later: their
estimates before balance hardly moved (mean 2.844 ns over 32 direct
branches, against 2.850 in run 21), while the balance target fell from
3.708 to 3.578 ns. The setting was taken out again after this run
(commit named in runs/README.rst); why the direct regions come out
0.7 ns earlier than their estimate is not yet found.

6 Sign-off
==========

`make signoff NUM_CORES=14` ran the `signoff` command with --record on
the final database (about 90 minutes, 75 of them in the DRC deck), then
the project's own checks. The command ended with::

    SIGNOFF FAIL vce_top (not signed off): 24 passed; failed: crossings, electrical, record; open: slack, clocks, sdc; not applicable: frozen, rebuilt, levels, faults

* pass: lock, design, size, structure, bench, equivalence, coverage,
  mutants, gate simulation, placement, grid, antenna, power, macros,
  parasitics, corners, IR drop (0.075% on VDD, 0.086% on VSS), RTL
  match, exceptions, constraints, routing, LVS and the DRC deck (236
  rules, 4,481 s);
* crossings, electrical and record: every item passes, and each fails
  only because signoff/pending still held a row for it (run 21's three
  spare flops on the raw reset, its 605 slew and 68 capacitance misses,
  and the missing record); the rows are removed, and runs/signoff.csv is
  the file that --record wrote;
* slack: setup -0.225 ns at ss_100C_1v60 in func mode, 3 of 19,465
  endpoints, -0.439 ns in all, worst u_slice0's line buffer 1 dout0[20]
  to u_pred/above_right_s4[20]; hold met at every corner in both modes
  (+0.085 ns);
* clocks: clock pin slew at tt_025C_1v80 up to 486.67 ps at 115 of 9,641
  pins in both modes, worst u_slice1/u_ratebuf.capture_word[19], whose
  leaf buffer clkbuf_2_0__f_clk_slice1_region27229 drives 0.347 pF to
  nine sinks (slew 0.234 ns at the buffer, 0.440 ns at the far pin with
  the flow's extraction); port register skew 0.678 ns at ss_100C_1v60
  against 0.5 (18 of 403, earliest the pixel port register
  u_pwr_ctrl/in_data1[0] at 2.699 ns, mean 3.377 ns);
* sdc: the three rows of run 21 (the limits give no port budget for
  scan_in in func mode or for the functional ports in shift mode).

Run 21's ECO had buffered this leaf's far sinks below the leaf (one of
its five clock buffers), which made them the latest sinks at 4.245 ns;
commit 3e52572 stopped that, and the slew of the long leaf is what is
left. A tree whose leaves span less (the tree builder's sink clustering
diameter) is the next change to try.

7 Own checks
============

On run 22's final database, from the same `make signoff`:

* placement check, both modes: pass (46.1% at 1.593:1, 927,734 um2 of
  cells, eight chains of 1,205 flops, port registers within 149 um);
* four-state reset simulation: pass;
* clock report, extracted: clk_core 2.722 to 3.922 ns (skew 1.199 ns),
  clk_axi 3.512 to 3.556 ns at ss_100C_1v60: fail (section 5);
* scan shift: pass, 8 chains, 1,270 shift cycles;
* spares: share 2.14% pass; spread fail (313 um for a pitch of 111 um);
  flop clocks fail, 5 spare flops on leaves without functional flops;
  every other rule passes;
* idle power: pass, 6.248 of 88.784 mW (7.0%) at ss_100C_1v60 and 7.181
  of 111.648 mW (6.4%) at tt_025C_1v80, scaled to 248.8 Mpixel/s,
  extracted parasitics, SRAM power excluded.

`make signoff` therefore ended with an error, as it must while any
check misses.
