# ----------------------------------------------------------------------
# vce_top.limits.toml
# Sign-off limits from the Banian-VCE specification
# ----------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 37000

# Static IR drop per rail
[limits]
ir_drop_pct = 3.0

# Signals on met1 to met4, straps up to met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power estimate
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks by mode
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Port budgets by interface
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 12.1]
output_ns = [0.0, 12.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Ports that carry no data in a mode, timed so that none is left out
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput of the sustained workload
[[goal]]
figure = "bench_pixels_per_cycle"
min = 3.99
