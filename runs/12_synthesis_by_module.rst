.. ----------------------------------------------------------------------
.. 12_synthesis_by_module.rst
.. Flat against per-module technology mapping
.. ----------------------------------------------------------------------

=========================================
Run 12: technology mapping by module
=========================================

The front-end path fixes were timed alone before they were merged, and
the unit's wire-free slack did not follow its logic depth: ABC maps with
its speed script, which takes no delay target, so every path with slack
is given back to area recovery up to the delay of the deepest path in
the mapped netlist. Mapped flat, the deepest path of the whole block sets
that level for every unit.

Four syntheses were run with the flow's synth step, one thread each, on
the RTL of commit 7615ea7 (front-end fixes) and of commit 0877064 (front
and rate path fixes). Each netlist was timed in OpenSTA at ss_100C_1v60
with the functional SDC and no wire. Unbuffered fanout (the reset and
the clock-enable nets) puts the clock gate enables far out in every
netlist, so those are left out of the counts in table 1, which give the
clk_core flip-flop D pins below each slack.

Table 1. Flat and per-module mapping, wire-free slack at the slow corner

============= ========================= ======== ========== ===== ===== ===== =====
RTL           Mapping                   Cells    Cell area  < 0   < 1   < 2   < 3
============= ========================= ======== ========== ===== ===== ===== =====
7615ea7       flat                      77,818   0.621 mm2  626   1,386 2,630 3,789
7615ea7       every module kept         94,097   0.768 mm2  203   965   1,449 2,541
0877064       flat                      77,754   0.626 mm2  488   1,054 2,152 3,208
0877064       modules over 2,000 nand2  84,952   0.686 mm2  76    113   199   1,370
============= ========================= ======== ========== ===== ===== ===== =====

Keeping every module also kept each instance of vce_add apart, which cost
17% of cells. With the small modules flattened into their parents, the
endpoints within 1 ns of the limit fell from 1,054 to 113, for 9% more
cells. The flow now maps by module (SYNTH_HIERARCHICAL = 1,
SYNTH_MINIMUM_KEEP_SIZE = 2000) and still places and routes the block
flat.

The worst endpoints of the per-module netlist are the rate controller's
fullness, staging and line counts and the coder's pair total (S7), at
-3.07 ns wire-free, against -1.74 ns flat. That loop needs an RTL change
whatever the mapping. No placement was run in this comparison.
