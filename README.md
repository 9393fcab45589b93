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

![Routed layout of vce_top, flow run 17](doc/layout.png)

The picture shows the routed and filled layout of flow run 17 (cell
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
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | sign-off on the routed database with extracted parasitics: setup -1.991 ns, 588 of 19,452 endpoints (-174.5 ns in all); hold met in both modes at every corner. Before routing: +0.001 ns after repair at global routing, +0.03 ns after the tree (estimates). The ECO stage's repair on the extracted parasitics of that database: -0.035 ns (TNS -0.04 ns) before its own changes were routed | `signoff run`, flow run 17; ECO: flow run 20 (commit 78518c0) |
| Size | about 37,000 cells | 85,426 cells synthesized, 8 history entries | flow run 14 (RTL unchanged since) |
| Utilization and aspect ratio | 46% at 1.6:1 | 45.9% at 1.593:1 | flow runs 16 and 17 |
| Clock insertion delay | at most 3.5 ns | 3.867 ns (clk_core), 3.593 ns (clk_axi) with extracted parasitics; 3.636 and 3.664 ns after the tree with placement parasitics | flow run 17, `scripts/clock_report.tcl`; trials in run 19 |
| Clock skew | within 0.6 ns | 0.980 ns (clk_core, extracted parasitics); 0.354 ns after the tree with placement parasitics | flow run 17 |
| Global routing | no overflow | none after 25 extra iterations; setup repaired to +0.001 ns with no miss, hold +0.150 ns (global-route parasitics); 13 antenna nets left after 7,691 diodes | flow run 17 |
| Detailed routing | no violation | none after 15 passes (81,089 after the first) and three antenna rounds (414 diodes); no antenna violation; sign-off's antenna and routing checks: see below | flow run 17 |
| Design rules | the kit's DRC deck clean | 2 violations of m3.6 (met3 minimum area) at the unread pins pix0_sol and pix1_sol; every other rule clean | `signoff run --only drc` on the GDS of flow run 17 |
| Static IR drop | 3% per rail | not computed by the sign-off command: its workload run fails on the final netlist (scan_out) | flow run 17 |
| Idle power | at most 15% of full load | 9.9% at ss_100C_1v60 (8.40 of 85.1 mW scaled to 248.8 Mpixel/s), 9.2% at tt, extracted parasitics, SRAM power excluded | `make check-idle-power` on the final database of run 17 |
| Spare cells | about 2% of cell area, spread evenly | 2.11% in 186 clusters; spread fails at the core edges (3,216 of 92,131 logic cells beyond one pitch, up to 866 um) and one spare flop sits alone on a clock leaf. The spread of commit 888e318 left 155 cells beyond one pitch, at most 256 um, on the CI placement of d6ee241 | `make check-spares`, final database of run 17 |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.57% of branches, two exclusions | `.ci/run`, commit 4ca4842 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (survivors 26 and 29; a proof settled 29 in the CI run of 7ededd6) | `.ci/run`, commit 4ca4842 |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, `.ci/run` |
| Scan shift | every chain flushed | pass: 8 chains, 1,269 shift cycles, on the routed database | `make check-scan-shift`, final database of run 17 |

The block is not signed off. Flow run 17 was routed to the end (no
violation, no antenna violation), finished and streamed to GDS, and the
`signoff` command was run on it in both modes (runs/17_full_pass.rst
section 6). Lock, design, size, structure, bench, coverage, mutants,
equivalence, RTL match, crossings, placement, macros, grid, antenna,
parasitics, corners, constraints, exceptions, routing and LVS pass.
The DRC deck, run alone on the same GDS afterwards, found only two
met3 pins under the minimum area, at the unread inputs pix0_sol and
pix1_sol, which no wire joins: pins are 1.0 um long from commit 78518c0
on, and the ECO stage lengthens such pins on a routed database. Open or
failed:
setup slack (-1.991 ns at 588 endpoints with extracted parasitics,
where the estimates at global routing had shown none; the flow repairs
nothing after detailed routing yet), electrical limits (slew and
capacitance on long nets, the SRAM outputs' own load limit, five scan
ports without a port buffer), clock pin slew at the typical corner
(port registers), and the gate simulation, since run 17 was placed
before the scan stitch gated scan_out with scan_en; its failing workload
also stops the power and IR checks. The ECO stage of the route target
now repairs the routed database on its own extracted parasitics (flow
run 20, on run 17's database): it adds the scan_out gates and port
buffers, buffers far clock leaves near their sinks, and repairs slew and
timing with repeaters on long wires, which took setup from -1.991 to
-0.035 ns and slew misses from 1,308 to 35 before its own 12,764
changed nets were routed. Their detailed routing was still running when
this was written, at 757 violations after 48 of at most 64 passes and
falling slowly (mostly shorts in the crowded slices), so run 20 has no
finished database and no sign-off. Of the project's own
checks on the routed database, scan shift and idle power pass; clock
insertion (3.867 ns) and skew (0.980 ns) with extracted parasitics and
the spare spread fail. Every miss is listed in signoff/pending with its
figure, as is the size, which is more than twice the planned 37,000
cells even with the smallest history (specification section 7).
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
| `make route finish handoff` | Global and detailed routing, the scripted ECO stage on the routed database (extraction at both corners, repair on those parasitics, routing of the changes: flow/scripts/eco_extract.tcl, eco_route.tcl, eco_detail.tcl), fill and GDS, and the hand-off views under build/handoff |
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
