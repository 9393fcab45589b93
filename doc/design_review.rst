.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings against the plan and their fixes
.. ----------------------------------------------------------------------

====================
Plan review findings
====================

1 Scope
=======

The implementation plan was reviewed by working concrete cases through
it, and later a second set of cases was raised against it. Each finding
that held is listed below with its failing case, its severity, the fix
now in the specification and the bench run or flow run that covers it.
Bench runs are named as in the testbench's test plan (tb/README.rst), and
flow runs as in runs/README.rst. Every bench run named below passes on
commit 4ca4842 (.ci/run). Of the flow items, DR-8 (placed timing) is met
at placement in run 16 (no miss with ideal clocks, worst +0.02 ns) and
after the tree and its repair in run 17 (+0.03 ns setup, +0.15 ns hold,
placement parasitics), and at sign-off on the present layout, flow run
33: +0.174 ns of setup slack and +0.057 ns of hold at the sign-off command's timing checks. The ECO stage repairs on a new global route of the whole
block and routes it again, and the fix stage sizes and adjusts clocks
on the routed database's own extraction. DR-9 (insertion
delay) is met on trial 28b and missed on the present layout: with the
kit's maximum extraction rules clk_core reaches 3.588 ns on run 33, with
0.532 ns of skew, and clk_axi 3.289 ns; three trials of the tree missed
3.5 ns (run 19); the insertion row stays in signoff/pending. DR-12 is
met at placement in runs 16 and 17 (45.9%). DR-13 is met, since the
trees of runs 15 and 17 were built with every spare flop free. The port registers of DR-11 lie
within 149 um of their pins, and the pixel ready paths, which missed by
1.35 ns in run 14, now meet at placement.

2 First review
==============

The findings of the first review are listed in table 1.

Table 1. First review

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - Serious
     - Flat content then noise at the finest step gives pairs of up to 86 bits against a 32-bit port, with nowhere for the excess to go
     - Staging FIFO of 16 words ahead of the rate buffer, counted by a virtual staging level S in pair order that forces step 12 above 96 bits
     - bench flatnoise, RTL assertion on the staging FIFO
   * - DR-2
     - Serious
     - The header was to carry the stuffing count and damaged flags, known only at the end
     - A trailer beat carries them
     - bench ``small_cases``, overflow
   * - DR-3
     - Serious
     - The tail of a compressed frame waited through blanking or was lost at a switch to bypass or at clock gating
     - Frame height field, credit that keeps growing after the last pair, next frame held until the last trailer has left, lanes idle only when empty
     - bench frames
   * - DR-4
     - Serious
     - A setting written between the two start-of-frame pairs coded the slices differently
     - Single fields taken once, when both streams hold their start-of-frame pair
     - bench frames
   * - DR-5
     - Serious
     - Input gaps moved line buffer slots, history and step, so the code depended on cycles
     - Every rule in pair order, step from a pair-indexed queue
     - bench gaps
   * - DR-6
     - Serious
     - History visibility misstated, indices moved between search and value read
     - Pair p sees the history after pair p-3 in one snapshot
     - bench ``small_cases``, model test
   * - DR-7
     - Serious
     - AXI clock phase undefined and the divider's reset waited on its own clock
     - clk_axi on its own port, aligned to clk_core, no divider inside
     - bench reset_axi, reset_min
   * - DR-8
     - Serious
     - Line-budget multiply and step select did not fit one stage
     - Step from the fullness after pair p-5 and the line term of pair p-6, product pipelined
     - RTL timing at placement, bench workload
   * - DR-9
     - Serious
     - Farthest registers 2.5 mm from a centre root gave more than 3.5 ns of insertion
     - met4 trunk and spines, registers out of the corners, regions split by size, small regions hung on their spines; on the routed database, clock routes held to met3 and met4, region roots out of the slowest branches, branches balanced again
     - clock report script, flow runs 8, 10, 11, 13, 25, 26 and 27, trial 28b
   * - DR-10
     - Serious
     - A colour edge at the finest step needs more than the planned 72 bits
     - Bound derived from the code as 86 bits, packer and staging FIFO sized from it
     - bench flatnoise, model test
   * - DR-11
     - Minor
     - Port budgets above what the external delays leave
     - 6.2 ns in, 5.7 ns out
     - placed timing
   * - DR-12
     - Minor
     - Utilization counted before scan, taps and repair
     - Counted at placement with scan flops, taps and spares
     - floorplan check in CI
   * - DR-13
     - Minor
     - dont_touch spare flip-flops stop the clock tree builder
     - Only combinational spares are dont_touch
     - flow runs 11 and 13
   * - DR-14
     - Minor
     - Reciprocal indexed by pair position
     - Indexed by remaining pairs of the line
     - bench ``small_cases``
   * - DR-15
     - Minor
     - Revision B status bit on a clk_axi leaf or without reset misses events
     - Spare flip-flops with reset on the ungated clk_core leaf
     - revision B bench
   * - DR-16
     - Minor
     - AXI accesses to core registers during core reset
     - SLVERR with no effect
     - bench reset_core

3 Second review
===============

The second set of cases is listed in table 2. Each held against the
plan, and each fix is part of the specification from its first version.

Table 2. Second review

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - Serious
     - Counted stuffing inside a packet cannot be told from code, so the decoder loses the frame
     - A stuffing code (mode 1 0 0) inserted by the coder in pair order keeps the fullness at 1024 or more. Filled words only at the frame's tail
     - bench ``small_cases``, model decoder
   * - R2-2
     - Serious
     - The staging level and the fullness followed input gaps and link stalls, so the decoder could not know the step
     - Both are virtual levels in pair order (S drains 32 bits and F drains T bits per pair)
     - bench gaps, backpressure
   * - R2-3
     - Serious
     - Step 12 still gave pairs above the drain rate, so revision B could not stop an overflow
     - At step 12 every q is 0 and every valid history entry matches, so a pair takes at most 16 bits
     - model test
   * - R2-4
     - Serious
     - Enable or a core reset in mid-frame left ready low for ever
     - Pairs are discarded between frames, and a start-of-frame pair is held only while enabled
     - bench reset_core, frames
   * - R2-5
     - Serious
     - Discarded words stayed in the fullness, so later frames coded coarsely
     - The fullness, history and predicted sizes restart at every frame
     - bench overflow, reset_core
   * - R2-6
     - Serious
     - New settings were taken while the previous frame was still being sent
     - Start-of-frame pairs are held until the last trailer of the previous frame has left
     - bench frames
