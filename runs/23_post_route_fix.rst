.. ----------------------------------------------------------------------
.. 23_post_route_fix.rst
.. Fix stage on the ECO's routed database, and sign-off
.. ----------------------------------------------------------------------

===========================================================
Run 23: fix stage on run 22's routed database, sign-off
===========================================================

Run 23 is run 22 (runs/22_reroute_eco.rst) up to and including its ECO
stage, followed by the new fix stage (`make fix`,
flow/scripts/eco_fix.tcl, commit acef97a), finishing and `make signoff
NUM_CORES=14`. Nothing before the fix stage was run again: the ECO
stage's output 5_route.odb of run 22 is the fix stage's input
5_5_eco.odb, as the eco target now copies it.

How it was run, plainly:

* The fix stage's scripts were tried on a copy of run 22's ECO
  database in a scratch build (section 1). The last trial ran exactly
  the files of commit acef97a (compared byte for byte), with 8 threads
  for the fix script (`make fix NUM_CORES=14` would give it 14; whether
  its sizing repeats exactly at another count was not tried) and 14 for
  detailed routing.
* Its outputs (the two SPEF files, 5_6_fix_grt.odb, 5_route.odb, logs
  and reports) were copied into run 22's build, the eco and fix stamps
  were renewed by hand (eco_extract.tcl and eco_detail.tcl changed in
  acef97a only by overrides whose defaults are the old names, so the
  ECO stage was not run again), and `make signoff NUM_CORES=14` then ran
  finishing, the `signoff` command with --record and the project's own
  checks.
* Run 22's tree step used commit 7f5e22e's post_cts.tcl (clock wires
  estimated as met4), which d207104 took out again. So that make would
  not build the tree again, the run's checkout carried that file as run
  22 used it, uncommitted. A clean build of acef97a builds the tree with
  the platform's met3 values, as run 21 did.

1 Trials of the fix stage on run 22's ECO database
==================================================

Each trial ran the fix script on 5_5_eco.odb (run 22's routed ECO
result, whose extraction reads -0.225 ns at ss_100C_1v60 with the kit's
maximum OpenRCX rules, as sign-off did) and routed its changes in
detail. The routed result was then extracted in a scratch OpenSTA
session at each corner (maximum rules at ss_100C_1v60, nominal at
tt_025C_1v80, minimum at ff_n40C_1v95, the flow's SDC, propagated
clocks). That session reproduced run 22's sign-off figures on the ECO
database: setup -0.23 ns (TNS -0.44) and 115 clock pins over 150 ps at
tt_025C_1v80, worst 0.487 ns.

Table 1. Fix stage trials, routed and extracted

===== ============================================ ==================================================
Trial Clock leaf fix                               Outcome
===== ============================================ ==================================================
a     each slow leaf's sinks split in clusters     tt: 29 pins over 150 ps (worst 0.368 ns); ss:
      (k-means); each further cluster on a copy    setup -0.22 ns (TNS -2.28) at slice 1's u_ec;
      of the leaf buffer at its centre, fed from   ff: hold -0.04 ns; latest sink 4.810 ns. The
      the leaf's input net                         copies hung 450 to 2,400 um from their feed
                                                   (1.36 ns of input slew on region 27229, whose
                                                   capture registers came 0.9 ns later); the leaf
                                                   kept its old wire out to where its sinks had
                                                   been, with the diodes there (0.369 pF for three
                                                   sinks within 108 um), since the change list
                                                   missed nets whose pins changed on cells that
                                                   did not move
b     sinks over 120 um from their leaf buffer to  tt: 11 pins over (worst 0.424 ns, slice 1
      the nearest leaf behind the same gate within capture registers on a branch buffer 450 um
      150 um with load under 0.10 pF; else to a    from them); ss: setup -0.129 ns at one
      copy of the nearest leaf within 250 um; else endpoint (line buffer 1 dout0[29] through ten
      to a clkbuf_16 beside their own leaf buffer  repeaters); ff: hold met; latest sink
      (one stage more); diodes follow their sink;  4.380 ns. Its change list missed nets whose
      slow leaf buffers to clkbuf_16               pins changed on cells that did not move
c     as b, and: no flop joins an SRAM leaf, but   tt: 1 pin over (spare_006_flop, 0.172 ns, on a
      far sinks with no flop leaf within 250 um    branch buffer 664 um from it); ss: setup
      join a copy of a near SRAM leaf buffer       -0.06 ns at one endpoint (line buffer 1
      (within 450 um); a balance stage off the     dout0[29]); ff: hold +0.04 ns; sinks 2.936 to
      clock of line buffer 1 of slice 0; sizing    4.045 ns; port registers 3.134 to 4.037 ns
      margin 0.3 ns; nets whose pins changed       against a mean of 3.555 ns (run 22: 2.834 to
      routed again (commit acef97a)                4.026 ns)
===== ============================================ ==================================================

Every trial also put 21 clkbuf_8 stages ahead of the 13 leaves whose
port registers arrived more than 0.3 ns before the mean (the pixel
port registers of the direct regions and of one region of u_pwr_ctrl).

2 Fix stage (trial c)
=====================

The fix script (about 3.5 minutes, 8 threads) read::

    FIX extracted: setup -0.225 ns (TNS -0.44), hold 0.085 ns, 0 slew and 0 capacitance violations
    FIX extracted: clock pin slew up to 0.724 ns, 203 pins over 0.19 ns; clk_core mean 3.546, port registers 2.834 to 4.026; clk_axi mean 3.579, port registers 3.550 to 3.599

and then made these changes:

* 21 clkbuf_8 delay stages ahead of 13 leaves with early port registers;
* u_slice0/u_front.u_pred/u_linebuf_1/clk_balance27663 taken off the
  clock branch of that line buffer (read slack -0.225 ns, inputs
  +2.819 ns);
* 115 sinks of slow leaves moved to nearer leaves or to copies of a
  near leaf's buffer: among them nine slice 1 rate-buffer capture
  registers, read_addr[0] and spare_030_flop to a copy of the rate
  buffer SRAM's leaf buffer, and three spare flops to copies of line
  buffer SRAM leaves; 10 far spare flops onto 7 branch buffers; 16 new
  clock buffers in all; 11 leaf buffers from clkbuf_8 to clkbuf_16;
* 58 cells sized up for setup (margin 0.3 ns; the repair stopped at
  +0.172 ns on the timer's view, in which the changed clock nets have no
  wire), 2 hold buffers;
* legalization, and new global routes for 1,183 nets (1,144 had wires).

Detailed routing (14 threads) took 48 minutes: 19,092 violations after
the first pass and none after the tenth, then three antenna rounds (33,
3 and 1 nets) with a route of four to seven passes each, and no antenna
violation at the end.

3 Final database
================

Finishing (fill, the final report with OpenRCX, GDS) took 8 minutes.
OpenSTA on 6_final.odb with the flow's 6_final.spef at both corners
(the flow's SDC, propagated clocks; a scratch session, as for run 22)
read::

    FINAL: setup -0.043 (TNS -0.04) hold 0.027 slew 29 cap 3

The one setup miss is line buffer 1's read of bit 29 into
u_pred/above_right_s4[29]. The slew and capacitance misses are new:
three nets driven by placement repair buffers (place22493, place22514,
place24532), which the fix stage routed again around the kept wires,
now carry 0.21 to 0.23 pF against the 0.1987 pF that Liberty allows a
buf_2 at ss_100C_1v60 (the SDC sets no capacitance limit), and their
loads up to 1.66 ns of slew. The fix stage sizes only for setup and
has no slew or capacitance repair; its extraction before the changes
read no such miss.

scripts/clock_report.tcl on the final database with extracted
parasitics (func mode)::

    func   clk_axi   slow       107     3.512     3.556   0.044    FAIL
    func   clk_core  fast      9545     1.125     1.574   0.450    pass
    func   clk_core  slow      9545     2.830     3.922   1.092    FAIL

The earliest clk_core sink is now a spare flop (spare_140_flop,
2.830 ns) and the latest a packetizer register (u_pktz/last_line,
3.922 ns); run 22's were a pixel port register at 2.722 ns and a slice
1 rate-buffer capture register at 3.922 ns. The clock gates are reached
at 0.52 ns.

4 Sign-off
==========

`make signoff NUM_CORES=14` ran finishing, then the `signoff` command
with --record on the final database (about 95 minutes, the DRC deck
94 of them, beside the other checks), then the project's own checks.
The command ended with::

    SIGNOFF FAIL vce_top (not signed off): 25 passed; failed: electrical; open: slack, clocks, sdc; not applicable: frozen, rebuilt, levels, faults, record

* pass: lock, design, size, structure, bench, equivalence, coverage,
  mutants, crossings, gate simulation, antenna, placement, power, grid,
  macros, parasitics, corners, IR drop, RTL match, exceptions,
  constraints, routing (2,506 s), LVS (3,082 s) and the DRC deck (236
  rules, 5,614 s); IR drop 0.075% on VDD and 0.086% on VSS;
* slack: setup -0.060 ns at ss_100C_1v60 in func mode, 1 of 19,465
  endpoints, u_slice0's line buffer 1 dout0[29] to
  u_pred/above_right_s4[29] (run 22: -0.225 ns at 3); hold met at every
  corner in both modes (+0.044 ns at ff_n40C_1v95);
* clocks: port register skew passes, 0.460 ns against 0.5 (run 22:
  0.678 ns);
  clock pin slew at tt_025C_1v80 171.61 ps at 1 of 9,641 pins in both
  modes, spare_006_flop on a clock buffer beside its leaf buffer, 664 um
  from it (run 22: up to 486.67 ps at 115 pins);
* electrical, which passed on run 22: capacitance at ss_100C_1v60 over
  Liberty's 198.7 fF for a buf_2 at 5 driver pins (u_slice1/u_front.u_pred/place22493
  229.5 fF, u_slice1/place22514 229.3, u_slice0/u_front.u_ich/place24532
  213.1, u_slice1/place22506 208.4, and u_slice1/u_front.u_pred/_3675_
  138.8 against its own 137.3), and slew over 1.5 ns at 40 of their
  loads (worst 1.759 ns), in both modes: nets that the fix stage routed
  again around the kept wires;
* sdc: the three rows of runs 21 and 22 (the limits give no port budget
  for scan_in in func mode or for the functional ports in shift mode).

runs/signoff.csv is the file that --record wrote. The command's own
clock figures: skew 1.056 ns, latency 3.409 ns, clock slew 171.61 ps.

5 Own checks
============

On run 23's final database (the same inputs as `make signoff` gives
them; run beside the sign-off command while it ran the DRC deck):

* clock report, extracted: clk_core 2.830 to 3.922 ns (skew 1.092 ns),
  clk_axi 3.512 to 3.556 ns at ss_100C_1v60, in func and shift mode:
  fail (section 3);
* scan shift: pass, 8 chains, 1,270 shift cycles;
* spares: share 2.13% pass; spread fail (313 um for a pitch of 111 um);
  flop clocks fail, 20 spare flops on clock nets without functional
  flops, first spare_007_flop (run 22: 5): ten far spares went to clock
  buffers beside their leaf buffers and three to copies of SRAM leaf
  buffers, for the clock pin slew limit; every other rule passes;
* idle power: pass, 6.366 of 88.918 mW (7.2%) at ss_100C_1v60 and 7.322
  of 111.802 mW (6.5%) at tt_025C_1v80, scaled to 248.8 Mpixel/s,
  extracted parasitics, SRAM power excluded (run 22: 7.0% and 6.4%; the
  fix stage added 37 clock buffers);
* placement check, both modes (from `make signoff`, after the
  command): pass (46.1% at placement, 927,734 um2 of cells, eight chains
  of 1,205 flops, port registers within 149 um);
* four-state reset simulation (from `make signoff`): pass, 44 samples.

6 Left open
===========

* The fix stage's legalization moved neighbours of its new clock
  buffers and sized cells, so 1,183 nets were routed again around the
  kept wires, and five of them came out over the capacitance limit
  (section 4). Placing the new cells in free sites with every other cell
  locked would leave only their own nets to route again; not tried.
* A second round of the fix stage on run 23's routed result was started
  in the scratch build, with a step that sized up the buffer and
  inverter drivers of nets over 0.19 pF or with a load over 1.4 ns on its
  extraction. It read the same five nets, but the step counted
  capacitance over a fixed 0.19 pF as a miss, whatever the driver's own
  limit, so it sized inverters up to inv_16 without end, and the round
  was stopped before routing; it is not in the flow. A check afterwards
  on the same extraction: odb swapMaster of
  u_slice1/u_front.u_pred/place22493 from buf_2 to buf_16 took the worst
  slew on its net from 1.745 to 0.418 ns in the timer, so sizing serves
  the slew misses. (This record first said that the capacitance misses
  need a shorter route or a split net, reading the 198.7 fF as the SDC's;
  it is the buf_2's Liberty limit, and the SDC sets none, so a larger
  driver mends them too: run 24's second fix round did so.)
* spare_006_flop is the one clock pin over the slew limit: no leaf of its
  gate lies within 250 um of it, nor an SRAM leaf within 450 um, and the
  clock buffer beside its leaf buffer drives 664 um of wire to it.
* The spare clock rule now fails for 20 spare flops (run 22: 5): the
  spares that lay far from any leaf got clock buffers of their own.
* Line buffer 1 of slice 0 is now clocked one balance stage earlier than
  the tree step set it; its read of bit 29 still misses by 0.060 ns.
