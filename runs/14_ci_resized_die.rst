.. ----------------------------------------------------------------------
.. 14_ci_resized_die.rst
.. Clean CI run on the resized die
.. ----------------------------------------------------------------------

=======================================
Run 14: CI run on the resized die
=======================================

.ci/run was run on a fresh clone of commit c5fbc57 with an empty HOME, on
seven cores. The commit holds every RTL change of this round, the
per-stream pixel handshake registers included, and the die sized for 46%
from the cells of commit a873b93. Both parts passed in 48 minutes::

    PASS  coverage     7 of 7 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 427 s
    PASS utilization: 45.9% for 46% +- 2 (cells 915853 um2, macros 2845385 um2, core 8191616 um2)
    PASS port registers: pixel and packet registers within 150 um of their pins
    PASS scan chains: 8 chains of 1202/1203/1202/1203/1203/1202/1203/1203 flops hold all 9621
    OPEN  sdc          17 of 21 items passed, 101 s
    2 passed, 0 failed

The run before it, on commit a873b93 and the old die, had failed the
utilization check at 43.9%, because the handshake change removed the
repeater chains that the configuration nets had needed in run 13.

Timing after placement was read afterwards from this run's database in
OpenSTA at ss_100C_1v60 with ideal clocks and placement parasitics, as
given in table 1.

Table 1. Placed timing, runs 7, 13 and 14

============================ ============ ============ ============
Figure                       Run 7        Run 13       Run 14
============================ ============ ============ ============
Synthesized cells            79,573       86,321       85,426
WNS                          -4.75 ns     -4.85 ns     -1.35 ns
TNS                          -4668.6 ns   -1772.6 ns   -48.5 ns
Violating endpoints          2,372        1,239        210
Hold (ideal clocks)          +0.42 ns     +0.34 ns     +0.31 ns
============================ ============ ============ ============

The remaining misses are the two pixN_ready registers (-1.35 ns), the
rate controller's step queue (-0.74 ns, 32 endpoints), the coder's
staging FIFO (-0.58 ns, 165 endpoints), in_first (-0.54 ns) and
slice_space (-0.46 ns). The ready path shows the cause of the first::

    pix1_valid (in)                                       5.00
    u_pwr_ctrl/_1817_/Y ... _2123_/Y (seven cells)       10.38
    u_pwr_ctrl/wire23100/X ... wire23095/X (six repeaters) 12.39
    u_pwr_ctrl/ready[1]$_DFF_PN0_/D                       12.41  slack -1.35

The register is moved beside its pin after global placement, but the
logic that feeds it stays where global placement put it, near the
register's first place, so 2 ns of repeaters join them. Moving the port
registers before the last global placement, and holding them there while
it runs, would let the placer put that logic beside them. That was not
tried in this run.

Trial tree and global route
===========================

A trial tree (t19) was built on this run's placement with the flow's
clock scripts of commit f8217d7 and taken through global routing, both
without timing repair, on eight threads. The clock report read, at the
slow corner::

    func   clk_core  slow      9528     3.384     3.696   0.312    FAIL
    func   clk_axi   slow       105     3.646     3.666   0.020    FAIL
    shift  clk_scan  slow      9633     3.384     3.696   0.312    FAIL

Global routing converged with no overflow after 17 extra iterations
(551, 29 and 3 gcells over capacity at iterations 5, 10 and 15), at 20.6%
of the derated resources (7.2% on met4). The antenna repair after it
found 1,717 violations; jumpers left 1,073, and 4,176 diodes left 264.
The second round left 213 after jumpers and inserted 1,426 diodes, and
the trial was stopped there, before that round's count. (An earlier
version of this record read 1,073 as the count after the diodes; it is
the count before them.) Timing repair after the tree and at global
routing, and detailed routing, are the next steps. Clock insertion still misses the
3.5 ns limit by 0.20 ns.
