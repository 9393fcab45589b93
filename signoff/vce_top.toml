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

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), as Banian-VCE interface specification section 2 gives"

[[allow]]
what   = "constant_output"
names  = ["axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "only the ID register reaches above bit 15, and its value 0x56434531 has 0 in these bits (interface specification, table 2)"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the slave ignores the low two address bits (interface specification section 2)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has a bit above 15 (interface specification, table 2), so the upper two byte lanes are never written"

[[allow]]
what   = "unread_input"
names  = ["pix0_sol", "pix1_sol"]
reason = "the line and frame structure comes from W and H, so start of line is never read: between frames pairs are discarded and only start of frame is looked at (Banian-VCE specification section 4.2)"

# ----------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"
