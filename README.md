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

![Placement of vce_top, flow run 7](doc/layout.png)

The picture shows the placement of flow run 7: the line buffers of the
two slices along the north and south edges, the rate buffers east of the
centre, and the logic in the middle band.

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Flow runs are recorded in runs/. Figures that rest on
the typical-only SRAM models are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 3.99 pixels per cycle | 4.00 | bench `test=workload`, flow run 7 (commit 1f0ce64) |
| Core clock at ss_100C_1v60 | 12.121 ns, WNS not negative | WNS -4.75 ns after placement, ideal clocks | flow run 7 |
| Size | about 37,000 cells | 79,573 cells synthesized, 8 history entries | flow run 7 |
| Utilization and aspect ratio | 46% at 1.6:1 | 44.0% at 1.594:1 | flow run 7 |
| Clock insertion delay | at most 3.5 ns | 4.11 ns, trial tree with regional spines | flow run 8 on the run 7 placement |
| Clock skew | within 0.6 ns | 0.80 ns, same tree | flow run 8 |
| Static IR drop | 3% per rail | not run | |
| Idle power | at most 15% of full load | not run | |
| Spare cells | about 2% of cell area | 1.86% in 151 clusters | flow run 5 |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| Reset, four-state | no control output unknown | pass | `make check-reset-x`, flow run 7 |

The block is not signed off. No `signoff` run has covered the layout
checks yet, because the design has not been routed, and the open items
are listed in signoff/pending. The known misses are placed timing, the
clock insertion delay and skew, the distance of the pixel input
registers from their pins, and the size, which is about twice the
planned 37,000 cells even with the smallest history (specification
section 7).

## Build and test

The project needs the tools installed on the build machine: the
`signoff` command, which is the project's sign-off, OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout and Python 3 with pytest. The sky130 kit is found
through `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | The checks of every landing, about 40 minutes on 15 cores |
| `signoff run signoff/vce_top.toml --only lock,design,bench,mutants` | RTL testbench and mutants under the sign-off command |
| `make flow-ci` | Synthesis through placement, the placement check in both modes, early sign-off and the four-state reset simulation |
| `make trial-cts clock-report` | Trial clock tree and its insertion delay and skew over every sink |
| `make layout-image` | doc/layout.png from the last placement |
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
