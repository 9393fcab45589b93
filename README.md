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

![Routed layout of vce_top, flow run 21](doc/layout.png)

The picture shows the routed and filled layout of flow run 21 (cell
outlines in blue, met4 in green, met5 straps in yellow): the line
buffers of the two slices along the north and south edges, the two rate
buffers in one row on the centre line east of the clock root, and the
logic in the middle band, where most met4 wiring runs.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Flow runs are recorded in runs/. Figures that rest on
the typical-only SRAM models are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 3.99 pixels per cycle | 4.00 | bench `test=workload`, `.ci/run`, commit 4ca4842 |
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | sign-off on the final database of run 21: setup -6.749 ns in func mode, 817 of 19,467 endpoints, -744.4 ns in all (worst path u_regs.shadow_enable to u_pwr_ctrl/gate_enable); hold -0.008 ns at ff_n40C_1v95 in both modes at one endpoint between rate-buffer registers of slice 0. The ECO stage's own repair on extracted parasitics had read +0.055 ns before its changes were routed, and its new repeaters then drove long routed wires (runs/21_calibrated_repair.rst, section 6). Run 17: -1.991 ns at 588 endpoints | `signoff run`, flow run 21 (commit 2eb9056) |
| Size | about 37,000 cells | 85,426 cells synthesized, 8 history entries | flow run 14 (RTL unchanged since) |
| Utilization and aspect ratio | 46% at 1.6:1 | 46.1% at 1.593:1 (927,734 um2 of cells) | flow run 21, `make check-floorplan` |
| Clock insertion delay | at most 3.5 ns | 4.245 ns (clk_core), 3.587 ns (clk_axi) with extracted parasitics, the latest sinks behind five clock buffers that the ECO put below tree leaves (no longer from commit 3e52572); 3.688 and 3.708 ns after the tree with placement parasitics | flow run 21, `scripts/clock_report.tcl`; trials in run 19 |
| Clock skew | within 0.6 ns | 1.438 ns (clk_core, extracted parasitics: port registers of the direct regions at 2.81 ns, the ECO-buffered leaves at up to 4.245 ns); 0.327 ns after the tree with placement parasitics | flow run 21 |
| Global routing | no overflow | none after 20 extra iterations; setup repaired to -0.133 ns on fitted wire capacitance, -0.48 ns after antenna repair (5,622 diodes, one antenna net left), hold +0.13 ns (global-route parasitics) | flow run 21 |
| Detailed routing | no violation | none after 12 passes in 42 minutes (70,110 after the first), then three antenna rounds; the ECO's changes routed clean in 8 passes and two antenna rounds; no antenna violation | flow run 21 |
| Design rules | the kit's DRC deck clean | clean: every rule of the deck passes on run 21's GDS (4,650 s); density is not checked and the SRAMs are black boxes, as the command notes | `signoff run`, flow run 21 |
| Static IR drop | 3% per rail | 0.07% on VDD, 0.09% on VSS, with 6 mW for each SRAM (estimate) | `signoff run`, flow run 21 |
| Idle power | at most 15% of full load | 7.1% at ss_100C_1v60 (6.37 of 89.3 mW scaled to 248.8 Mpixel/s), 6.5% at tt, extracted parasitics, SRAM power excluded | `make check-idle-power` on the final database of run 21 |
| Spare cells | about 2% of cell area, spread evenly | 2.14% in 198 clusters; spread fails (largest gap 314 um for one pitch of 111 um); 13 spare flops sit on clock leaves without functional flops | `make check-spares`, final database of run 21 |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.57% of branches, two exclusions | `.ci/run`, commit 4ca4842 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (survivors 26 and 29; a proof settled 29 in the CI run of 7ededd6) | `.ci/run`, commit 4ca4842 |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, `.ci/run` |
| Scan shift | every chain flushed | pass: 8 chains, 1,270 shift cycles, on the routed database | `make check-scan-shift`, final database of run 21 |

The block is not signed off. Flow run 21 is the whole flow of commit
2eb9056 from synthesis to GDS, with the scripted ECO stage, and the
`signoff` command was run on its final database in both modes
(runs/21_calibrated_repair.rst). Global routing now repairs on wire
capacitance per layer fitted to an earlier extraction, which brought
its estimate within 0.07 ns of the extracted slack (-0.48 against
-0.542 ns, where run 17 read +0.001 against -1.991 ns), and the clock
tree gives each direct region and SRAM clock pin a leaf buffer. Both
routings converged quickly: 12 passes in 42 minutes for the block, 8
passes for the ECO's 3,641 changed nets. Lock, design, size, structure,
bench, coverage, mutants, equivalence, RTL match, gate simulation,
placement, macros, grid, antenna, power, IR drop, parasitics, corners,
constraints, exceptions, routing, LVS and the DRC deck pass, and the
run ended with SIGNOFF FAIL. Open or failed: setup slack (-6.749 ns
at 817 endpoints) and one hold miss of 8 ps, slew and capacitance
(605 and 68 pins at the slow corner), clock pin slew at the typical
corner (102 pins, up to 485 ps) and port register skew (0.571 ns
against 0.5), and the crossing check, which read three spare flops on
the raw reset as synchronizer stages (fixed in the spare script from
commit ad15f45, not yet through a routed run), and the record check,
since the run was made without --record. The cause of the setup and slew misses is the
ECO stage itself: its repair sees the nets that it adds without
parasitics, so repeaters such as clkbuf_1 went in to drive what became
up to 185 fF of routed wire with 3.4 ns of slew. A second extraction and
repair round on the ECO's routed database is the next change. Of the
project's own checks on run 21's final database, scan shift and idle
power pass; clock insertion, skew and the spare spread and spare flop
clocks fail. Every miss is listed in signoff/pending with its figure,
as is the size, which is more than twice the planned 37,000 cells even
with the smallest history (specification section 7).
The SDC limits slew on the whole design and not on clock paths, so the
design's own check of clock-path slew is not needed.

## RTL freeze

The RTL is frozen as it stands at commit 4066a7d (rtl/ has not changed
since). It placed 915,497 um2 of standard cells beside 2,845,385 um2 of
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
| `.ci/run` | The checks of every landing, about 40 minutes on 15 cores |
| `signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants` | RTL testbench, coverage and mutants under the sign-off command |
| `make flow-ci` | Synthesis through placement, the placement check in both modes, early sign-off and the four-state reset simulation |
| `make cts clock-report` | Clock tree with repair, and its insertion delay and skew over every sink in both modes |
| `make route eco finish handoff` | Global and detailed routing; the scripted ECO stage on the routed database (flow/scripts/eco_extract.tcl, eco_route.tcl, eco_detail.tcl: the extracted slack for the record, repair on global routing's estimates, scan port edits, spare flops onto functional clock leaves, and the whole block routed again); fill and GDS; the hand-off views under build/handoff |
| `make signoff` | The whole build to GDS, the `signoff` command and the project's own checks on the final database |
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
