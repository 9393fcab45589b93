# ----------------------------------------------------------------------
# vce_top.func.sdc
# Functional mode constraints of vce_top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 12.121 [get_ports clk_core]

# clk_axi is divided by two outside from the source of clk_core, so both
# rise together at the pins and their crossings are timed as synchronous.
create_clock -name clk_axi  -period 24.242 [get_ports clk_axi]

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

# The flow exports SDC_TEST_PINS=free and reads this file without the
# test pins tied, so that shift paths through the scan muxes get hold repair.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
    # Functional mode: scan muxes select the functional data path
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets come through their synchronizers
    set_case_analysis 0 [get_ports scan_mode]
}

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

# Pixel input, both slices
set outside [at_mean_arrival clk_core]
set pixel_inputs  [get_ports {pix0_valid pix0_data* pix0_sol pix0_sof pix1_valid pix1_data* pix1_sol pix1_sof}]
set pixel_outputs [get_ports {pix0_ready pix1_ready}]
set_input_delay  {*}$outside -max 4.8 $pixel_inputs
set_input_delay  {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 4.8 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# Packet output
set packet_inputs  [get_ports pkt_ready]
set packet_outputs [get_ports {pkt_valid pkt_data* pkt_sop pkt_eop}]
set_input_delay  {*}$outside -max 5.5 $packet_inputs
set_input_delay  {*}$outside -min 0.0 $packet_inputs
set_output_delay {*}$outside -max 5.5 $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs

# AXI4-Lite control
set outside [at_mean_arrival clk_axi]
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$outside -max 12.1 $axi_inputs
set_input_delay  {*}$outside -min 0.0  $axi_inputs
set_output_delay {*}$outside -max 12.1 $axi_outputs
set_output_delay {*}$outside -min 0.0  $axi_outputs

# Scan chain ports
# The chains are read only during shift. In this mode scan_in and scan_out
# take the pixel budget against clk_core so that no port is left untimed.
# scan_out is gated with scan_en, so with scan_en held at 0 it is constant;
# the flow leaves scan_en free, and the budget then times the gate's path.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 4.8 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.8 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through a two-stage
# synchronizer, so it is bounded to one clk_core period instead of timed.
set_max_delay -ignore_clock_latency 12.121 -from [get_ports rst_core_n]
# Removal is covered by the synchronizer, which releases on its own clock.
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n is asserted asynchronously and released through a two-stage
# synchronizer, so it is bounded to one clk_axi period instead of timed.
set_max_delay -ignore_clock_latency 24.242 -from [get_ports rst_axi_n]
# Removal is covered by the synchronizer, which releases on its own clock.
set_false_path -hold -from [get_ports rst_axi_n]

# ----------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------

# The flow's SRAM Liberty copy drops the 0.04 ns pin limit, which no cell
# meets, so the SRAM inputs are held to this design limit instead.
set_max_transition 1.5 [current_design]
