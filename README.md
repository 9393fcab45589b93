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

![Routed layout of vce_top, flow run 30](doc/layout.png)

The picture shows the routed and filled layout of flow run 30, the
RTL of commit e9e53c2 with the write commit stage (cell outlines in blue,
met4 in green, met5 straps in yellow): the line
buffers of the two slices along the north and south edges, the two rate
buffers in one row on the centre line east of the clock root, and the
logic in the middle band, where most met4 wiring runs.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Flow runs are recorded in runs/. Figures that rest on
the typical-only SRAM models are estimates. The layout figures, from
the core clock row to the scan shift row, are of flow run 30
(runs/30_write_commit_guard.rst), the RTL of commit e9e53c2 from
synthesis to GDS and sign-off, in its last part (30d, the fix stage
in four rounds); figures of run 29, on the RTL before e9e53c2, and of
runs 25 and 27 and trial 28b, on the RTL before the repairs of e80ade8
and 0fcd766 (section RTL freeze), are named as such.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 3.99 pixels per cycle | 4.00 | bench `test=workload`, `.ci/run`, commit 4b8f4c1 |
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | met: setup +0.048 ns at ss_100C_1v60 (slice 1 rate control queue to a quantizer register, through the color history match), hold +0.078 ns at ff_n40C_1v95, in both modes, at sign-off; with the fix stage in three rounds (run 30c) -0.164 ns at one endpoint, in two (run 30b) -0.320 ns at two. Run 29 (RTL before e9e53c2) +0.266 and +0.072 ns; on the RTL before the repairs: trial 28b +0.121 and +0.074 ns, run 27 +0.306 and +0.060 ns, run 25 +0.258 and +0.060 ns | `signoff run`, flow run 30 |
| Size | about 37,000 cells | missed: 85,978 cells synthesized, 79,112 of them counted by the size check (buffers and ties aside) against its bar of 55,500 (1.5 times the 37,000 planned), 8 history entries; run 29 84,908 and 78,126; run 31 (synthesis of 6badcd0) 86,202 synthesized | `signoff run`, flow runs 30 and 31 |
| Utilization and aspect ratio | 46% at 1.6:1 | 46.2% at 1.593:1 (936,856 um2 of cells at placement) | flow run 30, `make check-floorplan` |
| Clock insertion delay | at most 3.5 ns | missed: 3.738 ns (clk_core, a slice 1 quantizer register) and 3.533 ns (clk_axi, one balance stage added by the fix stage's fourth round; 3.335 ns on run 30c) at ss_100C_1v60 with the kit's maximum extraction rules, in both modes. Run 29 3.681 and 3.535 ns; on the RTL before the repairs: trial 28b 3.466 and 3.204 ns, run 27 3.858 and 3.598 ns | flow run 30, `scripts/clock_report.tcl` |
| Clock skew | within 0.6 ns | missed: 0.627 ns (clk_core, 3.111 ns at a packetizer register to 3.738 ns); clk_axi 0.055 ns. Run 29 0.762 ns; on the RTL before the repairs: trial 28b 0.516 ns, run 27 0.883 ns | flow run 30, `scripts/clock_report.tcl` |
| Global routing | no overflow | none after 24 extra iterations; setup repaired to -0.156 ns on fitted wire capacitance, then five antenna rounds (7,056 diodes); the ECO stage's new global route of the whole block read -1.114 ns, its repair rounds ended at -2.040 ns after the last legalization, and its last whole global route, without overflow, read -0.857 ns (global-route parasitics) | flow run 30 |
| Detailed routing | no violation | none after 8 passes (74,834 after the first), then antenna rounds of 6 and 1 nets; the ECO stage's route of the whole block none after 14 passes (73,647 after the first), then antenna rounds of 629, 30 and 2 nets; the fix stage's rounds routed 2,252, 392, 217 and 69 touched nets again (729, 146, 53 and 24 of them globally), none left after 10, 17, 8 and 17 passes, and antenna rounds of 14 nets, 4 nets, 4 and 2 nets, and 4 nets; the sign-off command: no open, short or rule violation, no antenna violation | flow run 30 |
| Design rules | the kit's DRC deck clean | clean: every rule of the deck (236 KLayout rules) passes on run 30's GDS (2,714 s into the sign-off run); density is not checked and the SRAMs are black boxes, as the command notes | `signoff run`, flow run 30 |
| Static IR drop | 3% per rail | 0.08% on VDD (1.40 mV), 0.09% on VSS (1.54 mV), with 6 mW for each SRAM (estimate) | `signoff run`, flow run 30 |
| Idle power | at most 15% of full load | 7.7% at ss_100C_1v60 (6.992 of 90.723 mW scaled to 248.8 Mpixel/s), 7.1% at tt (8.087 of 114.081 mW), extracted parasitics, SRAM power excluded | `make check-idle-power` on run 30's final database |
| Spare cells | about 2% of cell area, spread evenly | 2.10% of 966,264 um2 in 199 clusters; spread fails (largest gap 314 um at (2170, 2270) um on the north edge for one pitch of 111 um; run 29: 392 um); 18 spare flops sit on clock nets without functional flops (run 29: 17), since the fix stage puts spares that lie far from every leaf of their gate on clock buffers of their own for the clock pin slew limit | `make check-spares`, run 30's final database |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.58% of branches, two exclusions | `signoff run --only coverage`, commit 4b8f4c1 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (survivors 26 and 30, whose arguments tb/README.rst gives) | `signoff run --only mutants`, commit 0459e4c |
| RTL against the final netlist | proved equal, or equal over random cycles where the proof is incomplete | fails on run 30's final netlist: 3,654 of 9,452 registers, 6 of 174 outputs and 344 of 590 SRAM inputs differ as the check reads them; the final netlist is proved equal to the synthesized one, and the bench passes on both. With synthesis of commit 6badcd0 (register names kept), the check passed 6 of 6 with run 31's synthesized netlist and run 32's placed and clock tree databases in place of a final one (section Sign-off state); no final netlist of that synthesis has been checked yet | `signoff run` (rtl, equiv, gatesim), flow runs 30 and 31 |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, `.ci/run` |
| Reset crossings | each register that one clock samples changes only at that clock's edge or through a synchronizer, with either reset alone; a register not cleared at once by its own domain's reset takes no part of a change at that reset's assertion | pass: two AXI response registers noted, nine clk_axi registers noted as loaded only through the write commit guard, five clk_core registers waived (read only as STATUS or FRAMES, refused with SLVERR) | `make check-reset-crossings`, `.ci/run`, commit e9e53c2 |
| Write commit guard | the guard sees an assertion of rst_axi_n before a commit stage pin changes | pass: margin 0.648 ns at ss_100C_1v60 and 0.180 ns at ff_n40C_1v95 on the final database with the kit's maximum and minimum extraction rules (0.663 and 0.129 ns at placement) | `make check-reset-guard`, flow run 30 |
| RTL assertions | none fires in any bench run | pass: 12 runs | `make check-assertions`, `.ci/run` |
| Scan shift | every chain flushed | pass: 8 chains (1,211 or 1,212 flops each), 1,277 shift cycles, on the final database | `make check-scan-shift`, run 30's final database |

## Sign-off state

The block is not signed off. The last finished layout is flow run 30
(runs/30_write_commit_guard.rst, part 30d): the RTL of commit e9e53c2
with the flow of commit 21dc7c4, whose figures the table above gives.
The `signoff` command ended SIGNOFF FAIL on its final database: 26
checks passed, size is open (signoff/pending), and two failed:

- electrical: u_slice0/u_front.u_quant/_07553_/Y drives 26.83 fF
  against its limit of 26.56 fF at ss_100C_1v60;
- rtl: the final netlist against the RTL: 3,654 of 9,452 registers, 6
  of 174 outputs and 344 SRAM inputs differ as the check reads them,
  and 349 RTL registers and 92 netlist registers have no partner.

The flow now has a mend for each, and flow run 32
(runs/32_electrical_reports.rst) carries both; it had reached
finishing, with its sign-off run not yet started, at the commit that
records it, so the rows above stay those of run 30:

- electrical: the fix stage read only the timer's violator report,
  and OpenSTA's violator report and violation count can leave out a pin
  that its plain worst-pin report shows over its limit (on run 32's
  first fix round result, u_slice0/u_front.u_ich/_21966_/Y at 48.13 fF
  against 47.62 fF); the sign-off command reads both. Since commit
  8e8cd6b the fix stage sizes the pins of both reports, and since
  6192bcc it ends with up to two closing rounds that repair what the
  extraction of its last routed result shows. In run 32 the second
  round sized that driver, and no later round found a pin over a
  limit in either report;
- rtl: since commit 6badcd0, synthesis keeps the RTL's register names
  and structure (flow/scripts/register_names.tcl): register arrays
  become one named flop for each bit, no flop is merged or removed,
  and no state machine is recoded. The rtl check passed 6 of 6 with
  that synthesis's netlist (run 31) and with run 32's placed and
  clock tree databases in place of a final one (scan outputs not
  compared, scan_en held at 0); no final netlist of it has been
  checked yet.

Of the project's own checks on run 30's final database, scan shift,
idle power, the write commit guard, the placement check and the
four-state reset simulation pass. Clock insertion (3.738 ns on
clk_core, 3.533 ns on clk_axi), skew (0.627 ns), the spare spread
(314 um for a pitch of 111 um) and the spare clock rule (18 spare flops
on clock nets without functional flops) miss; each such miss is listed
in signoff/pending with its figure, as is the size. The SDC limits slew
on the whole design and not on clock paths, so the design's own check
of clock-path slew is not needed.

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
