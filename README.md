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

![layout](doc/layout.png)

## Targets and results

The table gives each target with the latest measured figure and the run
that produced it. Figures that rest on the typical-only SRAM models are
estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 3.99 pixels per cycle | 4.00 | bench `test=workload`, commit 520f12e |
| Core clock | 12.121 ns at ss_100C_1v60 | not yet timed after the tree | |
| Size | about 37,000 cells | 100,159 cells with 16 history entries | `synth-ich16` |
| Utilization | 46% at 1.6:1 | | |
| Clock insertion delay | at most 3.5 ns | | |
| Clock skew | at most 0.6 ns | | |
| Static IR drop | 3% per rail | not run | |
| Idle power | at most 15% of full load | not run | |
| Spare cells | about 2% of cell area | | |

The block is not signed off. No `signoff` run has passed every check yet,
and the open items are listed in signoff/pending.

## Build and test

The tools are those installed on the build machine: the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The sky130 kit is found through `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | The checks of every landing |
| `signoff run signoff/vce_top.toml --only lock,design,bench` | RTL testbench under the sign-off command |
| `make flow-ci` | Synthesis through global placement with the floorplan, scan and early sign-off checks |
| `python3 tests/cases/gen_cases.py --check` | Bench cases equal their generator's output |

## Contents

| Folder | Content |
|---|---|
| doc/ | Specification, interface, floorplan and review findings |
| rtl/ | SystemVerilog of every unit |
| model/ | Bit-exact reference model and decoder in Python |
| tb/ | Self-checking top-level testbench |
| tests/cases/ | Generated bench cases |
| flow/ | Constraints by mode and the flow's settings and hooks |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and open items |
| runs/ | Run table and run records |
