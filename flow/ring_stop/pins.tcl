# Ring stop pin placement

# Copy the pins of the layout that PIN_SOURCE_DEF names, which keeps a speed grade pin-compatible with the base
if {[info exists ::env(PIN_SOURCE_DEF)]} {
    source $::env(COMMON_DIR)/copy_pins.tcl
    copy_pins $::env(PIN_SOURCE_DEF)
    return
}

# Name the port groups
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set ring_inputs [port_names {ring_req_in* ring_rsp_in*}]
set ring_outputs [port_names {ring_req_out* ring_rsp_out*}]
set cluster_ports [port_names {cluster_*}]
set other_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni [concat $ring_inputs $ring_outputs $cluster_ports]} {
        lappend other_ports $name
    }
}

# Keep the pins between the two SRAM banks, so that no bus has to squeeze past the SRAMs' ends
set middle_west 0
set middle_east [expr {$die_side * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_side * $dbu / 2} {
        set middle_west [expr {max($middle_west, [$box xMax])}]
    } else {
        set middle_east [expr {min($middle_east, [$box xMin])}]
    }
}
set middle_west [expr {$middle_west / double($dbu) + $sram_halo}]
set middle_east [expr {$middle_east / double($dbu) - $sram_halo}]
set middle_width [expr {$middle_east - $middle_west}]

# Put the ring on the north side, entering at the west end and leaving at the east end
set west_end [format %.3f [expr {$middle_west + $ring_input_end * $middle_width}]]
set east_start [format %.3f [expr {$middle_west + $ring_output_start * $middle_width}]]
set_io_pin_constraint -pin_names $ring_inputs -region top:[format %.3f $middle_west]-$west_end
set_io_pin_constraint -pin_names $ring_outputs -region top:$east_start-[format %.3f $middle_east]

# Put configuration, hold, scan, clock, reset and stop number between them
set_io_pin_constraint -pin_names $other_ports -region top:$west_end-$east_start

# Put the cluster ports on the south side
set_io_pin_constraint -pin_names $cluster_ports -region bottom:[format %.3f $middle_west]-[format %.3f $middle_east]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
