.. ----------------------------------------------------------------------
.. 17_full_pass.rst
.. Full pass of the placement with held port registers
.. ----------------------------------------------------------------------

===============================================
Run 17: tree, repair and routing of run 16
===============================================

Run 17 took the design through the flow on eight threads in a build
folder of its own, from the synthesis and floorplan of run 14 (their
inputs did not change), with the scripts of the commits named below. Its
placement equals run 16's.

1 Placement
===========

Placement (commit e483855) took 27 minutes. The placement check passed
in both modes with the figures of run 16, and OpenSTA read no setup miss
at ss_100C_1v60 with ideal clocks (worst +0.02 ns, hold +0.29 ns).

2 Clock tree and repair
=======================

The clock tree step took 7 minutes. Before repair, setup slack was
-0.30 ns and hold slack -0.23 ns; repair took 27 seconds, inserted 5
buffers, resized 8 cells and added 354 hold buffers, and left::

    worst slack max 0.03
    worst slack min 0.15
    tns max 0.00

scripts/clock_report.tcl read the tree at the slow corner::

    func   clk_axi   slow       104     3.643     3.664   0.021    FAIL
    func   clk_core  slow      9536     3.282     3.636   0.354    FAIL
    shift  clk_scan  slow      9640     3.282     3.664   0.382    FAIL

and at the fast corner 1.364 to 1.376 ns (clk_axi) and 1.293 to
1.625 ns (clk_core), skew 0.332 ns. The slowest branches before
balancing were again regions at the die ends (3.607 and 3.584 ns, slice
0, east; 3.577 ns, slice 1, west), 1.2 to 1.4 mm from the root: 0.70 ns
in the slice gate, 0.45 ns in a feed of nine spines, 0.55 ns in the
spine driver and its wire, and 0.65 to 0.70 ns in the region root, which
drives 17 loads with a 0.46 to 0.52 ns input slew.

A trial tree on this placement (tF1, not committed) hung every spine of
a region more than 1 mm from its branch root on the branch driver itself,
without a feed, to save the feed's 0.45 ns on the slowest regions. The
extra loads slowed the gates and the free branch's buf_8 more than that:
clk_core reached 3.875 ns with 0.877 ns of skew, and clk_axi 3.866 ns.

The project's checks on the tree's database, with placement parasitics:
scripts/scan_shift flushed all eight chains (1,203 and 1,204 flops,
1,269 shift cycles, 336 s), and scripts/idle_power read::

    PASS idle power ss_100C_1v60: 8.524 mW is 10.5% of 80.913 mW at 248.8 Mpixel/s, limit 15%
    PASS idle power tt_025C_1v80: 10.079 mW is 9.9% of 101.811 mW at 248.8 Mpixel/s, limit 15%

3 Global routing
================

The first global route (commit e483855, with the tree's non-default
rules on the clock root nets) repaired timing to
WNS -0.016 ns (one endpoint) and hold to +0.151 ns, then stopped in
antenna repair with GRT-0183, a heap underflow in 3D maze routing on
clknet_0_clk_slice0_region25276, a regional root net with a non-default
rule. The rules are now taken off before global routing (commit
8fff5bb).

The second global route, with 60%, 45%, 20% and 15% taken off met1 to
met4 to keep met1 for pin access (commit 190c80a, after run 15's
detailed routing), had 10,899, 5,250 and 3,907 gcells over capacity
after 5, 10 and 15 extra iterations, mostly horizontal in the history
and predictor of each slice, and was stopped. The third takes 45%, 35%,
10% and 10% off (commit ac7f9ec).

The third global route converged with no overflow after 25 extra
iterations (516, 73, 33 and 4 gcells over capacity at iterations 5, 10,
15 and 20), at 24.2% of the derated resources: met1 28.5%, met2 22.9%,
met3 28.0%, met4 14.4%, 7.66 m of wire. Against run 15, met1 carries 26%
less wire and met4 more than twice as much. With global-route parasitics
1,633 endpoints missed setup before repair (WNS -1.945 ns, worst in the coder's staging FIFO). repair_design inserted 242
buffers and resized 153 cells (3 minutes); repair_timing inserted 102
buffers, resized 515 cells and added 26 hold buffers (6 minutes), and
ended at WNS +0.001 ns with no setup miss and hold at +0.150 ns.
Antenna repair found 1,926 violations and, with jumpers and 7,691 diodes
in five rounds, left 13 nets (13 pins) over the rule. Global routing
took 32 minutes, 8.5 of them in pin access.

Detailed routing on eight threads then left, after each pass::

    pass 1   81,089 violations   19.8 minutes
    pass 2   47,024
    pass 3   43,367
    pass 4   12,010
    pass 5    3,586
    pass 6    1,492
    pass 7      860
    pass 8      541
    pass 9      377
    pass 10     296
    pass 11      59
    pass 12      31
    pass 13      12
    pass 14      12
    pass 15       0

The first pass found 34,872 met1 shorts (89,754 in run 15), 10,683 met3
shorts, 11,527 met1 spacing and 14,113 recheck markers. The count fell
by 42% in the second pass, by 8% in the third and by 72% in the fourth,
and then by 30 to 70% in each pass. Of the 1,492 markers after
the sixth pass, 1,312 lie on met1 (900 shorts, 583 spacing in all), and
the nets that they name belong mostly to the coder (978 references to
u_ec nets) and the history (771 to u_ich nets) of the two slices. The
route was stopped at the end of the session after pass 9 and run again
from the saved global route in the next one, on the same eight threads,
and it repeated the same counts. The fifteenth pass left no violation,
2 h 50 min after the start, with 5.95 m of wire (met1 1.95 m, met2
1.59 m, met3 1.81 m, met4 0.59 m) and 835,700 vias.

The flow's antenna check then found 128 violations. Three rounds of
repair and rerouting followed (MAX_REPAIR_ANTENNAS_ITER_DRT = 3): 333
diodes, rerouted from 10,993 violations to none in 13 passes, then 14
nets and 56 diodes (1,017 to none in 7 passes), then 3 nets and 25
diodes (63 to none). The last check found no antenna violation on any
net or pin. The whole detailed routing step took 4 h 3 min (14,581 s)
at 8.0 GB, and fill 20 s.

Global routing had needed 25 extra iterations to clear its
overflow, which lay in the logic band of both slices (history,
predictor, coder) and the power control; the logic is placed at a target
density of 0.55 in a band across the middle of the die, with the west
end between the macro rows left nearly empty. Run 18 pads every cell by
a site instead, which cut global routing to 17 extra iterations and the
first detailed passes by a third.

4 Logic checks on the global-routed netlist
===========================================

While detailed routing ran, the sign-off command's logic group was run
on the netlist of the global-routed database (antenna diodes and fill
aside, the final netlist), with --only size,structure,crossings,equiv,rtl::

    PASS  size         2 of 2 items passed, 25 s
    FAIL  structure    5 of 7 items passed, 40 s
            fail constant_output: 11 constant outputs not listed under [[allow]] ...
            fail unread_input: 24 unread inputs not listed under [[allow]] ...
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  rtl          6 of 6 items passed, 568 s

The constant outputs are axi_bresp[0] and axi_rresp[0] (only OKAY and
SLVERR are answered) and nine read-data bits above 15 that only the ID
register reaches, with 0 there; the unread inputs are the low two
address bits, the write lanes above bit 15 and pixN_sol. Each is listed
under [[allow]] with its reason from the specifications (commit
7ededd6), after which structure passed (7 of 7). equiv and rtl compared
with scan_en = 0 only, and left the scan outputs out.

gatesim (the bench on the synthesized netlist and on this netlist, from
three random starts and from all ones) first failed all 24 items from
all ones, at the first clock edge: the AXI agent judged axi_bvalid and
axi_rvalid before the bench had applied a reset, against the test plan,
which judges outputs only from the second edge of the first reset. The
agent now waits for it (commit 4ca4842). Run again, all 12 runs passed
on the synthesized netlist from all four starts, and all 12 failed on
this netlist from every start with::

    BENCH FAIL scan_out not 0 in operation (cycle 2, 30.303 ns)

The interface specification gives scan_out as 0 in operation, which the
RTL does by tying the ports low; after stitching, each scan_out is the
last flip-flop of its chain and toggles with it. The scan stitch has to
gate each scan_out with scan_en to meet the specification. The miss is
listed in signoff/pending, and the bench check stays.

5 ECO stage, finish and GDS
===========================

The scan stitch now gates each scan_out with scan_en (commit 2b63f0a),
but run 17 was placed before that, so the scripted ECO stage
(flow/scripts/eco_route.tcl) was run on its routed and filled database
in a copy of the build. It added the eight AND gates beside the ports
(each B input on the scan_en leaf net nearest the port) and legalized
them (at most 5.7 um of movement, every other cell locked). The first
round stopped at the placement padding, which run 17's settings never
set (fixed in commit 78262f2). In the second, detailed routing stopped
after 12 minutes with::

    [ERROR DRT-1231] Pin u_slice0/u_front.u_quant/q_res\[49\]$_DFFE_PN0P_/RESET_B does not have access point

on a reset pin 1.9 mm from the new gates, on a net that the ECO did not
touch. The round was not repeated in this session, so the finished
database of run 17 has no scan_out gates, and the gate simulation miss
stays (signoff/pending). The stage is not yet proved on a routed
database; a flow run from the stitch has the gates already, and the
stage then writes the database back unchanged.

The flow's finishing steps then ran on run 17's routed database as it
was: fill, the final report with OpenRCX extraction (8 min) and the GDS
(30 s, every LEF cell matched by a GDS cell). The final database has
693,567 instances, 526,478 of them fill and 64,979 taps, 8,105 antenna
diodes, 10,658 repair buffers, 1,857 clock buffers and 930 clock
inverters, and 9,629 sequential cells.

6 Sign-off
==========

`signoff run signoff/vce_top.toml -j 8 --record` ran on the final
database and GDS of this run, from a clone of commit c31190a, in both
modes. Its verdict lines::

    PASS  lock, design, size, structure, bench, crossings, equiv,
          coverage, antenna, grid, mutants, macros, placement,
          parasitics, corners, exceptions, constrained, rtl, routing,
          lvs (10 of 10 items, 2,813 s into the run)
    OPEN  gatesim      12 of 24 items passed
    FAIL  electrical   8 of 19 items passed
    FAIL  slack        44 of 45 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  clocks       11 of 13 items passed
    FAIL  sdc          17 of 21 items passed

Worst slack by mode and corner (from its timing reports)::

    mode   corner         setup      hold
    func   ss_100C_1v60   -1.991     +0.534
    func   tt_025C_1v80   +2.545     +0.187
    func   ff_n40C_1v95   +3.494     +0.092
    shift  ss_100C_1v60  +11.375     +0.528
    shift  tt_025C_1v80  +15.413     +0.187
    shift  ff_n40C_1v95  +17.118     +0.092

The worst setup path runs from u_slice1/u_rc/queue_read[0] through the
history's match logic to the quantizer (stored_s5[0][15]). Its launch
clock arrives 0.125 ns after the capture clock, but most of the miss is
in cells that drive long routed wires with slow edges: an o21ai_1 into
90 fF with a 2.76 ns slew (1.62 ns), a nand3_1 into 43 fF (1.87 ns) and
a nor2_8 into 293 fF (1.29 ns). Global routing's estimates had shown no
setup miss after repair (+0.001 ns), and the flow does no repair after
detailed routing. The electrical check shows the same nets: 1,308 pins
over the 1.5 ns slew limit at ss_100C_1v60 (worst 3.444 ns) and 150
drivers over their capacitance limit; besides, SRAM dout0 pins drive up
to 161.9 fF against the 27.56 fF of the SRAM view at tt and ff, and
scan_in[0], scan_in[1] and scan_out[0] to [2] meet logic without a port
buffer. The clocks check finds clock pin slew up to 797 ps against
150 ps at tt_025C_1v80 on 147 of 9,629 pins (worst at the pixel port
register u_pwr_ctrl/in_data1[59]).

gatesim fails all 12 runs on the final netlist (scan_out not 0 in
operation, section 4), and the same failure in the workload run stops
the power and IR checks. sdc fails on the port budgets that the limits
do not give, as at the early sign-off, and on scan_out in func mode,
which the gate would make constant.

The DRC deck (KLayout, sky130A_mr.drc) was still running on the GDS
after an hour when this record was written, so the run's verdict, the
levels, goals, faults and record checks and runs/signoff.csv are not
here. The DRC check alone was run again on the same GDS in the next
session (`signoff run signoff/vce_top.toml --only drc -j 4` from the
same clone, output folder of its own). It took 3,340 s and found two
violations of one rule::

    FAIL  drc          3 of 4 items passed, 3340 s
            fail rule/m3.6: 2 of 'm3.6 : min. m3 area : 0.240um²' at (0.30, 1714.62) in vce_top, (0.30, 572.22) in vce_top
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

Both are the met3 pins of pix1_sol and pix0_sol, 0.6 by 0.3 um
(0.18 um2): these inputs are never read, so no wire merges with their
pins. The pins are 1.0 um long from then on (flow/scripts/pins.tcl), and
the ECO stage lengthens such a pin on a routed database
(flow/scripts/port_min_area.tcl, run 20).

The project's own checks on the same database (scripts/clock_report.tcl
with the extracted SPEF, scripts/scan_shift, scripts/idle_power with the
SPEF, scripts/spare_check)::

    func   clk_axi   slow       104     3.569     3.593   0.025    FAIL
    func   clk_core  slow      9536     2.886     3.867   0.980    FAIL
    shift  clk_scan  slow      9640     2.886     3.867   0.980    FAIL
    scan_shift: PASS  1269 shift cycles
    PASS idle power ss_100C_1v60: 8.395 mW is 9.9% of 85.111 mW at 248.8 Mpixel/s, limit 15%
    PASS idle power tt_025C_1v80: 9.903 mW is 9.2% of 107.091 mW at 248.8 Mpixel/s, limit 15%
    FAIL spread: largest distance 866 um for at most one pitch, 103 um (186 clusters over 1986800 um2)
    FAIL flop clocks: 0 off the clock network, 1 on a leaf without functional flops, first spare_142_flop

The clock skew read with extracted parasitics (0.98 ns) is nearly three
times the placement estimate (0.354 ns); the clock nets were routed on
the default rule, since their non-default rules were taken off against
GRT-0183 (section 3).
