# Clock tree

set ::clock_tree_built 0
source $::env(COMMON_DIR)/open_corners.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

# Put a buffer between every port and the logic it meets, and keep it through the repairs. An input's buffer drives
# all its loads, an output's buffer drives the port alone, so that the register behind it keeps its other loads.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
                set bare 1
            }
        }
    }
    if {!$bare} {
        continue
    }
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer \
            -net_name port_net
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net
    }
    incr port_buffers
}
keep_port_buffers
detailed_placement
puts "Clock tree: $port_buffers port buffers added"

# Take the SRAMs' clock pins off the clock net. The tree builder would give them a tree of their own that arrives well
# before the registers' one, which costs hold buffers at every SRAM input. Hardened partitions stay on the net, so that
# the builder balances the registers around them against their internal latency.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "SRAM [$inst getName] has no clock pin $macro_clock_pin on a net"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] SRAM clock pins taken off the clock net"

# Build the tree from buffers alone, with its skew bounded so that no skew is spent on paths
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew root_only

# Find the tree's buffers that drive register clock pins and reach the clock port through buffers alone
proc ungated_leaf {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
        if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni $::clock_buffers} {
            return 0
        }
        set inst [lindex $drivers 0]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [string match *DF* [[[$term getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated_leaf $inst]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "the clock tree has no ungated leaf buffer"
}

# Give each macro a clock buffer of its own beside the nearest leaf buffer, on the net that feeds that leaf. The
# macro's clock pin loads as much as some fifty registers, so on a leaf net it would come late and slow down the
# leaf's registers too.
foreach iterm $macro_clock_pins {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set nearest_distance inf
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set net [[$nearest findITerm A] getNet]
    $iterm connect $net
    set macro [[$iterm getInst] getName]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/$macro_clock_pin] \
        -buffer_name macro_clock_buffer -net_name macro_clock_net
    puts [format "Clock tree: %s from %s, beside %s %.1f um away" $macro [$net getName] [$nearest getName] \
        [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# Keep the tree as it stands, and let timing repair even it out within the skew limit
keep_clock_tree $clock_max_skew

# Time ports from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Free the test controls for the repairs. Sign-off holds the nets behind them to the slew limits whatever their
# constant, and repair passes over a net that case analysis holds.
if {!$::functional_only} {
    unset_case_analysis [get_ports $test_ports]
}
estimate_parasitics -placement

# Lag hardened partitions behind the registers around them
if {[info exists partition_master]} {
    # Read a partition's internal clock latency at the slow corner from its timing model, midway between its shortest and
    # longest tree paths, at the slew that its clock pin sees
    proc partition_latency {pin} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set model [lsearch -inline -glob $::env(SLOW_LIB_FILES) */${master}_slow.lib]
        if {$model eq ""} {
            error "no slow timing model of $master"
        }
        set stream [open $model]
        set text [read $stream]
        close $stream
        set slew [get_property $pin slew_max]
        set latency 0.0
        foreach path {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list PATH $path] {timing_type : PATH;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]*)"}]
            if {![regexp $pattern $text -> template values]} {
                error "$model has no $path"
            }
            set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]*)"}]
            regexp $pattern $text -> index
            set index [split $index ,]
            set values [split $values ,]
            set value [lindex $values end]
            for {set i 1} {$i < [llength $index]} {incr i} {
                set low [lindex $index [expr {$i - 1}]]
                set high [lindex $index $i]
                if {$slew <= $high} {
                    set share [expr {($slew - $low) / ($high - $low)}]
                    set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
                    break
                }
            }
            set latency [expr {$latency + $value / 2.0}]
        }
        return $latency
    }

    # Give a pin's rising arrival at the slow corner, midway between early and late
    proc slow_arrival {pin} {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no core_clk arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2.0}
    }

    # Delay each partition's clock pin until its internal registers arrive a little after the top's registers. The tree
    # builder balances the top against the partitions' longest internal path, so the top's registers come late against
    # their mean. The cluster inputs of stops 2 and 3 cross their partitions on top wires of about 80 ps, which with the
    # derates on both clock paths miss the 355 ps budget by some 20 ps, while the paths out of the partitions keep over
    # 100 ps in hand, so the partitions take the small lag set in the settings.
    set top_arrival [mean_clock_arrival core_clk slow]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set pin [get_pins [$inst getName]/$macro_clock_pin]
        for {set added 0} {$added < 8} {incr added} {
            set gap [expr {$top_arrival + $partition_clock_lag - [slow_arrival $pin] - [partition_latency $pin]}]
            if {$gap < $partition_clock_tolerance} {
                break
            }
            insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin -buffer_name partition_clock_buffer \
                -net_name partition_clock_net
            estimate_parasitics -placement
        }
        puts [format "Clock tree: %s gets %d delay buffers, %.1f ps short of its aim, %.1f ps after the top's mean of %.1f ps" \
            [$inst getName] $added $gap $partition_clock_lag $top_arrival]
    }
    detailed_placement
    estimate_parasitics -placement
}
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

# Give each listed macro input a buffer of its own beside the pin, where the settings list them
if {[info exists macro_input_pins]} {
    foreach pin [get_pins $macro_input_pins] {
        insert_buffer -buffer_cell $macro_input_buffer -load_pins $pin -buffer_name macro_input_buffer \
            -net_name macro_input_net
    }
    detailed_placement
    estimate_parasitics -placement
    puts "Clock tree: [llength [get_pins $macro_input_pins]] macro inputs buffered"
}

# Repair setup at the slow corner and hold at both, with a little hold in hand for routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the first level of the scan enable's buffer tree
set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "Clock tree: the scan_en port drives [llength [$scan_enable_net getITerms]] pins"

source $::env(COMMON_DIR)/report_timing.tcl
source $::env(COMMON_DIR)/save.tcl
