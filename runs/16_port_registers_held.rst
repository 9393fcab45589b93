.. ----------------------------------------------------------------------
.. 16_port_registers_held.rst
.. CI run with the port registers held during global placement
.. ----------------------------------------------------------------------

=================================================
Run 16: port registers held during placement
=================================================

.ci/run was run on a fresh clone of commit 95846bf with an empty HOME,
beside two routing runs, and passed both parts in 43 minutes. The commit
places the pixel and packet port registers beside their pins before the
timing-driven global placement and holds them there while it runs
(flow/scripts/pre_global_place.tcl); in run 14 they were moved only
after it. The RTL is that of run 14::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  coverage     7 of 7 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 473 s
    PASS utilization: 45.9% for 46% +- 2 (cells 915497 um2, macros 2845385 um2, core 8191616 um2)
    PASS port registers: pixel and packet registers within 149 um of their pins
    PASS scan chains: 8 chains of 1203/1204/1203/1204/1203/1204/1203/1204 flops hold all 9628
    OPEN  sdc          17 of 21 items passed, 123 s
    2 passed, 0 failed

The four sdc items are the port budgets that the limits do not give
(signoff/pending). A trial of the same change on seven threads, and the
placement of run 17 on eight, gave the same figures.

Timing after placement was read from run 17's placement database, the
same as this run's, in OpenSTA at ss_100C_1v60 with ideal clocks and
placement parasitics, as for runs 7, 13 and 14:

Table 1. Placed timing, runs 14 and 16

============================ ============ ============
Figure                       Run 14       Run 16
============================ ============ ============
WNS                          -1.35 ns     0 (worst +0.02 ns)
TNS                          -48.5 ns     0
Violating endpoints          210          0
Endpoints within 0.5 ns      not read     184
Hold (ideal clocks)          +0.31 ns     +0.29 ns
============================ ============ ============

The closest paths are now inside the history of slice 0
(take_recent[1] to level[0][28], +0.02 ns), the coder's staging FIFO
(123 of the 184 endpoints within 0.5 ns) and the rate controller's step
queue. With the port registers held at their pins, the placer put the
ready logic beside them. The paths from u_pwr_ctrl/in_first, which had
crossed the die through 2.3 ns of repeaters into the coder (-0.58 ns in
run 14), now have +0.77 ns (to u_slice1/slice_space).

The spare check on this placement read 2.27% of the cell area in 188
clusters, and failed the spread: 2,914 of 88,620 logic cells lie more
than one pitch (102 um) from a full cluster, up to 866 um at the north
core edge.
