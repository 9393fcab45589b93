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
NUM_CORES=12` on a clean clone. It reached the end of the ECO stage
(5_5_eco.odb, about 3 h 47 min after its start, stage by stage in table
2), and its fix stage stopped, as section 4 gives. The commits after
0fcd766 change the bench, the project's checks and the documents, and
from bd661bc to 2228be6 the fix stage (flow/scripts/eco_fix.tcl), whose
version of 2228be6 the run used; later commits change that file's
comments only. With each mend pulled into the same clone, `make signoff
NUM_CORES=12` went on from the ECO's database through the fix stage,
finishing and GDS, the sign-off command and the project's checks of the
final database (section 5).

1 Sign-off under the changed limits
===================================

The locked limits now give `cells = 37000`, which the size check holds
to 55,500 cells, and port budgets for the ports that carry no data in a
mode. The sign-off command was run on what exists of this run and on a
placed database of commit ffd29ce (the RTL before the repairs), as
table 1 gives, and on run 29's final database (section 5).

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
Run 29, 6_final.odb and GDS    all                     SIGNOFF FAIL: 27 passed, rtl failed, size
                                                       open (section 5)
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

4 Fix stage
===========

The fix stage (flow/scripts/eco_fix.tcl) read the extraction of
5_5_eco.odb (maximum rules)::

    FIX round 1, extracted: setup -0.184 ns (TNS -0.19), hold 0.074 ns, 21 slew and 5 capacitance violations
    FIX round 1, extracted: clock pin slew up to 0.591 ns, 142 pins over 0.19 ns; clk_core mean 3.639, port registers 3.068 to 3.861; clk_axi mean 3.655, port registers 3.634 to 3.715

Its first round took the region roots out of 15 branches, took 189
balance stages out, moved 57 sinks to nearer leaves and 10 far sinks
onto branch buffers (25 buffers), resized 11 leaf buffers, buffered
three SRAM outputs and sized for slew and setup::

    FIX after hold repair: setup 0.279 ns (TNS 0.00), hold 0.050 ns, 0 slew and 3 capacitance violations

The stage then stopped six times before its routing finished, as the
four items below give; each mend or trial is a commit of its own:

1. As committed at 0fcd766, the global router was started in
   incremental mode before the fixes and followed every change. Its
   route of the changed nets stopped with GRT-0228 ("Horizontal edge
   usage exceeds the maximum allowed. (163, 108) usage=65535"), on a
   met1 edge among u_slice0/u_front.u_ich cells whose nets the setup
   sizing had changed. The cause inside the router was not found. A
   trial on the unfixed 5_5_eco.odb that took a pin off each of the
   same 600 nets and put it back within one incremental session ended
   without error, but (as stop 2 shows) such a mark does not make the
   router route a net again, so that trial says nothing of the cause,
   although bd661bc's message cites it. The router now starts after the
   fixes and legalization, with the removed cells and their nets
   destroyed before it (bd661bc), and the nets that it routes again
   lose their old routes first (stop 2).
2. Started after the fixes, the router routes a net again only where
   its pins moved since it started: it left the touched nets on their
   old routes and 54 new nets with none, and detailed routing stopped
   with DRT-0222 ("Pin clk_slice0_leaf27271/X is not visited by any
   guide"). Each net to be routed again now loses its old route and is
   routed in two incremental passes, one with its first pin taken off
   and one with it back (2e45b32).
3. With all 652 touched nets routed again this way, detailed routing
   went from 12,557 violations after its first pass to 2,377 after the
   tenth, and 54 more passes did not change the count (2,104 shorts,
   most of them in u_slice0/u_front.u_ich, among touched and untouched
   nets alike). The run was stopped there. A touched net now keeps its
   global route where every pin lies within 2 um of it, as the stage
   did before, and only the others are routed again (4c2f1f0): 216 of
   the 652.
4. Detailed routing again stopped with DRT-0222 on
   clk_slice0_leaf27271/X and clkbuf_1_1__f_clk_slice1_region27197/X.
   Neither pin lay outside its route: the leaf fixes had moved every
   sink of both leaf buffers to nearer leaves, so each drove a one-pin
   net that kept its guides. Two trials that added guides under the
   pins of changed cells (a5333ff) and routed again every net with such
   a pin outside one guide box (6f9812e, 369 nets) stopped on the same
   pins; both were taken out again (2228be6). A clock buffer left with
   no sink is now removed, with any buffer that then drives only it
   (7ad466e): these two.

The first round then routed 216 of 652 touched nets again globally and
moved the global routes of 73 tree nets up to met3 and met4. Detailed
routing: 6,414 violations after the first pass, none after the sixth,
one antenna round (6 nets, 6 diodes; 413 violations, none after four
passes). The second round read the extraction of that result::

    FIX round 2, extracted: setup 0.156 ns (TNS 0.00), hold 0.020 ns, 0 slew and 0 capacitance violations
    FIX round 2, extracted: clock pin slew up to 0.189 ns, 0 pins over 0.19 ns; clk_core mean 3.361, port registers 3.059 to 3.370; clk_axi mean 3.327, port registers 3.030 to 3.344
    FIX: 97 branches moved, 2 stages out, 105 in; branch sinks expected from 2.950 to 3.703 ns
    FIX after hold repair: setup 0.245 ns (TNS 0.00), hold 0.085 ns, 0 slew and 0 capacitance violations

It routed 152 of its 230 touched nets again globally; detailed routing
had 901 violations after the first pass and none after the sixth, and
no antenna violation. The stage took 20 minutes in all (01:56 to 02:16
on the machine's clock), finishing and GDS 7 minutes more.

5 Final database
================

The sign-off command on the final database (`signoff run
signoff/vce_top.toml -j 12 --record`, started by `make signoff`)::

    OPEN  size         1 of 2 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  gatesim      24 of 24 items passed, 375 s
    PASS  slack        45 of 45 items passed, 711 s
    FAIL  rtl          3 of 6 items passed, 736 s
            fail outputs: 6 of 174 outputs differ from the RTL: axi_rdata[16], axi_rdata[17], axi_rdata[22], axi_rdata[25], axi_rdata[26] and 1 more
            fail registers: 3654 of 9424 registers' next states differ from the RTL: u_pktz.pkt_data[39], u_pktz.skid_data[39], u_slice0.u_bypass.held[10], u_slice0.u_bypass.held[11], u_slice0.u_bypass.held[12] and 3649 more
            fail macros: 344 of 590 macro inputs differ from the RTL: u_slice1.u_front.u_pred.u_linebuf_3.u_macro/addr0[0], ...
            note: 349 registers of the RTL have no partner: cfg_bpp[1], cfg_bpp[0], u_regs.read_data[30], u_regs.read_data[26], u_regs.read_data[25] and 344 more
            note: 92 registers of the final netlist have no partner: u_slice0.u_ec.predicted[0][10], u_slice0.u_ec.predicted[0][11], u_slice0.u_ec.predicted[0][4], ...
    PASS  clocks       13 of 13 items passed, 916 s
    PASS  sdc          21 of 21 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  lvs          10 of 10 items passed, 1305 s
    PASS  routing      6 of 6 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 2508 s
    SIGNOFF FAIL vce_top (not signed off): 27 passed; failed: rtl; open: size; not applicable: frozen, rebuilt, levels, faults, record

(an excerpt; every other check passed). Its figures: setup +0.266 ns at
ss_100C_1v60 (u_slice1/u_front.u_pred/u_linebuf_0/u_macro/dout0[29] to
corner_left_s4[29]), hold +0.072 ns at ff_n40C_1v95, in both modes; no
slew, capacitance or fanout miss; clock pin slew up to 123.53 ps at
tt_025C_1v80; port register skew 0.244 ns (clk_core); IR drop 0.07% on
VDD (1.32 mV) and 0.09% on VSS (1.54 mV); 229.1 mW on the workload at
tt_025C_1v80 (SRAM power an estimate); 969,801 um2 of cells, 6,436,601
um of wire. runs/signoff.csv holds the recorded figures.

The rtl check's points (build/signoff/vce_top/rtl/points.txt): 1,871
registers differ, 1,783 are unmatched and 65 undecided, and 441
registers have no partner on one side. One case was read through:
u_regs.read_data bits 16, 17, 22, 25, 26, 28 and 30 are each loaded with
read_value, whose bits 16 to 31 are the block ID's on a read of ID and
0 otherwise, so the seven are loaded alike; synthesis merged them into
read_data[28] (the final netlist has no other flip-flop among bits 16
to 31, the remaining bits being 0), and the check reports axi_rdata[16]
and five more outputs as different. The netlist also names the twelve
bits of u_slice0.u_ec.predicted (logic [3:0] predicted [3]) as
predicted[0][0] to predicted[0][11]. The remaining failures were not
read through. equiv proves the final netlist equal to the synthesized
one, and gatesim passes the bench on both.

To see whether the repairs cause it, the check was run alone (`signoff
run signoff/vce_top.toml --only rtl --out ...`, with files.odb set to
3_place.odb in a scratch clone) on the placed database of commit
ffd29ce, made on this machine on 2026-12-28 from the RTL,
design.json and flow settings of run 25 (git diff 03db99e ffd29ce --
rtl design.json flow/config.mk is empty)::

    FAIL  rtl          3 of 6 items passed, 278 s
            fail outputs: 6 of 174 outputs differ from the RTL: axi_rdata[16], axi_rdata[17], axi_rdata[22], axi_rdata[25], axi_rdata[26] and 1 more
            fail registers: 3653 of 9403 registers' next states differ from the RTL: u_pktz.pkt_data[39], u_pktz.skid_data[39], u_slice0.u_bypass.held[10], ...
            fail macros: 344 of 590 macro inputs differ from the RTL: ...

Runs 25 and 27 and trial 28b, on the same RTL, passed it 6 of 6 on an
earlier build machine. So the failure comes with this machine's tools
(Yosys 0.69 here; the earlier versions were not recorded), not with the
repairs. No check of the project's own stands in for it, so it is not
a pending row and the check stays failed.

The project's checks on the final database (run by hand on the same
database while the sign-off command ran, and again by `make signoff`):

* clock report (scripts/clock_report.tcl, maximum and minimum
  extraction rules, 6_final_rc_slow.spef and 6_final_rc_fast.spef)::

      func   clk_axi   slow       112     3.422     3.535   0.112    FAIL
      func   clk_core  fast      9561     1.053     1.345   0.292    pass
      func   clk_core  slow      9561     2.920     3.681   0.762    FAIL
             earliest u_slice1/u_ratebuf.capture_word\[2\]$_DFF_P_/CLK, latest u_slice1/u_front.u_quant/g_pixel\[1\].g_component\[1\].value_s5\[6\]$_DFF_P_/CLK
      shift  clk_scan  slow      9673     2.920     3.681   0.762    FAIL

* idle power::

      PASS idle power ss_100C_1v60: 6.046 mW is 6.8% of 89.081 mW at 248.8 Mpixel/s, limit 15%
      PASS idle power tt_025C_1v80: 6.909 mW is 6.2% of 112.012 mW at 248.8 Mpixel/s, limit 15%

* spares: 2.12% of 949,775 um2 in 198 clusters; spread fails (392 um at
  (2150, 2270) um for one pitch of 111 um); 17 spare flops on leaves
  without functional flops; the other seven rules pass;
* scan shift: 8 chains of 1,207 or 1,208 flops, 1,273 shift cycles,
  each bit right;
* placement check (both modes), four-state reset, reset crossings and
  the assertion runs pass (`make signoff`).

6 Not run
=========

The hand-off views (`make handoff`) were not written for this run. The
rtl check's remaining failures were not read through, and synthesis
with other register names has not been tried.
