# Banian-VCE

Banian-VCE is the line-based video compression encoder of an HDBaseT
extender transmitter. Two slice encoders each take one 1920-pixel half of
every line as pairs of 30-bit pixels, code them with a YCoCg-R transform,
a median-adaptive predictor, an indexed color history, a one-cycle
quantizer and reconstruction loop and a variable-length coder, and a
packetizer merges both slices into 128-bit link packets. A frame is either
compressed to a target of 8 to 12 bits per pixel or passed through. The
block is implemented flat as `vce_top` in sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, for 82.5 MHz at ss_100C_1v60.

![Routed layout of vce_top, trial 28b](doc/layout.png)

The picture shows the routed and filled layout of trial 28b, made from
the RTL as it stood before commits e80ade8 and 0fcd766 (cell
outlines in blue, met4 in green, met5 straps in yellow): the line
buffers of the two slices along the north and south edges, the two rate
buffers in one row on the centre line east of the clock root, and the
logic in the middle band, where most met4 wiring runs.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Flow runs are recorded in runs/. Figures that rest on
the typical-only SRAM models are estimates. The layout figures, from
the core clock row to the scan shift row, are of runs 25 and 27 and
trial 28b, whose RTL is that of commit 4066a7d, before the repairs of
commits e80ade8 and 0fcd766 (section RTL freeze). The repaired RTL has
been taken through the ECO stage by flow run 29 (runs/29_rtl_repairs.rst),
and no layout of it has reached GDS or sign-off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 3.99 pixels per cycle | 4.00 | bench `test=workload`, `.ci/run`, commit 4b8f4c1 |
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | trial 28b: setup +0.121 ns at ss_100C_1v60 (slice 0's quantizer loop), hold +0.074 ns at ff_n40C_1v95, in both modes, at sign-off. Run 27 (the fix stage of da1c39e on run 25's ECO database): setup +0.306 ns at ss_100C_1v60 (u_pwr_ctrl to slice 0's coder), hold +0.060 ns at ff_n40C_1v95, in both modes, at sign-off (SIGNOFF OPEN on sdc alone). Run 25 (clean build) met at sign-off: setup +0.258 ns, hold +0.060 ns (SIGNOFF OPEN on sdc alone); run 24: +0.227 and +0.104 ns; run 22: -0.225 ns at 3 endpoints | `signoff run`, trial 28b, flow runs 27 and 25 |
| Size | about 37,000 cells | missed: 84,908 cells synthesized, 78,126 of them counted by the size check (buffers and ties aside) against its bar of 55,500 (1.5 times the 37,000 planned), 8 history entries; 85,416 in runs 22 to 25 | `signoff run --only size`, flow run 29 |
| Utilization and aspect ratio | 46% at 1.6:1 | 46.1% at 1.593:1 (927,734 um2 of cells) | flow run 22, `make check-floorplan` |
| Clock insertion delay | at most 3.5 ns | trial 28b: 3.466 ns (clk_core) and 3.204 ns (clk_axi) at ss_100C_1v60 with the kit's maximum extraction rules, in both modes; run 27, the last whole flow run: 3.858 and 3.598 ns; run 25: 3.812 and 3.598 ns | trial 28b (fix stage of 6b0b019 and af4a03c on run 25's ECO database), `scripts/clock_report.tcl`; flow runs 27 and 25 |
| Clock skew | within 0.6 ns | trial 28b: 0.516 ns (clk_core, 2.950 ns at slice 0 line buffer 1's SRAM, clocked early for its read paths, to 3.466 ns); run 27: 0.883 ns; run 25: 0.837 ns | trial 28b; flow runs 27 and 25 |
| Global routing | no overflow | none after 24 extra iterations; setup repaired to -0.197 ns on fitted wire capacitance, -1.31 ns after antenna repair (5,550 diodes; extracted after detailed routing: -0.439 ns); the ECO stage's new global route of the whole block read -0.819 ns and its repair rounds ended at -0.412 ns on two endpoints (global-route parasitics) | flow run 22 |
| Detailed routing | no violation | run 25 (clean build): none after 10 passes (69,278 after the first), then two antenna rounds (119 and 4 nets); the ECO stage's route of the whole block none after 10 passes, then two antenna rounds (578 and 31 nets); the fix stage's first round routed 461 nets again (none after 9 passes, then one antenna round of 6 nets), its second 48; no antenna violation | flow run 25 |
| Design rules | the kit's DRC deck clean | clean: every rule of the deck passes on trial 28b's GDS (3,984 s; runs 22 to 25 and 27 also passed); density is not checked and the SRAMs are black boxes, as the command notes | `signoff run`, trial 28b |
| Static IR drop | 3% per rail | 0.08% on VDD (1.49 mV), 0.09% on VSS (1.54 mV) on trial 28b, with 6 mW for each SRAM (estimate); run 27: 0.07% and 0.09% | `signoff run`, trial 28b, flow runs 25 and 27 |
| Idle power | at most 15% of full load | 7.2% at ss_100C_1v60 (6.380 of 88.056 mW scaled to 248.8 Mpixel/s), 6.6% at tt, extracted parasitics, SRAM power excluded (trial 28b); run 27: 7.6% and 7.0% | `make check-idle-power` on the final databases of trial 28b and run 27 |
| Spare cells | about 2% of cell area, spread evenly | 2.13% in 198 clusters (trial 28b: 2.14%); spread fails (largest gap 313 um for one pitch of 111 um, at a tile on the north edge that holds one repair buffer); 19 spare flops sit on clock nets without functional flops (run 24: 20, run 22: 5), since the fix stage puts spares that lie far from every leaf of their gate on clock buffers of their own for the clock pin slew limit | `make check-spares`, final databases of runs 27 and 25 and trial 28b (the same figures) |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.58% of branches, two exclusions | `signoff run --only coverage`, commit 4b8f4c1 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (survivors 26 and 29, whose arguments tb/README.rst gives) | `signoff run --only mutants`, commit 4b8f4c1 |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, `.ci/run` |
| Reset crossings | each register that one clock samples changes only at that clock's edge or through a synchronizer, with either reset alone | pass (two AXI response registers noted) | `make check-reset-crossings`, `.ci/run` |
| RTL assertions | none fires in any bench run | pass: 12 runs | `make check-assertions`, `.ci/run` |
| Scan shift | every chain flushed | pass: 8 chains, 1,270 shift cycles, on the routed database | `make check-scan-shift`, final databases of trial 28b and runs 27 and 25 |

The block is not signed off. Flow run 25 (runs/25_branch_balance.rst)
is the whole flow from synthesis to GDS on a clean clone, with the tree
step as committed. Its ECO stage takes the wires off every signal net
of the routed database, routes the block again globally with the
flow's antenna diodes in place, repairs on those estimates in up to
three rounds of repair and legalization, moves spare flops off clock
leaves of their own, and routes the whole block again in detail. The
fix stage then works on the database's own extraction: it balances the
clock branches again (balance stages out of late branches and in ahead
of early ones, as far as setup allows), puts clock stages ahead of
leaves whose port registers still come early, moves the far sinks of
slow clock leaves to nearer leaves or onto buffers that tap the tree
where their arrival comes nearest the leaf's, takes a balance stage off
the clock of an SRAM whose read paths fail, sizes drivers for slew,
capacitance and setup, buffers an SRAM output over its limit, and
repairs hold; it legalizes with every unchanged cell held in place and
routes only the touched nets again, and then makes a second round of
sizing and hold repair on the extraction of the first round's routed
result. On run 25 the `signoff` command ended SIGNOFF OPEN with 28
checks passed, among them slack (setup +0.258 ns at ss_100C_1v60, hold
+0.060 ns at ff_n40C_1v95), electrical (no slew, capacitance or fanout
miss), clocks (no clock pin over 150 ps at the typical corner, port
register skew met), routing, LVS, the DRC deck and IR drop, and every
function, equivalence, coverage, mutant and gate-level check, with sdc
open on three port budgets. SIGNOFF OPEN is not signed off. Run 24
(runs/24_two_round_fix.rst, run 22's ECO database with an earlier fix
stage) had the same verdict.

Flow run 26 (runs/26_region_roots.rst) took the tree builder's region
roots out of the 29 slowest clock branches in the fix stage, so that
their spine drivers drive the leaves, but the fix stage's incremental
global route put the merged spine nets on met1 and met2 and the
branches came out later. Flow run 27 (runs/27_fix_as_committed.rst), the
fix stage of da1c39e without that step on run 25's ECO database, ended
SIGNOFF OPEN as run 25 did (setup +0.306 ns, hold +0.060 ns, the DRC
deck clean in 3,410 s), with clock insertion at 3.858 ns and skew at
0.883 ns.

Run 28 (runs/28_clock_routes.rst) found that the router leaves part of
the clock tree on met1 and met2, although the flow sets met3 and met4
for clock nets: on run 27's final database the tree's nets above the
leaves carried 13.9 mm of met1, up to 850 um on one spine. The fix stage
now takes the wires off such nets and moves their global routes up to
met3 and met4, as do the antenna rounds of eco_detail.tcl, takes the
region roots out again, and balances the branches once more in its
second round, adding only the stages that the skew needs
(flow/scripts/eco_fix.tcl, defaults of b2d2e98). Trial 28b, that fix
stage on run 25's ECO database (its first round without the window and
without the antenna rounds' step), reads clk_core from 2.950 to 3.466 ns
(skew 0.516 ns) and clk_axi up to 3.204 ns on its final database, so
the clock limits are met there. Its sign-off ended SIGNOFF OPEN with
28 checks passed (setup +0.121 ns, hold +0.074 ns, the DRC deck clean
in 3,984 s) and sdc open as on run 25, and runs/signoff.csv holds its
figures. The only whole flow run of the committed scripts since is run
29, on the repaired RTL.

Flow run 29 (runs/29_rtl_repairs.rst) takes the repaired RTL of
commits e80ade8 and 0fcd766 through the committed flow from synthesis.
Its synthesis gives 84,908 cells, its placement passes the placement
check and the early sign-off, global routing ends with no overflow, and
detailed routing with no violation. The ECO stage read setup -0.611 ns
(TNS -8.34 ns) on the extraction of the routed block, against -0.235 ns
on run 25, and after its repair and whole-block route left one antenna
net to the fix stage. Its fix stage, finishing and sign-off have not
run, so none of the layout figures above is of the repaired RTL.

Of the project's own checks on trial 28b, clock insertion and skew, scan
shift, idle power (7.2% at ss_100C_1v60), the placement check and the four-state
reset simulation pass. The spare spread (313 um for a pitch of 111 um)
and the spare clock rule (19 spare flops on clock nets without
functional flops, since spares far from every leaf of their gate are
clocked through buffers of their own for the clock pin slew limit) miss,
as on runs 25 and 27. Every miss is listed in signoff/pending with its
figure, as is the size, which is more than twice the planned 37,000
cells even with the smallest history (specification section 7). The
SDC limits slew on the whole design and not on clock paths, so the
design's own check of clock-path slew is not needed.

## RTL freeze

The RTL was frozen at commit 4066a7d and has changed since only at
commits e80ade8 and 0fcd766, each for a failing test (specification
section 8). The frozen RTL placed 915,497 um2 of standard cells beside 2,845,385 um2 of
SRAMs, and 46% utilization at 1.6:1 gives the die of 3,640.40 x 2,284.80
um (specification section 8, flow run 17). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Build and test

The project needs the tools installed on the build machine: the
`signoff` command, which is the project's sign-off (only its SIGNOFF PASS
signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout and Python 3 with pytest. The sky130 kit is found
through `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | The checks of every landing, about 20 minutes on 15 cores |
| `signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants` | RTL testbench, coverage and mutants under the sign-off command |
| `make flow-ci` | Synthesis through placement, the placement check in both modes, early sign-off and the four-state reset simulation |
| `make cts clock-report` | Clock tree with repair, and its insertion delay and skew over every sink in both modes |
| `make route eco fix finish handoff` | Global and detailed routing; the scripted ECO stage on the routed database (flow/scripts/eco_extract.tcl, eco_route.tcl, eco_detail.tcl: the extracted slack for the record, repair on global routing's estimates, scan port edits, spare flops onto functional clock leaves, and the whole block routed again); the fix stage on its result in two rounds (flow/scripts/eco_fix.tcl: on the extraction of the ECO's result, the region roots out of the slowest clock branches, the clock branches balanced again by balance stages out of late branches and in ahead of early ones as far as setup allows and the skew needs (flow/scripts/branch_balance.tcl), clock stages for early port registers, far sinks of slow clock leaves onto nearer leaves or onto buffers beside them that tap the tree where their arrival comes nearest the leaf's, a balance stage off an SRAM whose read paths fail; in both rounds sizing for slew, capacitance and setup and a buffer at an SRAM output over its limit, and hold repair, with every unchanged cell held in place and only the touched nets routed again, the global routes of clock tree nets held to met3 and met4 (flow/scripts/clock_guides.tcl); the second round, with the branch balance again, on the extraction of the first round's routed result); fill and GDS; the hand-off views under build/handoff |
| `make signoff` | The whole build to GDS, the `signoff` command and the project's own checks on the final database |
| `make check-reset-crossings check-assertions` | Reset-domain crossings of the RTL, and the bench runs with the RTL assertions enabled |
| `make check-scan-shift check-spares check-idle-power` | Scan flush through every chain, spare share and spread, idle against full-load power |
| `make layout-image` | doc/layout.png from the final database (or `LAYOUT_ODB=...`) |
| `python3 tests/cases/gen_cases.py --check` | Bench cases equal their generator's output |
| `python3 -m pytest model/test_model.py` | Reference model and decoder self-checks |

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, floorplan and clocking, review findings |
| rtl/ | SystemVerilog of every unit, and the reciprocal table generator |
| model/ | Bit-exact reference model and decoder in Python |
| tb/ | Self-checking top-level testbench and its test plan |
| tests/cases/ | Generated bench cases |
| flow/ | Constraints by mode and the flow's settings and hooks |
| scripts/ | The project's own checks and the layout picture |
| signoff/ | Sign-off configuration, locked limits and open items |
| runs/ | Run table and run records |
