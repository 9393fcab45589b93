.. ----------------------------------------------------------------------
.. 03_placement_first_die.rst
.. First placement on the estimated die
.. ----------------------------------------------------------------------

======================================
Run 3: placement on the estimated die
======================================

The 100,159-cell netlist of run 1's last recipe was placed on the first
estimate of the die, 3450 um x 2160 um, on 8 threads. Floorplan and
placement took 29 min 12 s: 58 s of floorplan, 19 min 57 s of timing
driven global placement (two repair_design rounds inside it), 4 min 19 s
of repair_design and 3 min 32 s of detailed placement. Detailed placement
was legal.

Global placement's repair added 178,963 um2 (20.4%) and 29,837 buffers,
most of them on the reset, scan enable and pixel enable nets. The
placement check then read::

    FAIL utilization: 53.8% for 46% +- 2 (cells 1098462 um2, macros 2845385 um2, core 7332552 um2)
    PASS scan chains: 8 chains of 1206/1207/1206/1207/1206/1207/1206/1207 flops hold all 9652
    FAIL port registers: 870 over 200 um, first u_pwr_ctrl.in_data0\[0\]$_DFFE_PP_ 1296 um from pix0_data[0]
    FAIL supplies: 6920 faults, first spare_150_tie/VGND

The placed area is twice the estimate of 0.55 mm2, so the die was resized from
it at 46% and 1.6:1 to 3723.70 um x 2336.48 um (Banian-VCE floorplan and
clocking, section 1). The supply faults were the spare cells, which are
dont_touch and so were skipped by global_connect; the spare script now
connects their supplies before it marks them. The port register fault is
in the RTL: the pixel input registers of vce_pwr_ctrl sit by the clock
root, 1.3 mm from the west pins, and pixN_valid fans out to all of them.

Timing at placement, ss_100C_1v60, ideal clocks, placement parasitics, is
given in table 1.

Table 1. Slack by class after placement

================================= ========= =========================================================
Class                             Slack     Worst endpoint
================================= ========= =========================================================
clk_core, all                     -4.91 ns  u_slice0.u_front.u_ich.level[0][49] (history search)
clk_core, pixel input             -0.84 ns  pix1_valid to u_pwr_ctrl.in_data1[49]
clk_core, packet output           +4.31 ns  u_pktz.pkt_data[105] to pkt_data[105]
clk_core, line buffer read        +1.35 ns  u_linebuf_3 dout0[12] to u_pred.word[3][12]
clk_axi                           +5.02 ns  u_regs.clear_mask[0]
Reset recovery                    +1.63 ns  spare_191_flop/RESET_B
Hold (ideal clocks)               +0.50 ns  all endpoints
TNS, setup                        -5557.7   all endpoints
================================= ========= =========================================================

The worst path runs from the colour transform into the history search
through four maj3_1 stages of 1.4 ns each, a ripple carry that ABC mapped
from a comparison. The same pattern sets the other violating paths, so
the history search needs another pipeline stage or a faster comparison in
the RTL.

Not run: global routing (no congestion figure), and the rate controller's
3 ns reserve for revision B was not checked separately.
