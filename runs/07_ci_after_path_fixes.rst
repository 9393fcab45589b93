.. ----------------------------------------------------------------------
.. 07_ci_after_path_fixes.rst
.. Clean CI run after the first RTL path fixes
.. ----------------------------------------------------------------------

==============================================
Run 7: clean CI run after the path fixes
==============================================

.ci/run was run on a fresh clone of commit 1f0ce64 with an empty HOME and
an empty build folder, with the model checks, the RTL bench with mutants
and the flow side by side. The RTL had the history search, quantizer
and pixel input changes of commit b0b6758, and the flow synthesized with
ABC aiming at 4.8 ns on the typical Liberty instead of 6.2 ns. Both parts
passed::

    PASS  bench        16 of 16 items passed, 124 s
    PASS func constraints match: every name in flow/vce_top.func.sdc matches
    PASS utilization: 44.0% for 46% +- 2 (cells 928506 um2, macros 2845385 um2, core 8572473 um2)
    OPEN port registers: 936 over 200 um, first u_pwr_ctrl.in_data0\[0\]$_DFF_P_ 623 um from pix0_data[0]
    OPEN  sdc          17 of 21 items passed, 127 s
    reset_xsim: PASS  44 samples over 44 clk_core cycles
    2 passed, 0 failed

The whole run took 40 minutes. Synthesis took 8 min 15 s, floorplan
1 min, global placement 16 min 10 s, repair_design 3 min 25 s and
detailed placement 2 min 30 s. The four open sdc items are the port
budgets that the limits do not give in a mode (signoff/pending).

Timing at placement was read afterwards in OpenSTA at ss_100C_1v60 with
ideal clocks and placement parasitics. The figures are given in table 1.

Table 1. Placement, run 5 against run 7

================================ ============ ============ ===================================================
Figure                           Run 5        Run 7        Worst endpoint, run 7
================================ ============ ============ ===================================================
Synthesized cells                81,626       79,573
Utilization                      44.2%        44.0%
WNS, clk_core                    -4.59 ns     -4.75 ns     u_slice1.u_front.u_quant ... early_s5[8]
TNS, setup                       -5047.9 ns   -4668.6 ns
Violating endpoints              not counted  2,372
Pixel input registers over       1,058,       936,
200 um from their pins           up to 1538   up to 623 um
Hold (ideal clocks)              +0.42 ns     +0.42 ns
================================ ============ ============ ===================================================

The ripple chains of maj3_1 are gone from the worst paths, but the worst
path now runs through about 30 levels of and-or logic from
u_pred.last_j_s4, the line-end flag, into the quantizer's S4 terms
(16.0 ns of arrival against 11.3 ns required). The S4 neighbour select
and the terms that follow it need to be split over S3 and S4 in the RTL.
The other violations are spread over many units, as listed in table 2.

Table 2. Violating endpoints by unit, run 7

==================================== ========= ==========
Unit                                 Endpoints Worst (ns)
==================================== ========= ==========
u_front.u_quant, both slices         839       -4.75
u_ec staging FIFO pointers           16        -3.86
u_ratebuf read-ahead words           270       -3.79
u_rc line-budget product             35        -3.74
u_pktz                               384       -3.59
u_rc fullness, staging, line bits    56        -3.32
u_front.u_ich                        492       -2.97
u_pwr_ctrl                           29        -2.57
u_rc step queue and term             114       -2.40
==================================== ========= ==========

Several of these units met their own paths with over 1 ns of slack in
the wire-free estimates of the RTL, so much of the loss is wire and
buffering across the die, for example the lane pop from the packetizer
at the east edge into each slice's rate buffer. The placed cells also
pack tightly around the middle band (see doc/layout.png), which is made
from this run. Neither cause was analysed further in this run.

Not run: the trial clock tree on this placement, global routing, and any
timing repair after placement.
