# Functional ECO on a routed database

set ::clock_tree_built 1
source $::env(COMMON_DIR)/open_corners.tcl

set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir
set stage_name [file rootname [file tail $::env(STAGE_OUTPUT)]]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Note every placed cell of the base, with its master and place
proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}
}
set base_cells {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set base_count [dict size $base_cells]
puts "ECO: the base holds $base_count placed cells"

# Time the base as routed
extract_for_timing
foreach corner $corners {
    dict set base_slack $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts [format "ECO: base at %s, setup %.1f ps, hold %.1f ps" $corner {*}[dict get $base_slack $corner]]
}

# Take the ECO netlist
remove_fillers
global_route -start_incremental
source $::env(ECO_UPDATE)

# Find the cells that the ECO added or resized
proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![logic_cell $inst]} {
            continue
        }
        if {![dict exists $::base_cells $name] || [lindex [dict get $::base_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Find the net at the root of a clock pin's tree, through buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1} {
            return $net
        }
        set input [[lindex $drivers 0] findITerm A]
        if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[[lindex $drivers 0] getMaster] getName]]} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# Hang each new flop on a clock leaf of its own unit's registers, and on the scan enable of the register whose leaf it
# takes. The candidates are the leaves of the unit's registers on the same clock within leaf_reach um of the nearest
# one. Each is timed on estimated wires, and the flop takes the one that leaves the most slack on its own pins: setup
# over the setup margin, and hold over half the hold margin, which is what the repair below keeps.
set leaf_reach 10.0
set wires_estimated 0
proc flop_slack {inst} {
    set worst inf
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup ne "INF"} {
            set worst [expr {min($worst, $setup - $::setup_margin)}]
        }
        if {$hold ne "" && $hold ne "INF"} {
            set worst [expr {min($worst, $hold - $::hold_margin / 2.0)}]
        }
    }
    return $worst
}
foreach inst [changed_cells] {
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {[dict exists $base_cells $name] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set root [clock_root [$clock getNet]]
    set unit [lindex [split $name .] 0]
    lassign [$inst getLocation] x y
    set registers {}
    foreach other [$block getInsts] {
        set other_name [$other getName]
        set other_clock [$other findITerm CLK]
        if {$other eq $inst || ![dict exists $base_cells $other_name] || [lindex [split $other_name .] 0] ne $unit
            || $other_clock eq "NULL" || [$other_clock getNet] eq "NULL"
            || [clock_root [$other_clock getNet]] ne $root} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        lappend registers [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    if {![llength $registers]} {
        error "new flop $name has no register of its unit $unit on the clock [$root getName]"
    }
    set registers [lsort -real -index 0 $registers]
    if {!$wires_estimated} {
        estimate_parasitics -placement
        set wires_estimated 1
    }
    set reach [expr {[lindex $registers 0 0] + round($leaf_reach * $dbu)}]
    set best ""
    set leaves {}
    foreach entry $registers {
        lassign $entry distance other
        set leaf [[$other findITerm CLK] getNet]
        if {$distance > $reach || [dict exists $leaves [$leaf getName]]} {
            continue
        }
        dict set leaves [$leaf getName] 1
        $clock disconnect
        $clock connect $leaf
        set slack [flop_slack $inst]
        if {$best eq "" || $slack > [lindex $best 0]} {
            set best [list $slack $other $distance]
        }
    }
    lassign $best slack chosen distance
    set leaf [[$chosen findITerm CLK] getNet]
    $clock disconnect
    $clock connect $leaf
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$chosen findITerm SE] ne "NULL"} {
        $enable disconnect
        $enable connect [[$chosen findITerm SE] getNet]
    }
    puts [format "ECO: new flop %s on clock leaf %s beside %s, %.1f um away, of %d leaves within reach, %.1f ps over the margins" \
        $name [$leaf getName] [$chosen getName] [expr {$distance / double($dbu)}] [dict size $leaves] $slack]
}

# Keep the clock tree out of every repair, since it is frozen
set frozen_nets {}
set frozen_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend frozen_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend frozen_cells [get_cells [[$iterm getInst] getName]]
        }
    }
}
set_dont_touch $frozen_nets
set_dont_touch $frozen_cells
puts "ECO: [llength $frozen_nets] clock nets and [llength $frozen_cells] drivers kept as they are"

# Note each cell's master and place, to find what a step changed
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[logic_cell $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $state
}

# Legalize the new and resized cells alone, with every other cell locked in place
proc legalize_changed {before} {
    set changed [changed_cells]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off the nets of every cell that came, grew or moved since the step began, so that the router
    # joins their pins again. The clock leaves keep theirs and only gain the branches to new pins.
    set unwired 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![logic_cell $inst]} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unwired
            }
        }
    }
    puts "ECO: [llength $changed] new or resized cells legalized, $unwired more nets to route again"
}

# Route the changed nets, time the extracted wires, and tell which checks fell below both their margin and the base
proc route_changes {} {
    global_route -end_incremental
    set route_options [list -output_drc $::report_dir/eco_route_drc.rpt -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer -verbose 1]

    # The router can stop at a pin that it finds no way into, on a net that the ECO never touched. Every signal net then
    # loses its wires and is routed again from its guide.
    if {[catch {detailed_route {*}$route_options} message]} {
        puts "ECO: detailed route stopped ($message), so every signal net is routed again"
        foreach net [$::block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$route_options
    }
    extract_for_timing
    set missed {}
    foreach corner $::corners {
        lassign [dict get $::base_slack $corner] base_setup base_hold
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "ECO: routed at %s, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
        if {$setup < $::setup_margin && $setup < $base_setup} {
            lappend missed -setup
        }
        if {$hold < $::hold_margin / 2.0 && $hold < $base_hold} {
            lappend missed -hold
        }
    }
    return [lsort -unique $missed]
}

legalize_changed [dict map {name value} $base_cells {lrange $value 0 1}]
set missed [route_changes]

# Repair what the ECO cost with new and resized cells alone: no cell moves, no buffer goes, the tree stays. Hold is
# repaired only where it misses, since padding ends that meet it would add cells all over the level.
set max_rounds 3
for {set round 1} {[llength $missed] && $round <= $max_rounds} {incr round} {
    puts "ECO: repair round $round for [string map {- {}} $missed]"
    set before [cell_state]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing_in_place $missed $setup_margin [expr {$hold_margin / 2.0}]
    legalize_changed $before
    set missed [route_changes]
}

# Count the cells added, resized, moved and removed against the base
set added {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $current $name] ? [continue] : $name}}]
set changed [llength [lsort -unique [concat $added $resized $moved $removed]]]
set limit [expr {int(floor($::env(ECO_CELL_SHARE) * $base_count))}]
set changes [open $report_dir/$stage_name.changes w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    puts $changes "cells_$kind [llength $names]"
    puts "ECO: [llength $names] cells $kind"
}
puts $changes "cells_changed $changed"
puts $changes "base_cells $base_count"
puts $changes "limit $limit"
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names {
        puts $changes "$kind $name"
    }
}
close $changes
puts [format "ECO: %d of %d placed cells added, resized, moved or removed (%.2f%%), limit %d" $changed $base_count \
    [expr {100.0 * $changed / $base_count}] $limit]

# Check the routes with the router's own rules
puts "ECO: [count_route_violations $report_dir/eco_route_drc.rpt] router violations left"

# Free the clock tree again, since the netlist update of a later ECO refuses untouchable nets
unset_dont_touch $frozen_nets
unset_dont_touch $frozen_cells

source $::env(COMMON_DIR)/report_timing.tcl
source $::env(COMMON_DIR)/save.tcl

# Stop on moved cells over the limit, and on all changed cells over it unless the level only records that count. A
# level that records it goes on to the hand-off from this database, and sign-off's goal on the changed share judges it.
if {[llength $moved] > $limit} {
    error "the ECO moved [llength $moved] cells, over the limit of $limit"
}
set over_limit [expr {[info exists ::env(ECO_OVER_LIMIT)] ? $::env(ECO_OVER_LIMIT) : "stop"}]
if {$over_limit ni {stop record}} {
    error "ECO_OVER_LIMIT is '$over_limit', not stop or record"
}
if {$changed > $limit && $over_limit eq "stop"} {
    error "the ECO changed $changed cells, over the limit of $limit"
}
if {$changed > $limit} {
    puts "ECO: $changed changed cells are over the limit of $limit, which this level records for sign-off"
}
if {[llength $missed]} {
    error "the ECO left [string map {- {}} $missed] below the margins after $max_rounds repair rounds"
}
