.. ----------------------------------------------------------------------
.. 26_region_roots.rst
.. Fix stage trial: region roots out of the slowest clock branches
.. ----------------------------------------------------------------------

=================================================================
Run 26: region roots out of the slowest clock branches (stopped)
=================================================================

Run 26 is the fix stage of commit c32541d on run 25's ECO database
(5_5_eco.odb, unchanged), in a clone of that commit with run 25's build
folder copied, with `make signoff NUM_CORES=14`. It was stopped during
its second round, and it has no final database, no sign-off and no own
checks. It decided that the region-root step, as routed by the fix
stage's incremental global route, makes the clock later, and commit
da1c39e turns the step off (FIX_ROOT_BYPASS=0) with the second round's
balance (FIX_BALANCE_ROUND2=0).

How it was run, plainly:

* A first start at c068ae3 crashed (signal 11) in the incremental global
  route's update of its changed routes, after 29 roots and 155 balance
  stages had been destroyed with their nets during that route; commit
  c32541d cuts a removed cell off from its nets and destroys it and its
  emptied net once the route has ended. The second start, at c32541d,
  is run 26.
* A test of round 1 alone (at the working tree of c068ae3, without the
  spare flop change) had been run before and stopped after its global
  route; its figures match round 1's below.
* Round 1's detailed routing took 1 h 31 min with 14 threads; round 2
  was stopped during its branch balance, when its figures (section 3)
  showed the bypassed branches late.

1 Why
=====

On run 25's final database, extracted with the kit's maximum rules at
ss_100C_1v60 (as the fix stage reads it), clk_core's sinks lie from
2.975 to 3.812 ns. The branch that set the balance's top in run 25,
clk_slice0_spine27329, has no balance stage left; along its path
(read with a scratch script that is not in the repository) the clock
gate takes 0.75 ns, the feed buffer 0.56 ns, the spine driver 0.51 ns
and its 1.6 mm spine 0.22 ns, and the tree builder's region root
(clkbuf_0_clk_slice0_region27322) 0.70 ns, with 0.65 ns of slew at its
input, before its sixteen leaves, which all lie within about 150 um of
it. Without the root, the spine driver (a buf_16, 5 pF allowed) would
drive the leaves itself.

2 Round 1
=========

The region-root step (section 0a of flow/scripts/eco_fix.tcl) took the
roots out of 29 branches in order of their floor, expecting each to
come earlier by the root's delay to its nearest load less 0.15 ns::

    FIX round 1, extracted: setup -0.209 ns (TNS -0.72), hold 0.083 ns, 0 slew and 1 capacitance violations
    FIX: region roots: 96 branches can lose theirs; 29 taken out, top expected 3.148 ns (latest sink on a branch kept or unmovable: 3.093 ns)
    FIX: clkbuf_0_clk_slice0_region27322 out of branch clk_slice0_spine27329 (floor 3.707 ns, expected gain 0.563 ns): 16 loads onto clk_slice0_region27322
    FIX: clkbuf_0_clk_slice1_region27202 out of branch clk_slice1_spine27209 (floor 3.519 ns, expected gain 0.583 ns): 16 loads onto clk_slice1_region27202
    FIX after region roots out (the spine nets' new pins without wire): setup -0.811 ns (TNS -75.03), hold -0.166 ns, 0 slew and 1 capacitance violations
    FIX: branch balance over 135 branches, top 3.178 ns, set by clk_slice1_spine27218
    FIX: 93 branches moved, 155 stages out, 5 in; branch sinks expected from 2.876 to 3.657 ns
    FIX after setup sizing: setup 0.039 ns (TNS 0.00), hold -0.084 ns, 0 slew and 1 capacitance violations
    FIX after hold repair: setup 0.039 ns (TNS 0.00), hold 0.051 ns, 0 slew and 1 capacitance violations
    FIX: 1253 nets of new, changed or moved cells; wires taken off 1182
    FIX: 188 removed cells and 188 emptied nets destroyed after global routing

Nine branches above the top were held by the setup rule (for example
clk_slice0_spine27299 at 3.540 ns). The timer read the spine nets' new
pins without wire, so after the roots came out it read those branches
0.87 ns earlier (clk_slice0_spine27329's sink u_slice0/entry_data[0][1]
from 3.688 to 2.819 ns in a check on run 25's final database), and the
setup sizing and hold repair of round 1 worked on that view. The SRAM
skew step took four balance stages off line buffer branches, the leaf
step moved 115 sinks and put 9 on branch buffers, as in run 25; the
spare flop change of c068ae3 (a far spare may join a leaf of the same
clock behind another gate) moved spare_030_flop and spare_114_flop onto
functional leaves behind another gate, 150 and 101 um away, where run
25 had put them on copies of an SRAM leaf buffer and of a leaf buffer.

Detailed routing of the 1,253 nets: 30,966 violations after the first
pass, none after the 23rd (1 h 31 min), then antenna rounds of 48 and
5 nets; none left.

3 Round 1 routed and extracted
==============================

The extraction of round 1's routed result (maximum rules), as the
second round read it::

    FIX round 2, extracted: setup -0.223 ns (TNS -0.65), hold 0.024 ns, 0 slew and 0 capacitance violations
    FIX round 2, extracted: clock pin slew up to 0.209 ns, 14 pins over 0.19 ns; clk_core mean 3.283, port registers 2.941 to 3.772
    FIX: branch balance over 139 branches, top 3.665 ns, set by clk_slice1_spine27209
    FIX: 120 branches moved, 3 stages out, 207 in; branch sinks expected from 3.145 to 3.696 ns

The clk_core sinks read 2.778 to 3.915 ns on that extraction (a sink
dump, not scripts/clock_report.tcl), against 2.975 to 3.812 ns on run
25's final database with the same rules. The bypassed branches came out
late:

Table 1. Bypassed branches, latest sink at ss_100C_1v60

============================= ========== ========== ===================
Branch                        Floor      Expected   Round 1 routed
                              before     floor      (latest sink)
============================= ========== ========== ===================
clk_slice0_spine27329         3.707      3.144      3.457
clk_slice1_spine27209         3.519      2.936      3.915 (one stage
                                                    added)
clk_slice0_spine27328         3.496      2.922      3.585
clk_slice0_spine27324         3.457      2.921      3.618
clk_pktz_spine27348           3.407      2.928      3.772
============================= ========== ========== ===================

The cause is the route of the merged spine nets. On run 25's final
database clk_slice1_region27202 (the spine) ran 874 um on met3 and
293 um on met4 (387 ohms, 0.223 pF), and the root's own net 537 um on
met3 and 278 um on met4. On round 1's routed result the merged net ran
944 um on met1, 488 um on met2, 215 um on met3 and 200 um on met4
(2,884 ohms, 0.343 pF, 73 vias): its leaves saw 1.48 ns of slew and
0.73 ns of wire delay, and took 0.81 ns themselves.
clk_slice0_region27322 went from 725/712/183 um (met1/met3/met4) to
653 um of met1, 220 of met2, 922 of met3 and 182 of met4 (2,105 ohms
against 1,515). The fix stage's incremental global route put those
nets on the lower layers; the flow's and the ECO stage's full global
routes keep clocks on met3 and met4.

4 Trial t26b
============

Round 1 of the fix stage was run again with the flow's routing layers
and capacity adjustment (fastroute.tcl) sourced before the incremental
global route. Its guides for clk_slice1_region27202 were as before
(met1 and met2 boxes over 1,416 and 798 um, met3 and met4 over 548 and
424 um, against 1,422, 863, 458 and 267 um without), so the setting
does not reach the incremental route, and the change was not kept.
Both guide sets read with global-route parasitics gave the bypassed
branches within 0.07 ns of each other (clk_slice0_spine27329 3.451 and
3.480 ns).

A third trial (t26c, round 1 again with 2 threads) added a second
incremental global route after the first, with the signal layers set
to met3 and met4 and the 135 touched clock nets that drive clock
buffers marked for routing by taking their driver pin off and on again;
the guides of clk_slice1_region27202 came out exactly as without it
(1,422, 863, 458 and 267 um on met1 to met4), so that route changed
nothing either, and it was not kept.

5 Left open
===========

* The region-root step needs a route that keeps the merged spines on
  met3 and met4 (for example the spine's own wire kept and only the
  short connections to the leaves routed, or a full global route of the
  block as in the ECO stage); it is off in the committed flow.
* Round 1's sizing and hold repair worked on a timer that read the
  merged spines without wire; a step that changes long clock nets needs
  an estimate of their wire before the repairs.
* The second round's balance (FIX_BALANCE_ROUND2) was not routed.
