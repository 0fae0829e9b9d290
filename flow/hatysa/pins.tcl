# Top pin placement

# Copy the pins of the layout that PIN_SOURCE_DEF names, which keeps a speed grade pin-compatible with the base
if {[info exists ::env(PIN_SOURCE_DEF)]} {
    source $::env(COMMON_DIR)/copy_pins.tcl
    copy_pins $::env(PIN_SOURCE_DEF)
    return
}

# Name the ports that match some patterns, in the order given
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Name a cluster's ports in the order of its partition's pins
proc cluster_ports {cluster} {
    set names {}
    foreach channel {req snp upd} {
        lappend names {*}[port_names [list ${cluster}_${channel}_valid ${cluster}_${channel}_ready]]
        foreach port [lsort -dictionary [port_names [list ${cluster}_${channel}_data*]]] {
            lappend names $port
        }
    }
    return $names
}

# Spread ports evenly over a stretch of one line, each on the nearest routing track of its layer.
# The router takes a pin off its layer's tracks as a fault that no wire mends.
proc spread_pins {names layer axis fixed from to size} {
    upvar block block dbu dbu
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] track_origin track_count track_step
    } else {
        lassign [$grid getGridPatternY 0] track_origin track_count track_step
    }
    set pitch [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        set track [expr {round(($position * $dbu - $track_origin) / double($track_step))}]
        set on_track [expr {($track_origin + $track * $track_step) / double($dbu)}]
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $on_track $fixed] -pin_size $size
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $on_track] -pin_size $size
        }
        set position [expr {$position + $pitch}]
    }
}

set pin_length 0.5
set half_length [expr {$pin_length / 2}]

# Give the stretch of edge beside a partition, a micron in from each corner
proc stop_span {stop axis} {
    upvar block block dbu dbu stops stops
    set box [[dict get $stops $stop] getBBox]
    if {$axis eq "x"} {
        return [list [expr {[$box xMin] / double($dbu) + 1}] [expr {[$box xMax] / double($dbu) - 1}]]
    }
    return [list [expr {[$box yMin] / double($dbu) + 1}] [expr {[$box yMax] / double($dbu) - 1}]]
}

# Find where a port meets its partition, through at most a few buffers
proc partition_pin_x {port} {
    upvar block block partition_master partition_master
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $partition_master} {
                return [lindex [$iterm getAvgXY] 1]
            }
            if {[$iterm isInputSignal]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set next [$other getNet]
                    }
                }
            }
        }
        set net $next
    }
    error "port $port reaches no $partition_master pin"
}

# Put the ports of clusters 2 and 3 on the west edge beside their partitions. The edge there is
# partition ground, so the pins are on M6, which the partitions leave to the top. Ports follow
# their partition pins, so that every route over the partition is about as long as its side:
# stop 2's pins face south and its far pins get the low ports, stop 3's face north and its far
# pins get the high ones.
foreach {cluster stop order} {cluster2 2 -decreasing cluster3 3 -increasing} {
    set ports [lmap port [cluster_ports $cluster] {list $port [partition_pin_x $port]}]
    set ports [lmap entry [lsort -real $order -index 1 $ports] {lindex $entry 0}]
    lassign [stop_span $stop y] from to
    spread_pins $ports $pin_layer_over_partition_horizontal y $half_length $from $to [list $pin_length 0.032]
}

# Put the memory-side ports on the two notch edges, both sides of the inner corner
set memory_ports [concat [port_names {mem_req_valid mem_req_ready}] \
    [lsort -dictionary -decreasing [port_names {mem_req_data*}]]]
set west_count [expr {[llength $memory_ports] / 2}]
set corner_gap 1.0
set memory_pitch 0.192
set west_ports [lrange $memory_ports 0 [expr {$west_count - 1}]]
set south_ports [lrange $memory_ports $west_count end]
spread_pins $west_ports $pin_layer_horizontal y [expr {$notch_x - $half_length}] \
    [expr {$notch_y + $corner_gap}] [expr {$notch_y + $corner_gap + $memory_pitch * [llength $west_ports]}] \
    [list $pin_length 0.024]
spread_pins $south_ports $pin_layer_vertical x [expr {$notch_y - $half_length}] \
    [expr {$notch_x + $corner_gap}] [expr {$notch_x + $corner_gap + $memory_pitch * [llength $south_ports]}] \
    [list 0.024 $pin_length]

# Put the ports of clusters 0 and 1 on the south edge under their partitions
foreach {cluster stop} {cluster0 0 cluster1 1} {
    lassign [stop_span $stop x] from to
    set_io_pin_constraint -pin_names [cluster_ports $cluster] -region bottom:[expr {round($from)}]-[expr {round($to)}]
}

# Put APB, clocks, resets and scan on the short east edge, below the notch
set east_ports [port_names {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {round($edge_margin)}]-[expr {round($notch_y) - 2}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Report ports left unplaced
set unplaced [lmap bterm [$block getBTerms] {
    expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "ports left unplaced: [lrange $unplaced 0 9]"
}
puts "Pins placed: [llength [$block getBTerms]] ports"
