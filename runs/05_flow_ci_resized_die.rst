.. ----------------------------------------------------------------------
.. 05_flow_ci_resized_die.rst
.. CI flow on the resized die, with a trial tree
.. ----------------------------------------------------------------------

================================================
Run 5: CI flow on the resized die
================================================

make flow-ci NUM_CORES=8 was run from a clean build folder on the die of
3723.70 um x 2336.48 um, with the fixes of runs 2 to 4. The RTL had shrunk
since run 3 and synthesized to 81,626 cells. The stages took 10 min 29 s
(synthesis, one thread), about 1 min (floorplan), 17 min 3 s (global
placement), 3 min 49 s (repair_design) and 2 min 50 s (detailed
placement). make stopped after the functional placement check, 36 min
55 s after the start::

    PASS utilization: 44.2% for 46% +- 2 (cells 940721 um2, macros 2845385 um2, core 8572473 um2)
    PASS scan chains: 8 chains of 1110/1111/1110/1111/1111/1110/1111/1111 flops hold all 8885
    PASS supplies: every supply pin on VDD or VSS, both grids connected
    FAIL port registers: 1058 over 200 um, first u_pwr_ctrl.in_data0\[0\]$_DFFE_PP_ 1538 um from pix0_data[0]
    13 passed, 1 failed

The shift-mode check and the early sign-off were then run by hand on the
same placement. The shift check passed (2 of 2). Early sign-off passed
taps, exceptions and constraints, and failed only on port delays that the
limits do not cover::

    PASS  constrained  19 of 19 items passed, 114 s
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: axi_araddr[10], axi_araddr[11], axi_araddr[2] and 165 more: no [[timing.port]] gives input_ns
    PASS  placement    2 of 2 items passed, 230 s

A port without a delay fails 'constrained', and a delay on a port that
the limits give no budget in that mode fails 'sdc' (the scan ports in
func, the functional ports in shift). An earlier try with false paths on
the functional outputs in shift failed 'exceptions' and 'constrained'
instead. The limits need entries for those ports and modes.

Timing at placement, ss_100C_1v60, ideal clocks, is given in table 1.

Table 1. Slack by class after placement, run 3 against run 5

================================ ============ ============ ==================================================
Class                            Run 3        Run 5        Worst endpoint, run 5
================================ ============ ============ ==================================================
clk_core, all (WNS)              -4.91 ns     -4.59 ns     u_quant t_plane_base_s5[11], from u_pred.last_j_s4
TNS, setup                       -5557.7 ns   -5047.9 ns
clk_core, pixel input            -0.84 ns     -0.44 ns     pix0_valid to u_pwr_ctrl.ready[1]
clk_core, packet output          +4.31 ns     +3.74 ns     u_pktz.pkt_data[46]
clk_core, line buffer read       +1.35 ns     +1.54 ns     u_linebuf_3 to u_pred.word[3][3]
clk_axi                          +5.02 ns     +4.26 ns     u_regs.axi_rdata[1]
Hold (ideal clocks)              +0.50 ns     +0.42 ns
Utilization                      53.8%        44.2%
================================ ============ ============ ==================================================

A trial tree on this placement (clkbuf_8 and clkbuf_16, SRAM pins on the
leaves, balance stages) took 5 min 31 s on 4 threads. scripts/clock_report.tcl
read::

    func   clk_core  slow      8798     3.879     5.199   1.320    FAIL
    func   clk_core  fast      8798     1.560     2.125   0.564    pass
    func   clk_axi   slow       107     1.365     1.430   0.065    pass
    shift  clk_scan  slow      8905     1.365     5.199   3.834    FAIL

clk_core still misses 3.5 ns and 0.6 ns at the slow corner, for the
reasons given in run 4. In shift mode the clk_axi tree ends 3.8 ns before
the clk_core tree.

Spares came to 151 clusters, 1.86% of the cell area, because sites on
macros were dropped after the pitch was set; the script now shrinks the
pitch until the grid holds the full 2%. That change has not been through
a full flow yet.

Not run: global routing, timing repair after the tree, and the CI target
as a whole within its time budget (36 min 55 s against 20 to 30 min).
