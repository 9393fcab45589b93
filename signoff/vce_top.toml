# ----------------------------------------------------------------------
# vce_top.toml
# Sign-off configuration of the vce_top implementation
# ----------------------------------------------------------------------

include = "signoff/vce_top.limits.toml"
design  = "design.json"

# The block is flat at about 100,000 placed cells and 8.3 mm2 of die, so
# every tool of the sign-off command gets three times its usual time.
patience = 3

# clk_axi is divided by two from the source of clk_core outside the block,
# so the two rise together and their crossings are timed by STA.
related_clocks = [["clk_core", "clk_axi"]]

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

[files]
synth = "build/flow/results/sky130hd/vce_top/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/vce_top/base/6_final.odb"
gds   = "build/flow/results/sky130hd/vce_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/vce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/vce_top.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The layout is made with the flow's copy of the LEF, which adds antenna
# gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, the edge of its characterized table, which no sky130hd driver meets"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "scan_mode routes the reset ports straight to every flop, and the tester holds them inactive while it shifts"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "vce_recip"
text   = ["6'o71: vce_recip_t1", "6'o73: vce_recip_t1", "6'o75: vce_recip_t1"]
reason = "the count n = W - 1 - j is at most 959, and an odd x2 keeps bit 0 of n, which needs n of 512 or more, where x0 = 7 then needs n of 960 or more"

[[coverage.exclude]]
module = "vce_quant"
text   = ["(|high_1[11:W]) ? M"]
reason = "without the borrow of floor_1, v - h is at most v, which fits in W bits, so high_1 is 0 from bit W up and the clamp to M is never taken on this path"

# ----------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on the scan chains between the clk_core and clk_axi trees, open while the launching clock is low"

# ----------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"
