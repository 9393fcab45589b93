# ----------------------------------------------------------------------
# scan_out_gate.tcl
# scan_out held at 0 in operation
# ----------------------------------------------------------------------

# The interface specification (section 1) gives each scan_out as 0 in
# operation, and the RTL ties it low. Stitched straight to the chain's
# last Q, the port followed that flop in operation, and the bench failed
# all 12 gate-level runs on the netlist of flow run 17. Each port now
# takes the AND of its chain's last Q and scan_en, from a gate named
# scan_out_gate_K placed inside the core beside the port.

set ::scan_out_gate_master sky130_fd_sc_hd__and2_2

proc scan_out_gate_name {k} {
    return "scan_out_gate_$k"
}

# Location inside the core nearest the port's pin
proc scan_out_gate_site {block port master} {
    set core [$block getCoreArea]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    return [list $x $y]
}

# Creates the gate of chain K with inputs q_net and enable_net, placed
# beside the port, and returns its output net. The caller connects the
# port, or its port buffer, to that net.
proc gate_scan_out {block k q_net enable_net} {
    set master [[ord::get_db] findMaster $::scan_out_gate_master]
    if {$master eq "NULL"} {
        utl::error FLW 940 "No master $::scan_out_gate_master"
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL"} {
        utl::error FLW 941 "No port scan_out\[$k\]"
    }
    set name [scan_out_gate_name $k]
    set gate [odb::dbInst_create $block $master $name]
    lassign [scan_out_gate_site $block $port $master] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $q_net
    [$gate findITerm B] connect $enable_net
    set out_net [odb::dbNet_create $block "${name}_x"]
    [$gate findITerm X] connect $out_net
    return $out_net
}
