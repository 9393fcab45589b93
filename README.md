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

![Routed layout of vce_top, flow run 33](doc/layout.png)

The picture shows the routed and filled layout of flow run 33 (cell
outlines in blue, met4 in green, met5 straps in yellow): the line
buffers of the two slices along the north and south edges, the two rate
buffers in one row on the centre line east of the clock root, and the
logic in the middle band, where most met4 wiring runs.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Flow runs are recorded in runs/. Figures that rest on
the typical-only SRAM models are estimates. The layout figures, from
the core clock row to the scan shift row, are of flow run 33
(runs/33_both_mends.rst): the RTL of commit e9e53c2 with the flow of
commit 26fe4e1, from synthesis to GDS, the `signoff` command and the
project's own checks.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 3.99 pixels per cycle | 4.00 | bench `test=workload`, `.ci/run`, commit 4b8f4c1 |
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | met: setup +0.174 ns at ss_100C_1v60, hold +0.057 ns at ff_n40C_1v95, in both modes, over 42,913 timed endpoints, at sign-off | `signoff run`, flow run 33 |
| Size | about 37,000 cells | missed: 86,192 cells synthesized as the size check counts them, 79,324 of them counted (buffers and ties aside) against its bar of 55,500 (1.5 times the 37,000 planned), 8 history entries | `signoff run`, flow run 33 |
| Utilization and aspect ratio | 46% at 1.6:1 | 46.1% at 1.593:1 (934,738 um2 of cells at placement) | flow run 33, `make check-floorplan` |
| Clock insertion delay | at most 3.5 ns | missed on clk_core: 3.588 ns (u_slice0/u_rc/slice_base[16]); clk_axi 3.289 ns, met; at ss_100C_1v60 with the kit's maximum extraction rules, in both modes | flow run 33, `scripts/clock_report.tcl` |
| Clock skew | within 0.6 ns | met: 0.532 ns over the 9,672 clk_core sinks (3.056 ns at u_slice0/slice_idle to 3.588 ns); clk_axi 0.051 ns; at ff_n40C_1v95 0.208 and 0.024 ns; in both modes. The sign-off command's report gives a clock_skew_ns figure of 0.636 ns, which it does not judge and whose definition was not read | flow run 33, `scripts/clock_report.tcl` |
| Global routing | no overflow | none after 24 extra iterations (26.2% of the routing resources used); setup repaired from -1.757 to -0.173 ns on global-route parasitics, then five antenna rounds (5,959 diodes); the ECO stage's whole global route, without overflow, read -1.207 ns | flow run 33 |
| Detailed routing | no violation | none after 14 passes (70,347 after the first), then antenna rounds of 121 and 6 nets; the ECO stage's route of the whole block none after 9 passes (69,370 after the first), then antenna rounds of 614 and 30 nets; the fix stage's four repair rounds routed only their touched nets again, each to none; the sign-off command: no open, short or rule violation, no antenna violation | flow run 33 |
| Design rules | the kit's DRC deck clean | clean: the deck's three items pass on run 33's GDS (4,262 s into the sign-off run); density is not checked and the SRAMs are black boxes, as the command notes | `signoff run`, flow run 33 |
| Static IR drop | 3% per rail | 0.07% on VDD (1.21 mV), 0.09% on VSS (1.54 mV), with 6 mW for each SRAM (estimate) | `signoff run`, flow run 33 |
| Idle power | at most 15% of full load | 7.0% at ss_100C_1v60 (6.207 of 88.628 mW scaled to 248.8 Mpixel/s), 6.4% at tt (7.120 of 111.478 mW), extracted parasitics, SRAM power excluded | `make check-idle-power`, flow run 33 |
| Spare cells | about 2% of cell area, spread evenly | 2.13% of 952,272 um2 of standard cells in 199 full clusters and 2 of a flop alone; spread fails: largest gap 332 um at (2030, 2270) um on the north edge for one pitch of 111 um; 23 spare flops sit on clock nets without functional flops (first spare_184_flop) | `make check-spares`, flow run 33 |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.58% of branches, two exclusions | `signoff run --only coverage`, commit 4b8f4c1 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (survivors 26 and 30, whose arguments tb/README.rst gives) | `signoff run --only mutants`, commit 0459e4c |
| RTL against the final netlist | proved equal, or equal over random cycles where the proof is incomplete | pass, by proof: 174 of 174 outputs, 9,827 registers' next states and 590 SRAM inputs, with scan_en held at 0 and the scan outputs not compared, as the command notes; the final netlist is proved equal to the synthesized one (equiv), and the bench passes on both (gatesim, 24 of 24) | `signoff run` (rtl, equiv, gatesim), flow run 33 |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, `.ci/run` |
| Reset crossings | each register that one clock samples changes only at that clock's edge or through a synchronizer, with either reset alone; a register not cleared at once by its own domain's reset takes no part of a change at that reset's assertion | pass: two AXI response registers noted, nine clk_axi registers noted as loaded only through the write commit guard, five clk_core registers waived (read only as STATUS or FRAMES, refused with SLVERR) | `make check-reset-crossings`, `.ci/run`, commit e9e53c2 |
| Write commit guard | the guard sees an assertion of rst_axi_n before a commit stage pin changes | pass: margin 1.294 ns at ss_100C_1v60 and 0.459 ns at ff_n40C_1v95 (earliest commit pin u_regs.commit_line[1]) on the final database with the kit's maximum and minimum extraction rules | `make check-reset-guard`, flow run 33 |
| RTL assertions | none fires in any bench run | pass: 12 runs | `make check-assertions`, `.ci/run` |
| Scan shift | every chain flushed | pass: 8 chains (1,225 or 1,226 flops each, 9,806 in all), 1,291 shift cycles, on the final database | `make check-scan-shift`, flow run 33 |

## Sign-off state

The block is not signed off. On the final database of flow run 33
(runs/33_both_mends.rst) the `signoff` command ends SIGNOFF OPEN: 27
checks pass, electrical and rtl among them, and size is open
(signoff/pending); frozen, rebuilt, levels, faults and record have
nothing to judge, and lock had no lock folder to compare beside the
run's clone (`.ci/run` runs it on every landing).

Of the project's own checks on the same database, the placement check,
the four-state reset simulation, the reset crossings, the assertion
runs, the write commit guard, scan shift and idle power pass, and the
clock skew (0.532 ns) and the clk_axi insertion delay (3.289 ns) meet
their limits. These miss, each listed in signoff/pending with its
figure, as is the size:

- clock insertion delay on clk_core: 3.588 ns against 3.5 ns;
- spare spread: 332 um for a pitch of 111 um, at a tile of one cell on
  the north edge;
- spare flop clocks: 23 spare flops on clock nets without functional
  flops.

The SDC limits slew on the whole design and not on clock paths, so the
design's own check of clock-path slew is not needed.

## RTL freeze

The RTL was frozen at commit 4066a7d and has changed since only at
commits e80ade8, 0fcd766 and e9e53c2, each for a failing test or check
(specification section 8). The frozen RTL placed 915,497 um2 of standard cells beside 2,845,385 um2 of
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
| `make route eco fix finish handoff` | Global and detailed routing; the scripted ECO stage on the routed database (flow/scripts/eco_extract.tcl, eco_route.tcl, eco_detail.tcl: the extracted slack for the record, repair on global routing's estimates, scan port edits, spare flops onto functional clock leaves, and the whole block routed again); the fix stage on its result in four rounds (flow/scripts/eco_fix.tcl: on the extraction of the ECO's result, the region roots out of the slowest clock branches, the clock branches balanced again by balance stages out of late branches and in ahead of early ones as far as setup allows and the skew needs (flow/scripts/branch_balance.tcl), clock stages for early port registers, a balance stage off an SRAM whose read paths fail; in every round far sinks of slow clock leaves onto nearer leaves or onto buffers beside them that tap the tree where their arrival comes nearest the leaf's, sizing for slew and capacitance (every pin over a limit in the timer's violator report or at the top of its plain report, as sign-off reads both) and for setup, a buffer beside a driver with no larger size for its further loads and at an SRAM output over its limit, and hold repair; clock buffers left without sinks removed; every unchanged cell held in place and only the touched nets routed again (globally only those whose routes no longer reach their pins), the global routes of clock tree nets held to met3 and met4 (flow/scripts/clock_guides.tcl); the second to fourth rounds, with the branch balance again, each on the extraction of the round before's routed result; then up to two closing rounds, each only where the round before changed the block, that repair only the slew, capacitance, setup and hold misses of the last routed result's extraction, so that the stage ends on a result that its own timer has read); fill and GDS; the hand-off views under build/handoff |
| `make signoff` | The whole build to GDS, the `signoff` command and the project's own checks on the final database |
| `make check-reset-crossings check-assertions` | Reset-domain crossings of the RTL, and the bench runs with the RTL assertions enabled |
| `make check-reset-guard` | The write commit guard against the AXI handshake, on the placed database (or `RESET_GUARD_ODB=...` with its extraction) |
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
