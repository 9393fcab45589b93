.. ----------------------------------------------------------------------
.. floorplan.rst
.. Floorplan, power grid and clocking of vce_top
.. ----------------------------------------------------------------------

=====================================
Banian-VCE floorplan and clocking
=====================================

1 Die
=====

vce_top is placed flat on a rectangular die with a core inset of about
10 um on every side. The die is sized so that the standard cells after
placement (scan flip-flops, taps, spares and port buffers included) and the
ten SRAM macros fill 46% of the core, at an aspect ratio of 1.6:1.

The sizing rule is given in table 1. A is the placed standard-cell area,
M the macro area and C the core area.

Table 1. Die sizing

================================ =====================================
Quantity                         Value
================================ =====================================
SRAM macro                       683.1 um x 416.54 um, 0.2845 mm2
M, ten macros                    2.845 mm2
C                                (A + M) / 0.46
Core width, height               sqrt(1.6 C), sqrt(C / 1.6)
Die                              core plus 10.12 um (x) and 10.88 um (y)
================================ =====================================

The first placement (run 3) was made on an estimated die of 3450 um x
2160 um, from an expected 0.55 mm2 of placed cells. It held A = 1.098 mm2
after placement, and the die was then sized from that area to 3723.70 um
x 2336.48 um. The RTL changed after that, and the die was sized again
from the cells that the CI run of commit a873b93 placed on that die, as
given in table 2. On the old die those cells filled 43.9% with the
macros, below the 2-point tolerance. The macro rows need a core of about
3100 um x 2040 um whatever the cell area, which sets the smallest die.

Table 2. Die from the placed area of commit a873b93

================================ =====================================
Quantity                         Value
================================ =====================================
A, commit a873b93                0.922 mm2 (85,426 cells synthesized)
C = (A + M) / 0.46               8.19 mm2
Core                             3620.16 um x 2263.04 um
                                 (7,870 sites x 832 rows)
Die                              3640.40 um x 2284.80 um, 1.593:1
================================ =====================================

2 Macros
========

The line buffers of a slice are a row of four macros, word 0 at the west
end, so the 128-bit word of two pairs spans the row. The rows lie along
the north (slice 1) and south (slice 0) edges of the core with their data
pins facing the logic in the middle band, so the flip-flops that capture
the read data sit at the pins. The rate buffers lie in one row on the
centre line east of the clock root, slice 1 to the west with its write
port facing north and slice 0 to the east facing south, and the
packetizer lies beyond them at the east edge. Stacked either side of the
centre line, as first planned, they left channels of under 180 um beside
the line-buffer rows, where global routing overflowed (run 11). The rules
are given in table 3.

Table 3. Macro placement rules

================================ =====================================
Rule                             Value
================================ =====================================
Slice 1 line buffers             north row, R0, data pins south
Slice 0 line buffers             south row, MX, data pins north
Slice 1 rate buffer              on the centre line, MX, west
Slice 0 rate buffer              on the centre line, R0, east
Channel west of each macro       60 um (address and control pins)
Centre gap of each row           120 um (clock trunk)
Row to core edge                 20 um at least (port 1 tie-offs)
Rate buffer west edge            150 um east of the die centre
Channel between rate buffers     60 um
Halo (hard placement blockage)   10 um on every side
Macro top edge                   0.8 um above a multiple of 6.9 um
================================ =====================================

The top-edge rule comes from global routing at the macro pins: top edges
0.8 um above a multiple of 6.9 um routed, while 2.5 and 3.6 um overflowed.
Each top edge is therefore rounded down to that grid. The channels between line buffers
carry soft blockages, so that only repair buffers are placed there, because
logic packed into such channels overflowed global routing at their mouths.

The resulting places, from the floorplan of run 13, are given in table 4.
place_macro moves each macro onto its placement grid after the rounding,
by up to 0.33 um, so the north row ends 19.87 um below the core edge.

Table 4. Macro places (lower left corner of the bounding box, um)

========================================== ====== ======== ========
Instance (u_macro inside)                  Orient x        y
========================================== ====== ======== ========
u_slice1.u_front.u_pred.u_linebuf_0        R0     376.35   1889.19
u_slice1.u_front.u_pred.u_linebuf_1        R0     1118.79  1889.19
u_slice1.u_front.u_pred.u_linebuf_2        R0     1921.95  1889.19
u_slice1.u_front.u_pred.u_linebuf_3        R0     2665.31  1889.19
u_slice1.u_ratebuf.u_ram                   MX     2012.11  957.59
u_slice0.u_ratebuf.u_ram                   R0     2755.47  957.59
u_slice0.u_front.u_pred.u_linebuf_0        MX     376.35   32.79
u_slice0.u_front.u_pred.u_linebuf_1        MX     1118.79  32.79
u_slice0.u_front.u_pred.u_linebuf_2        MX     1921.95  32.79
u_slice0.u_front.u_pred.u_linebuf_3        MX     2665.31  32.79
========================================== ====== ======== ========

3 Pins
======

Pins are placed by edge from the data flow. The pixel and packet pins are
placed one by one on met3 tracks, with the data bits in order and the
handshake and framing pins in the middle of each group, so that every
register that one of them reaches can lie within 200 um of it. The north
pins are on met2, at a spacing of two tracks or more. The groups are
given in table 5, with H the die height and W the die width.

Table 5. Pin placement

=========================================== ======= ====================================
Ports                                       Edge    Place
=========================================== ======= ====================================
pix0_data[29:0], pix0_ready, pix0_valid,    west    centred on H/4, 2.04 um apart
pix0_sol, pix0_sof, pix0_data[59:30]
pix1_*, in the same order                   west    centred on 3H/4, 2.04 um apart
pkt_data[63:0], pkt_ready, pkt_valid,       east    centred on H/2, 1.36 um apart
pkt_sop, pkt_eop, pkt_data[127:64]
clk_core                                    north   W/2, fixed, in the row's centre gap
rst_core_n, scan_mode, scan_en, scan_in,    north   W/2 +- 50 um, in the centre gap
scan_out
clk_axi, rst_axi_n, axi_*                   north   from the east end of the north row
                                                    plus 10 um to W - 20 um
=========================================== ======= ====================================

The AXI pins lie east of the north macro row, beside the register file and
the clk_axi root, since the row leaves no other opening on the north edge
of the east half.

4 Placement
===========

Registers are kept out of the die corners by hard placement blockages of
250 um x 250 um at the four core corners, and the taps that fall inside
them are removed. Taps are placed every 14 um in every row, which keeps
each cell within the 15 um tap distance.

The three clock gates (u_clk_ctrl.u_gate_slice0, u_gate_slice1 and
u_gate_pktz, cell u_icg) are fixed before placement at the die centre, two
rows apart, with the slice 1 gate to the north and the slice 0 gate to the
south.

Global placement is timing driven at a target density of 0.55. The
routability-driven mode is off, because its inflation passes took most of
the placement time; congestion is judged by a global route of the placed
design instead.

Each register that a pixel or packet pin reaches through logic (forward
from an input, backward to an output, up to the first flip-flop) is placed
at the mean height of those pins, in one of five columns 15 um apart
beside its edge, before the timing-driven global placement, and held there
(FIRM) while it runs, so that the placer draws the logic between pin and
register to the edge. After global placement the registers are released
at the same places, and legalization spreads them from there. In run 14
the registers were moved only after global placement; their input logic
then stayed near the middle of the die, and pix1_valid to
u_pwr_ctrl/ready[1] took 2 ns of repeaters back to the pin (-1.35 ns).
Held during placement (run 17), no path of the block missed
at placement.

Spare cells are added after global placement as clusters spread over
the logic, which is every 20 um tile that holds a placed cell, outside
the macros and keep-outs. Each cluster goes on the tile farthest from
every cluster so far, starting at the core's centre, until the count
gives 2.15% of the cell area at global placement (which repair and the
clock tree dilute to about 2%), and then on while a tile lies more than
0.85 of the pitch from every cluster, up to 15% more. Where a channel
between macros is too narrow for a row of the cluster, the cluster
stands as a column, one cell a row. Spare flops are clock sinks, so no
cluster goes on bare core away from the logic. Up to flow run 18 the
clusters stood on a regular grid over the 100 um bins that placed cells
filled to a fifth or more, which left the sparse logic along the core
edges up to 866 um from a cluster; on run 18's global placement the
spread over tiles left 83 of 88,221 logic cells beyond one pitch, at
most 111 um for a pitch of 107 um (a trial of flow/scripts/spares.tcl
on that database, legalized, with scripts/spare_check; the clock tree
has not been built on it). A cluster holds two inv_2, nand2_2, nor2_2, a21oi_2, a22o_2,
xor2_2, mux2_2 and one sdfrtp_1 with a conb_1 tie, about 101 um2. Combinational spares have their
inputs tied low and are dont_touch. Spare flip-flops are left free, take
the clock and reset of the nearest flip-flop, and are stitched into the
scan chains. Two more spare flip-flops are placed beside the clk_core
flip-flops of u_regs (status capture and read data), on the ungated
clk_core leaf.

The tree builder clusters spare flip-flops onto leaves of their own (13
of them on run 21's final database), so the ECO stage moves each spare
flip-flop on a leaf without functional flip-flops to the leaf of the
nearest functional flip-flop behind the same clock gate, where one lies
within 200 um, and removes the clock buffers left idle
(flow/scripts/spare_clocks.tcl). On run 21's routed database that moved
8 of the 13; the other five had no such flip-flop nearer than 640 um.

Scan flip-flops replace every flip-flop at the floorplan. After global
placement the flip-flops, spares included, are grouped by the clock tree
that reaches them (clk_axi, the ungated clk_core and each gated branch),
and the groups are walked from west to east, a large group in serpentine
strips of half a chain and a small one by nearest neighbour. The walk is
cut into eight chains of equal length, from scan_in[k] to scan_out[k],
which differ by one flip-flop at most. Where a chain passes between the
clk_core and clk_axi trees, a lockup latch (dlxtn_1) clocked by the
launching flip-flop's clock is placed beside it. The gated branches of
clk_core need no latch, because scan_en holds every root gate open in
shift mode and the branches are balanced under one root. No chain ends on
the first stage of a reset synchronizer. Each chain's last flip-flop
reaches its scan_out through an AND gate with scan_en (scan_out_gate_K,
placed beside the port), so that scan_out is 0 in operation as the
interface specification gives it; a database routed before the stitch
made the gate gets it from the scripted ECO stage after routing
(flow/scripts/eco_route.tcl). scripts/scan_shift flushes every
chain of a placed or routed database in a gate-level simulation.

5 Power grid
============

The grid is VDD and VSS with its pins on met5, where the chip's grid
arrives. The straps are given in table 6.

Table 6. Power straps

=========== ======== ======== ========= =====================================
Layer       Width    Pitch    Direction Connects
=========== ======== ======== ========= =====================================
met1        0.48 um  row      east      cell rails, to met4
met4        1.6 um   38.64 um north     rails to met5
met5        1.6 um   54.4 um  east      pins, met4 straps, SRAM rings
=========== ======== ======== ========= =====================================

The met4 pitch is below the 40 um of row that is left in each 60 um
channel between line buffers, so that every cut row segment meets a strap
of each net. The SRAM rings (vccd1, vssd1 on met3 and met4) are joined by
the met5 straps that cross them. Signals are routed on met1 to met4 only.

6 Clock distribution
====================

clk_core enters at the north pin in the centre gap of the north macro
row. A clkbuf_16 40 um below the pin drives the trunk down the gap to the
root at the die centre, where the three clock gates and a buf_8 for the
ungated registers sit. The trunk net is not rebuffered.

Below the root, the sinks of each branch are split in halves across the
longer side of their spread, at the median, until every region holds at
most 250 sinks within 500 um, so that the tree builder makes a tree of
two levels below each region. Every region has a buf_16 spine driver,
placed up to 150 um out from its branch root toward its region, which
drives an unbranched spine to its regional tree (clkbuf_8 and clkbuf_16,
800 um between buffers on long wires). A clkbuf_16 halfway out toward
each group of eight spine drivers feeds them, so that the gate drives
only short wires. Stacked in columns beside the root, the drivers
overflowed global routing there (run 13). Each SRAM has a spine
driver of its own and no tree, with a clkbuf_8 beside each clock pin in
use, and port 1 of each line buffer has its clock tied off. The tree builder balances each region alone, so clkbuf_8
stages (about 0.23 ns each at the slow corner) are then added ahead of
the spine driver of each faster region until its latest sink is level
with the slowest region. The balance reads clock wires with the
platform's met3 values (0.215 fF/um), with which the 2.1 mm spines of
the direct regions read 0.86 ns from spine driver to leaf buffer on run
21's tree, against 0.45 ns once routed and extracted, so those regions
come out 0.5 to 0.63 ns early. Flow run 22 read every clock wire as met4
(0.148 fF/um) instead: the direct regions' estimates before balance
hardly moved (mean 2.844 against 2.850 ns), the balance target fell from
3.708 to 3.578 ns, and once routed a pixel port register came out at
2.722 ns against a latest sink at 3.922 ns, so the setting was taken
out. Why the direct regions come out early is not yet found. clk_axi has one tree from its own pin at the
north-east, delayed at its root by clkbuf_8 stages to the same level,
because the two clock pins carry one tester clock in shift mode and the
crossings between the clocks are timed as synchronous. Spare cells lie
over the logic only, since spare flops at the die edges set the slowest
regions of the earlier trees (run 10).

A region of 16 sinks or fewer, such as a few port registers at the die
edge, has no tree below its spine, only a clkbuf_8 at the mean place of
its sinks. Driven over the spine directly, such registers and the SRAM
clock pins saw up to 797 ps of clock slew at the typical corner on run
17's routed database, against the 150 ps that sign-off allows.

Once the block is routed, the fix stage (flow/scripts/eco_fix.tcl, flow
run 23) changes the tree locally, timed on the extraction of the routed
database: clkbuf_8 stages go ahead of the leaves whose port registers
arrive more than 0.3 ns before the mean clock arrival (21 stages on 13
leaves in run 23); sinks more than 120 um from their leaf buffer on a
leaf whose slew exceeds 0.19 ns at ss_100C_1v60 move to a nearer leaf
behind the same gate, or to a copy of a near leaf's buffer fed from
that leaf's input net (a near SRAM leaf for the slice 1 rate-buffer
capture registers, which take the SRAM's read word), with the antenna
diodes that guarded them; and a line buffer whose read paths fail loses
one balance stage on its own branch (useful skew; its inputs had 2.8 ns
of setup slack in run 23). Sinks with no leaf near at all (spare
flip-flops at the die edges, 294 to 871 um from the nearest leaf of
their gate in run 23) hang on a clkbuf_16 beside their own leaf buffer,
which drives a clkbuf_8 beside each group of them, so that the long
wire's slew falls on a buffer input and not on a register's clock pin
(flow run 24; in run 23 the clkbuf_16 drove spare_006_flop over 664 um
itself, 171.61 ps at tt_025C_1v80).

Before those changes, the fix stage balances the branches again on the
routed database's extraction (flow/scripts/branch_balance.tcl, commit
9e0d8b9). A branch is the spine driver or SRAM clock driver (for
clk_axi, the root buffer of its tree) below a chain of balance stages;
it comes earlier by taking out stages of its chain and later by a
clkbuf_8 put ahead of it. The top is the lowest time that every
branch's latest sink can reach, and each branch then moves as late as
it can with its latest sink at or before the top, with at most three
stages added, as far as no path between the branch and the rest of the
design loses setup slack below 0.1 ns (paths inside a branch do not
change). The far sinks of slow leaves, which the leaf fix then moves,
are left out of the figures. The far sinks' own clkbuf_16 taps the tree
at the level (leaf net, leaf input, or the input of the buffer above)
whose expected arrival comes nearest the leaf's other sinks (commit
f07f5d2), since on the leaf net they came latest of all once routed
(trial t25a: spare_023_flop at 4.257 ns against 3.755 ns for the latest
functional sink).

On flow run 25 (runs/25_branch_balance.rst) the branches' latest sinks
the port registers lay from 2.911 to 3.905 ns at ss_100C_1v60 around a
mean of 3.504 ns on the ECO's extraction; the top came to 3.737 ns, set
by clk_slice0_spine27329, whose one removable stage was not enough, and
75 branches moved (6 stages out, 91 in). On
the final database, clk_core's sinks lie from 2.825 to 3.687 ns (run 24:
2.827 to 3.918 ns): the earliest is slice 1 line buffer 0's SRAM, whose
balance stage the fix stage then takes off for its read paths, and the
latest a spare flop on a copy of an SRAM leaf. So the balance does
not bring the insertion delay under 3.5 ns on this tree: the branch
that sets the top has no stage left to take out, and the slowest
regions lie 1.2 to 1.4 mm from the root at the die ends (run 17).

With the kit's maximum extraction rules at ss_100C_1v60, as the fix
stage reads the routed database, run 25's final database reads 2.975
to 3.812 ns (clk_axi up to 3.598 ns), and the clock report reads the
final database that way since commit 6ac1e70. On the branch that sets
the top (clk_slice0_spine27329) the trunk buffer takes 0.43 ns, the
clock gate 0.75 ns, the feed buffer 0.56 ns, the spine driver with its
1.6 mm spine 0.74 ns and the tree builder's region root 0.70 ns (with
0.65 ns of slew at its input) before leaves that all lie within about
150 um of that root. Flow run 26 took the roots out of the 29 slowest
branches in the fix stage, so that the spine drivers drive the leaves,
expecting 0.4 to 0.58 ns earlier branches and a top of 3.18 ns; the
fix stage's incremental global route put the merged spine nets on met1
and met2 (clk_slice1_region27202: 944 um of met1 and 488 um of met2,
2,884 ohms, against 874 um of met3 and 293 um of met4, 387 ohms, on run
25), and the first round's routed result read 2.778 to 3.915 ns. Run
27, the fix stage without that step on run 25's ECO database, reads
2.975 to 3.858 ns with those rules.

The router does not keep every clock net on met3 and met4, although
they are the clock layers of its settings: on run 27's final database
the tree's nets above the leaves carried 13.9 mm of met1 and 12.7 mm of
met2, up to 850 um of met1 on one spine, from the ECO stage's global
route and from antenna repair, which routes the nets that get diodes
again globally. The fix stage therefore takes the wires off tree nets
whose global routes run on met1 or met2 and moves those routes up
(runs on met1 to met3, runs on met2 to met4), and so do the antenna
rounds after detailed routing, before the nets are routed in detail
again. With that, the region roots out of the slowest branches and a
second balance on the extraction of the first round's routed result,
trial 28b (runs/28_clock_routes.rst) reads 2.950 to 3.466 ns (skew
0.516 ns, clk_axi up to 3.204 ns), with 4.0 mm of met1 left on the
tree's nets above the leaves. Moving the spine of run 27's latest
branch alone from met1 to met3 (trial 28a) brought that branch only
0.034 ns earlier, since its delay is mostly the spine driver's with
0.34 pF at the slow corner; the gain of trial 28b comes from the roots
taken out and the second balance.

On the present layout, flow run 33 (runs/33_both_mends.rst), the
fix stage ran in four rounds with the leaf fix in each and a closing
round that changed nothing; its last round expected the clk_core port
registers from 3.121 to 3.462 ns around a mean of 3.345 ns. The final
database reads clk_core from 3.056 ns (u_slice0/slice_idle) to 3.588 ns
(u_slice0/u_rc/slice_base[16]; skew 0.532 ns) and clk_axi up to 3.289
ns with the kit's maximum rules, so the skew limit and clk_axi's
insertion limit are met, and clk_core's insertion limit is not.
The leaf fix can leave a leaf buffer with no sink; the fix stage
removes such a buffer.

The number of regions follows the placement. In run 13 the block had 132 spines, and the trees
built on it are given in table 7.

Table 7. Clock trees of the flow runs, slow corner

=============== ============================== ========== ======= ============
Run             Structure                      Insertion  Skew    Shift skew
=============== ============================== ========== ======= ============
8               equal-count regions            4.113 ns   0.803   2.546 ns
11              regions by size                3.511 ns   0.389   clk_axi
                                                                  over-delayed
13              regions by size, clk_axi       4.351 ns   0.432   0.489 ns
                balanced
t17, on run 13  as 13, small regions without   3.540 ns   0.296   n/a
                a tree
15              as t17, spine drivers spread   3.696 ns   0.312   0.312 ns
                out from the root
17              as 15, on the placement with   3.664 ns   0.354   0.382 ns
                the port registers held
=============== ============================== ========== ======= ============

For runs 15 and 17, insertion is the latest sink of either clock. In run 17 the
slowest regions lie 1.2 to 1.4 mm from the root at the die ends: the
slice gate takes 0.70 ns, the feed of nine spines 0.45 ns, the spine
driver with its wire 0.55 ns and the region root, which drives 17 loads
with an input slew of about 0.5 ns, 0.65 to 0.70 ns, and every other
branch is delayed to them. The block still misses the 3.5 ns limit.

The tree builder gives the root nets of each regional tree a non-default
rule. The router's antenna repair stopped on one of them (run 17), so
the rules are taken off before global routing, and clock nets are routed
on the default rule, with met3 and met4 as their layers.

The earlier trial trees are given in table 8. Figures are the rising clock
arrival at every flip-flop and SRAM clock pin, at ss_100C_1v60 and
ff_n40C_1v95, with placement parasitics. Runs 4 and 5 used one tree for
each branch. Run 8 used the regions, on the placement of run 7.

Table 8. Trial clock trees

=============== ======= ========== ========== ========== ========== ========== ==========
Clock           Corner  Insertion, Skew,      Insertion, Skew,      Insertion, Skew,
                        run 4      run 4      run 5      run 5      run 8      run 8
=============== ======= ========== ========== ========== ========== ========== ==========
clk_core        slow    5.266 ns   1.697 ns   5.199 ns   1.320 ns   4.113 ns   0.803 ns
clk_core        fast    2.150 ns   0.745 ns   2.125 ns   0.564 ns   1.848 ns   0.484 ns
clk_axi         slow    1.705 ns   0.139 ns   1.430 ns   0.065 ns   1.693 ns   0.125 ns
clk_axi         fast    0.700 ns   0.083 ns   0.578 ns   0.035 ns   0.689 ns   0.071 ns
=============== ======= ========== ========== ========== ========== ========== ==========

The clock gates see the clock 0.61 ns after the pin at the slow corner,
within the 0.9 ns budget to the root. The gate and its clkbuf_16 feed
reach the spine drivers at about 1.47 ns, against 1.35 ns for the root and
gate in the budget. Regions whose farthest sink lies within 1.2 mm of the
root finish by 3.45 ns, while the end columns of the slices, up to 2.5 mm
out, take up to 4.14 ns. clk_core therefore still misses both limits at
the slow corner (run 8).

7 Budgets
=========

The budgets are checked against the placement and tree of run 13, and
the trial tree t17 on that placement, in table 9. Timing is at
ss_100C_1v60 with placement parasitics and ideal clocks.

Table 9. Budgets against runs

====================================== ====================== ============================ ======
Item                                   Budget                 Measured                     Run
====================================== ====================== ============================ ======
Reconstruction loop and history        setup slack 0          -0.51 ns (quantizer)         13
search
Pixel input to first register          6.2 ns, within 200 um  494 registers over 200 um    13
Rate controller reserve                3 ns of setup slack    2.80 ns wire-free, not       RTL
                                                              placed                       only
Clock insertion delay                  3.1 ns (limit 3.5)     4.351 ns, 3.540 ns in t17    13
Clock skew                             0.4 ns (limit 0.6)     0.432 ns, 0.296 ns in t17    13
Spare cells                            2% of cell area        2.05% (178 clusters)         13
====================================== ====================== ============================ ======

The line buffer read from the falling edge and the packet output
registers were not measured in run 13. Static IR drop and idle power are
judged by sign-off and the power runs and are not derived here.
