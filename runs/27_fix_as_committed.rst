.. ----------------------------------------------------------------------
.. 27_fix_as_committed.rst
.. The committed fix stage on run 25's ECO database
.. ----------------------------------------------------------------------

==========================================================
Run 27: the committed fix stage on run 25's ECO database
==========================================================

Run 27 is the fix stage of commit da1c39e, with its defaults (the
region-root step of run 26 and the second round's branch balance off),
on run 25's ECO database (5_5_eco.odb, unchanged), then finishing and
GDS: `make finish NUM_CORES=14` in a clone of da1c39e with run 25's
build folder. It checks that the committed fix stage still gives run
25's result once the SRAM output is buffered once (066a86c), removed
cells are destroyed after the global route (c32541d) and a far spare
flop may join a leaf behind another gate (c068ae3). The project's own
checks ran on its final database with 2 threads; the `signoff` command
was started after finishing (`signoff run signoff/vce_top.toml -j 12
--record`), beside them.

1 Fix stage
===========

Round 1 read the same extraction as run 25 and made the same clock
changes::

    FIX: branch balance over 135 branches, top 3.737 ns, set by clk_slice0_spine27329
    FIX: 75 branches moved, 6 stages out, 91 in; branch sinks expected from 3.184 to 3.737 ns
    FIX: 4 balance stages taken off SRAM clock branches
    FIX: 115 sinks moved to nearer leaves or copies of their buffers, 9 far sinks onto branch buffers (24 buffers in all), 11 leaf buffers resized
    FIX: fix_macro_buf_1 (sky130_fd_sc_hd__buf_4) at u_slice0/u_front.u_pred/u_linebuf_2/u_macro/dout0[7] drives its 2 loads
    FIX after hold repair: setup 0.132 ns (TNS 0.00), hold 0.057 ns, 0 slew and 1 capacitance violations
    FIX: 460 nets of new, changed or moved cells; wires taken off 344
    FIX: 10 removed cells and 10 emptied nets destroyed after global routing

The SRAM output now has one buf_4 (run 25: four in a row). Two far spare
flops (spare_030_flop, spare_114_flop) went onto functional leaves
behind another gate, 150 and 101 um away. Detailed routing: 6,358
violations after the first pass, none after the 11th, an antenna round
of 7 nets (749 violations, none after 5 passes).

Round 2 on the extraction of round 1's routed result::

    FIX round 2, extracted: setup 0.117 ns (TNS 0.00), hold 0.060 ns, 0 slew and 0 capacitance violations
    FIX round 2, extracted: clock pin slew up to 0.210 ns, 11 pins over 0.19 ns; clk_core mean 3.600, port registers 3.495 to 3.777
    FIX after hold repair: setup 0.306 ns (TNS 0.00), hold 0.060 ns, 0 slew and 0 capacitance violations
    FIX: 60 nets of new, changed or moved cells; wires taken off 0

Its 60 nets routed with 495 violations after the first pass and none
after the 6th, then one antenna net. Run 25's round 2 read setup
+0.171 ns and no clock pin over 0.19 ns; the 11 pins up to 0.210 ns at
ss_100C_1v60 are within the sign-off limit of 150 ps at tt_025C_1v80
only if the ss/tt ratio of run 22's clock pins (at least 1.47) holds,
which the sign-off command's clocks check judges.

2 The project's own checks
==========================

On the final database (6_final.odb), the clock report with the kit's
maximum and minimum extraction rules (6_final_rc_slow.spef and
6_final_rc_fast.spef)::

    func   clk_axi   slow       107     3.550     3.598   0.048    FAIL
    func   clk_core  fast      9545     1.065     1.414   0.349    pass
    func   clk_core  slow      9545     2.975     3.858   0.883    FAIL
           earliest u_slice1/u_front.u_pred/u_linebuf_0/u_macro/clk0, latest spare_116_flop/CLK

Table 1. Own checks on run 27's final database

============================= ==================================================== =======
Check                         Figure                                               Result
============================= ==================================================== =======
Clock insertion               clk_core 3.858 ns, clk_axi 3.598 ns at ss_100C_1v60  FAIL
                              (run 25 with the same rules: 3.812 and 3.598 ns)
Clock skew                    0.883 ns (run 25: 0.837 ns)                          FAIL
Spare share                   2.13% of 945,013 um2, 198 full clusters              pass
Spare spread                  largest distance 313 um at (2170, 2270) for one      FAIL
                              pitch of 111 um
Spare flop clocks             19 on a leaf without functional flops (first         FAIL
                              spare_006_flop); 28 on the ungated clk_core
Idle power                    7.6% at ss_100C_1v60 (6.789 of 89.450 mW), 7.0% at   pass
                              tt_025C_1v80
Scan shift                    every chain flushed: 8 chains, 1,270 shift cycles    pass
Placement check               14 of 14 in func mode (46.1% at 1.593:1), 2 of 2     pass
                              in shift mode
============================= ==================================================== =======

The latest sink is spare_116_flop, a far spare on a branch buffer
beside its own leaf (307 um from its leaf buffer); the latest
functional sinks and the earliest (slice 1 line buffer 0's SRAM) are
as in run 25.

3 Sign-off
==========

`signoff run signoff/vce_top.toml -j 12 --record` (signoff 1.6d) on the
final database ended SIGNOFF OPEN (not signed off): 28 groups passed,
sdc open, and frozen, rebuilt, levels, faults and record not
applicable, the same verdict as run 25.

Table 2. Sign-off groups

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
gatesim     24
mutants     2
crossings   4
grid        7
placement   4
macros      7
electrical  19      no slew, capacitance or fanout miss
parasitics  3
slack       45      setup +0.306 ns at ss_100C_1v60 (func: u_pwr_ctrl
                    in_data0[13] to u_slice0 u_ec stage[7][29]), hold
                    +0.060 ns at ff_n40C_1v95 (func and shift: u_slice0 u_pred
                    word[3][21] to word[2][27]); run 25: +0.258 and +0.060 ns
corners     12
power       4
rtl         6
constrained 19
clocks      13      no clock pin over 150 ps at the typical corner, port
                    register skew met
exceptions  3
sdc         18/21   OPEN: the three rows of signoff/pending
ir          2       worst static drop 1.21 mV (0.07%) on VDD, 1.54 mV (0.09%)
                    on VSS (SRAM currents: estimate)
routing     6       1,840 s into the command
lvs         10      1,920 s; the SRAMs are black boxes
drc         3       the kit's deck clean in 3,410 s; density not checked, the
                    SRAMs are black boxes
goals       1
=========== ======= ===========================================================

runs/signoff.csv holds the figures that --record wrote for run 27
(cell area 962,807 um2, wire length 6.39 m, 42,204 timed endpoints,
3,038 excepted).

4 Left open
===========

* Clock insertion (3.858 ns) and skew (0.883 ns) miss, as in run 25; the
  region-root step that was to lower them is off (run 26).
* Spare spread (313 um) and spare flop clocks (19) miss, as in run 25.
* Round 2 left 11 clock pins between 0.19 and 0.21 ns at
  ss_100C_1v60 (run 25: none over 0.19 ns); it sizes no clock cell.
* This run used run 25's ECO database, made with 6 and 12 threads in
  the previous sessions; the fix stage ran with 14 threads.
