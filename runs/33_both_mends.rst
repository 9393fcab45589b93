.. ----------------------------------------------------------------------
.. 33_both_mends.rst
.. Flow run with both sign-off mends, from synthesis to sign-off
.. ----------------------------------------------------------------------

==========================================================
Run 33: the layout with both mends, through sign-off
==========================================================

Run 33 is the whole flow of commit 26fe4e1 on a clean clone, from
synthesis to GDS by ``make signoff NUM_CORES=12``, which was stopped
once the GDS was written, so that the ``signoff`` command and the
project's own checks could run side by side (sections 2 and 3). It
carries the synthesis that keeps the RTL's register names (6badcd0) and
the fix stage that reads the timer's worst-pin report beside its
violator report and ends with closing rounds (8e8cd6b, 6192bcc,
ab25a16), on the RTL of e9e53c2. It repeats run 32
(32_electrical_reports.rst), whose folder was lost with its machine, at
the same thread count: every stage figure that both records give is
equal.

1 Figures
=========

=================== ====================================================================
Stage               Result
=================== ====================================================================
Synthesis           86,202 cells, 6 min 8 s
Placement           global placement 13 min 16 s, resizing 2 min 41 s, detailed
                    placement 1 min 19 s
Clock tree          4 min 50 s; 273 hold buffers
Global routing      25 min 49 s; no overflow after 24 extra iterations (26.2%
                    usage); repair_timing from -1.757 ns to -0.173 ns (319 setup
                    buffers, 1,541 cells sized) and 20 hold buffers; five
                    antenna rounds, 5,959 diodes
Detailed routing    1 h 6 min with 12 threads: 70,347 violations after the first
                    pass, none after 14; antenna rounds of 121 nets (288 diodes)
                    and 6 nets (27 diodes), each routed again to none
ECO stage           extracted -0.690 ns (TNS -20.55 ns), 320 slew and 25
                    capacitance misses; 9 spare flops onto functional leaves;
                    810 cells new or changed in its first repair, 140 and 28 in
                    the next two; its whole global route read -1.207 ns (2,806
                    cells new or changed, 6,928 nets to route); the route of
                    the whole block none left after 9 passes (69,370 after the
                    first), antenna rounds of 614 nets (1,313 diodes, 12
                    passes) and 30 nets (60 diodes, 7 passes)
Fix stage           as run 32 (its table 1): extracted -0.950, -0.168, +0.048,
                    +0.242 and +0.174 ns at the start of rounds 1 to 5, with
                    106, 5, 0, 0 and 0 pins over a limit in the worst-pin and
                    violator reports; the closing round (5) changed nothing
                    and ended without error; clock pin slew up to 0.183 ns
Finishing, GDS      report 7 min 8 s, merge 25 s
=================== ====================================================================

2 Sign-off
==========

``signoff run signoff/vce_top.toml -j 12 --record`` on the final
database ended SIGNOFF OPEN: 27 checks passed, electrical, rtl, drc,
lvs, routing, antenna, slack and clocks among them; size open
(signoff/pending); lock, frozen, rebuilt, levels, faults and record with
nothing to judge. Its figures: setup +0.174 ns at ss_100C_1v60, hold
+0.057 ns at ff_n40C_1v95, 42,913 timed endpoints; 86,192 synthesized
cells and 79,324 counted by the size check; 971,468 um2 of cells; 6.46 m
of wire; 228.65 mW; IR drop 0.09% (1.54 mV, with 6 mW for each SRAM, an
estimate); DRC 3 of 3 items in 4,262 s. Setup, hold and power equal run
32's. The two checks that failed on run 30d's final database pass here:

- electrical: 19 of 19 items, no pin over a slew, capacitance or fanout
  limit at any corner (run 30d: u_slice0/u_front.u_quant/_07553_/Y at
  26.83 fF against 26.56 fF). The fix stage's rounds read both of the
  timer's reports; its closing round read no pin over a limit on the
  extraction of the last routed result, and sign-off found none;
- rtl: 6 of 6 items, by proof: 174 of 174 outputs, the next states of
  9,827 of 9,827 registers and 590 of 590 SRAM inputs equal to the
  RTL's, with scan_en held at 0 and the scan outputs not compared (run 30d: 3,654
  of 9,452 registers, 6 outputs and 344 SRAM inputs differed, with
  synthesis that merged and recoded registers).

The command's lock check had nothing to compare in the run's clone,
whose folder has no lock beside it; CI runs that check on every
landing.

3 The project's checks
======================

Run in the same clone beside the sign-off command, with the commands
of ``make signoff`` (NUM_CORES=4), on the final database and its
extraction with the kit's maximum and minimum rules:

======================== ======= ==============================================================
Check                    Result  Figures
======================== ======= ==============================================================
Placement check          pass    46.1% at 1.593:1, 934,738 um2 of cells at placement; 8
                                 chains of 1,225 or 1,226 flops; 14 and 2 items in func
                                 and shift mode
Four-state reset         pass    44 samples over 44 clk_core cycles
Reset crossings          pass    as at e9e53c2
Assertion runs           pass    12 runs
Clock report             fail    clk_core 3.056 to 3.588 ns at ss_100C_1v60 (skew 0.532
                                 ns; insertion over 3.5 ns), 1.113 to 1.321 ns at
                                 ff_n40C_1v95; clk_axi 3.238 to 3.289 ns; clock gates
                                 0.545 ns; the same in shift mode (9,818 sinks)
Write commit guard       pass    margins 1.294 ns at ss_100C_1v60 and 0.459 ns at
                                 ff_n40C_1v95, earliest commit pin u_regs.commit_line[1]
Scan shift               pass    8 chains, 1,291 shift cycles, every compared bit right
Spares                   fail    2.13% of 952,272 um2; spread 332 um at (2030, 2270) um for
                                 a pitch of 111 um; 23 spare flops on clock nets without
                                 functional flops (first spare_184_flop); 7 of 9 rules pass
Idle power               pass    7.0% at ss_100C_1v60 (6.207 of 88.628 mW at 248.8
                                 Mpixel/s), 6.4% at tt_025C_1v80 (7.120 of 111.478 mW)
======================== ======= ==============================================================

Against run 30d, the last layout before the two mends: clk_core's
insertion fell from 3.738 to 3.588 ns and its skew from 0.627 to 0.532
ns, and clk_axi's insertion from 3.533 to 3.289 ns; the spare spread
rose from 314 to 332 um and the spare flops on clock nets without
functional flops from 18 to 23, so both spare figures end worse than on
run 30d.

The 23 spare flops were listed from the final database by their clock
pins' nets (an OpenROAD query, not committed): 15 sit on clock buffers
that the fix stage's first round made for far sinks of slow leaves
(fix_clkbuf_3 to fix_clkbuf_25, clkbuf_8 and clkbuf_16, most at the
north and south die edges), 6 (spare_134_flop and spare_196_flop to
spare_200_flop, one cluster near (2670, 1190) um) on fix2_clkbuf_1, a
clkbuf_16 of the second round, and 2 on leaf buffers of the ungated
clk_core that drive no functional flop. The fix stage moves far sinks
of a slow leaf onto a buffer of their own without telling spare flops
from functional ones, so a buffer can end with spare flops alone. The
spread's tile at (2030, 2270) um holds one cell; it was not traced.

