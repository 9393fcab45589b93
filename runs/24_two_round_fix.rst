.. ----------------------------------------------------------------------
.. 24_two_round_fix.rst
.. Fix stage in two rounds on run 22's ECO database, and sign-off
.. ----------------------------------------------------------------------

===========================================================
Run 24: two-round fix stage on run 22's ECO database
===========================================================

Run 24 is run 22 (runs/22_reroute_eco.rst) up to and including its ECO
stage, followed by the fix stage of commit 1b46673 (`make fix`,
flow/scripts/eco_fix.tcl, now in two rounds), finishing and `make
signoff`. Nothing before the fix stage was run again: its input
5_5_eco.odb is run 22's ECO result, as in run 23.

How it was run, plainly:

* A clone of 1b46673 with a copy of run 22's build tree ran
  `make -o build/flow/stamps/eco.done fix NUM_CORES=8`, so that make
  took the ECO stage as done, and then `make -o
  build/flow/stamps/eco.done signoff NUM_CORES=9` (finishing, the
  `signoff` command with --record, the project's own checks). Both
  fix rounds ran in that make call, with 8 threads throughout.
* As for run 23, run 22's tree step used commit 7f5e22e's post_cts.tcl
  (clock wires estimated as met4), which d207104 took out again; the
  checkout carried that file uncommitted. A clean build of 1b46673
  builds the tree with the platform's met3 values.
* The first sign-off run (from `make signoff`, 9 threads) had no copy
  of the lock beside the checkout, so its lock check read N/A; its
  verdict was SIGNOFF FAIL only because the pending rows for slack,
  clocks and electrical no longer had anything under them (section 5).
  It was stopped during the DRC deck, the three rows were taken out
  (commit f9f7d93), and `signoff run signoff/vce_top.toml -j 9
  --record` ran again in full, with the lock beside the checkout. The
  project's own checks ran beside it, as `make signoff` runs them after
  the command, with 3 threads.
* A clean build of the same commit from synthesis ran beside it with 6
  threads; it had not reached the fix stage when this record was
  written, and is not part of run 24.

1 Changes from run 23
=====================

Table 1. Fix stage changes and their reasons

============================================ ============================================ ===============================================
Change (commit 1b46673)                      Reason (run 23)                              Run 24
============================================ ============================================ ===============================================
Every cell that is neither new nor changed   Legalization moved the neighbours of the new 354 nets routed again in round 1 (304 had
is LOCKED while the placer legalizes, and    clock buffers and sized cells: 1,183 nets    wires), 64 in round 2; largest displacement
PLACED again after it                        lost their wires, and five came back over    of a new or sized cell 52.1 um in round 1 and
                                             their capacitance limit (u_slice1/u_front.   23.4 um in round 2
                                             u_pred/place22493: 0.117 pF extracted
                                             before, 0.202 pF after)
Drivers of nets over a slew or capacitance   The capacitance limit of those nets is the   Round 1 found none on the ECO's extraction,
limit sized one step up per pass, up to      driver's own (198.7 fF for a buf_2 in        round 2 none on round 1's; a trial on run 23's
four passes; a buf_4 takes the further half  Liberty at ss_100C_1v60); the SDC sets no    routed result sized the four buf_2 drivers to
of the loads where no larger size exists     capacitance limit                            buf_4 and split the net of the o21ai_4
                                                                                          u_slice1/u_front.u_pred/_3675_, after which
                                                                                          the timer read no slew or capacitance miss
                                                                                          (the new net still without wire)
Far sinks with no leaf near: the clkbuf_16   spare_006_flop on a clkbuf_16 beside its     10 far spare flops behind 10 clkbuf_8 beside
beside their leaf buffer drives a clkbuf_8   leaf buffer, 664 um away: 171.61 ps at       them, fed by 7 clkbuf_16 beside their leaf
beside each group of them                    tt_025C_1v80 against 150 ps                  buffers
A second round on the extraction of the      The nets routed again in round 1 are known   Round 2 sized 19 cells for setup and added 2
first round's routed database: sizing for    only once extracted; run 23 lost 0.10 ns of  hold buffers; nothing for slew or capacitance
slew, capacitance, setup and hold, and a     setup from the fix script's view to the
route of the touched nets; no database where routed result
it changes nothing
============================================ ============================================ ===============================================

2 Fix stage
===========

Round 1 (5_6_fix.log; extraction of 5_5_eco.odb 4 minutes, the fix
script 5 minutes) read the same as run 23::

    FIX round 1, extracted: setup -0.225 ns (TNS -0.44), hold 0.085 ns, 0 slew and 0 capacitance violations
    FIX round 1, extracted: clock pin slew up to 0.724 ns, 203 pins over 0.19 ns; clk_core mean 3.546, port registers 2.834 to 4.026; clk_axi mean 3.579, port registers 3.550 to 3.599

and made the clock changes of run 23 (21 clkbuf_8 delay stages ahead of
13 leaves; clk_balance27663 off line buffer 1 of slice 0; 115 sinks to
nearer leaves or copies of a near leaf's buffer; 11 leaf buffers to
clkbuf_16), with the far spares now behind buffers beside them (26 new
clock buffers in all, against 16), no electrical sizing, 58 cells sized
up for setup (+0.172 ns on the script's view, in which the changed nets
have no wire) and 3 hold buffers. 104,159 cells were held in place
while the new and sized cells were legalized; 354 nets were routed
again. Detailed routing (8 threads, 38 minutes): 6,424 violations after
the first pass and none after the eighth, then one antenna round (13
nets, 15 diodes) with a route of five passes, and no antenna violation
at the end.

Round 2 (5_8_fix2.log) on round 1's routed result::

    FIX round 2, extracted: setup 0.137 ns (TNS 0.00), hold 0.032 ns, 0 slew and 0 capacitance violations
    FIX round 2, extracted: clock pin slew up to 0.189 ns, 0 pins over 0.19 ns; clk_core mean 3.551, port registers 3.134 to 4.026; clk_axi mean 3.579, port registers 3.550 to 3.599

It sized 19 cells up for the setup margin of 0.3 ns, added 2 hold
buffers for the hold margin of 0.05 ns, and routed 64 nets again
(25 minutes: none after seven passes, then one antenna round, one
diode, none at the end).

3 Final database
================

OpenSTA on 6_final.odb with the flow's 6_final.spef at both corners (the
flow's SDC, propagated clocks; a scratch session, as for runs 22 and 23)
read::

    FINAL: setup 0.280 (TNS 0.00) hold 0.086 slew 0 cap 0

A fresh OpenRCX extraction of 5_route.odb in a scratch session (maximum
rules at ss_100C_1v60, nominal at tt_025C_1v80) read setup +0.23 ns at
ss_100C_1v60 and no clock pin over 150 ps at tt_025C_1v80 (worst
121.7 ps).

4 Own checks
============

scripts/clock_report.tcl on the final database with the flow's
extracted parasitics::

    func   clk_axi   slow       107     3.512     3.556   0.044    FAIL
    func   clk_core  fast      9545     1.123     1.569   0.446    pass
    func   clk_core  slow      9545     2.827     3.918   1.091    FAIL
    shift  clk_scan  slow      9652     2.827     3.918   1.091    FAIL

The earliest clk_core sink is a spare flop (spare_140_flop), the latest
a packetizer register (u_pktz/last_line) in func mode and
spare_023_flop, behind its two far-sink buffers, in shift mode. The
clock gates are reached at 0.519 ns.

* scan shift: pass, 8 chains of 1,205 flops, 1,270 shift cycles;
* spares: share 2.13% pass; spread fail (313 um for a pitch of 111 um,
  as in runs 21 to 23); flop clocks fail, 20 spare flops on clock nets
  without functional flops, first spare_007_flop (run 23: 20); every
  other rule passes;
* idle power: pass, 6.415 of 88.905 mW (7.2%) at ss_100C_1v60 and 7.383
  of 111.783 mW (6.6%) at tt_025C_1v80, scaled to 248.8 Mpixel/s,
  extracted parasitics, SRAM power excluded;
* placement check, both modes: pass (46.1% at placement, 927,734 um2 of
  cells, eight chains of 1,205 flops, port registers within 149 um);
* four-state reset simulation: pass, 44 samples.

5 Sign-off
==========

The first run of the command (stopped) read, among the checks it had
finished::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row vce_top:electrical: remove the row
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row vce_top:slack: remove the row
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row vce_top:clocks: remove the row

Its timing reports held no setup, hold, recovery, removal or pulse width
miss at any corner in either mode, and no slew or capacitance miss
outside the SRAM pins that [[timing.macro_pin]] lists. The second run,
with those rows out, ended with::

    SIGNOFF OPEN vce_top (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

* pass: lock, design, size, structure, bench, equivalence, coverage,
  mutants, crossings, gate simulation, antenna, placement, power, grid,
  macros, parasitics, corners, IR drop, RTL match, exceptions,
  constraints, electrical, slack, clocks, routing (3,463 s), LVS (3,942
  s; 736,750 instances, 99,790 nets, 390 ports) and the DRC deck (236
  KLayout rules, 6,555 s); IR drop 0.075% on VDD and 0.086% on VSS;
* slack: setup +0.227 ns at ss_100C_1v60 in func mode (u_slice1
  u_ich, take_recent[0] to level[1][0]), hold +0.104 ns at
  ff_n40C_1v95, in both modes (run 23: -0.060 ns and +0.044 ns);
* clocks: no clock pin over 150 ps at tt_025C_1v80 (worst 121.7 ps,
  spare_063_flop; run 23: 171.61 ps at spare_006_flop); port register
  skew 0.453 ns against 0.5 at ss_100C_1v60;
* electrical: no slew, capacitance or fanout miss at any corner (the 220
  SRAM pins that [[timing.macro_pin]] lists held to the SDC's limits);
* sdc, open: the three rows of runs 21 to 23 (the limits give no port
  budget for scan_in in func mode or for the functional ports in shift
  mode).

runs/signoff.csv is the file that --record wrote. The command's own
clock figures: skew 1.049 ns, latency 3.408 ns, clock slew 121.7 ps.


6 Left open
===========

* Clock insertion (3.918 ns) and skew (1.091 ns) over every sink still
  miss the 3.5 ns and 0.6 ns of the project's own check, as in runs 21 to
  23; the earliest sink is a spare flop, the latest a packetizer
  register (func) or a far spare behind the two fix stage buffers
  (shift). The tree's structure sets them (doc/floorplan.rst, section
  6), and the fix stage does not change it.
* 20 spare flops sit on clock nets without functional flops. The spare
  grid reaches the north and south die edges, where only port and
  long-wire repair buffers lie, and spares there are 294 to 871 um from
  the nearest leaf of their gate; the clock pin slew limit and the spare
  clock rule cannot both hold for them. Spare sites on tiles that hold
  flops would serve both; not tried, since it changes placement.
* The spare spread fails at a north-edge tile that holds only a
  long-wire repair buffer placed after the spares.
* Run 24 keeps run 22's tree, built with the met4 clock wire estimate
  that the checkout carried uncommitted; a clean build of 1b46673 builds
  the tree with the platform's met3 values. That clean build, started
  beside run 24 with 6 threads, had reached detailed routing when this
  record was written, and its results are not in this record.
* In round 2 the script found the 64 touched nets already without wires
  when it came to take them off ("wires taken off 0"); the trial on run
  23's routed result took them off 103 of 106 nets. What took the wires
  off first was not traced;
  the sign-off command's routing and LVS checks judge the result
  (section 5).
* Round 2 runs whenever round 1's result misses a margin, not only a
  limit: on run 24 it sized 19 cells and added 2 hold buffers with setup
  already at +0.137 ns and hold at +0.032 ns on its extraction, for a
  detailed route of 25 minutes.
* The sdc items stay open where the limits give no port budget (scan_in
  in func mode, the functional ports in shift mode), and the size is
  more than twice the planned 37,000 cells (signoff/pending).
