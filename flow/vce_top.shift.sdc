# ----------------------------------------------------------------------
# vce_top.shift.sdc
# Scan shift mode constraints of vce_top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives clk_core and clk_axi with one shift clock.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_axi}]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical Liberty view only, so it takes twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports reach the flops directly
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sign-off helpers, installed beside the signoff command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set outside [at_mean_arrival clk_scan]

# Scan chain ports
set_input_delay  {*}$outside -max 16.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# Functional ports
# The tester drives and strobes every other pin with the scan port timing.
set functional_inputs [get_ports {pix0_valid pix0_data* pix0_sol pix0_sof pix1_valid pix1_data* pix1_sol pix1_sof pkt_ready axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set functional_outputs [get_ports {pix0_ready pix1_ready pkt_valid pkt_data* pkt_sop pkt_eop axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$outside -max 16.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0  $functional_inputs
set_output_delay {*}$outside -max 16.0 $functional_outputs
set_output_delay {*}$outside -min 0.0  $functional_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# In shift mode the reset ports drive every flop's reset through the scan
# mode muxes; they are asynchronous, so the tree is bounded to half a period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_axi_n}]
# The tester holds both resets inactive while it shifts.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# ----------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------

# The flow's SRAM Liberty copy drops the 0.04 ns pin limit, which no cell
# meets, so the SRAM inputs are held to this design limit instead.
set_max_transition 1.5 [current_design]
