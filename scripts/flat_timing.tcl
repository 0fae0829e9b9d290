# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
puts "Flat timing of $mode at the $corner corner"

# Collect every fault, so that one run lists them all before it fails
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# Refuse a missing input at once
foreach name {LIB_FILES TOP_NETLIST PARTITION_NETLIST TOP_SPEF SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "$name: $file can't be read"
        }
    }
}

# Read the corner's libraries and both levels' netlists
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier $::env(TOP)

# Count the leaf cells, and those that link to no library cell
set partition $::env(PARTITION)
set leaves 0
set unlinked {}
set copies {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        if {[get_property $instance ref_name] eq $partition} {
            lappend copies [get_full_name $instance]
        }
        continue
    }
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
set copies [lsort $copies]
puts "Linked $leaves leaf cells, [llength $unlinked] without a library cell, partition copies: $copies"
if {[llength $unlinked]} {
    fault "[llength $unlinked] cells have no library cell: [lrange $unlinked 0 9]"
}
if {![llength $copies]} {
    fault "no instance of $partition is linked as a hierarchy"
}

# Read each partition copy's parasitics under its instance path, then the top's own
set spef_of [dict create {*}$::env(PARTITION_SPEFS)]
foreach copy $copies {
    if {![dict exists $spef_of $copy]} {
        fault "$copy has no parasitics given"
        continue
    }
    set spef [dict get $spef_of $copy]
    if {![file readable $spef]} {
        fault "$copy: $spef can't be read"
        continue
    }
    puts "Reading $spef for $copy"
    read_spef -path $copy $spef
}
puts "Reading $::env(TOP_SPEF) for the top"
read_spef $::env(TOP_SPEF)

# Widen the derate on the filter SRAMs
# The partition's constraints give its 256x34 SRAMs, which have a typical view only, twice the cells'
# derate. The base's top constraints do not name them, so the flat run adds it ahead of the constraints,
# which replace it where they derate these SRAMs themselves.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]

# Read the constraints with the built tree's latency
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Check the parasitic annotation of every driver that has a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $report_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation could not be read"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        incr unannotated
    }
}
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0"]]
set unannotated_share [expr {100.0 * $unannotated / max(1, $drivers)}]
puts [format "Parasitics: %d of %d loaded drivers unannotated (%.3f%%, at most %s%%), %d of them partly; %d drive no load" \
    $unannotated $drivers $unannotated_share $::env(UNANNOTATED_PCT) $partial $unloaded]
if {$unannotated_share > $::env(UNANNOTATED_PCT)} {
    fault [format "%.3f%% of the loaded drivers have no or partial parasitics (see annotation.rpt)" $unannotated_share]
}

# Check that every endpoint is constrained. An input port that drives nothing is listed too, and is left to the
# structural checks.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unconstrained_file [open $report_dir/unconstrained.rpt w]
puts $unconstrained_file $unconstrained
close $unconstrained_file
set loose {}
set unread {}
foreach line [split $unconstrained \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        lappend unread $name
    } else {
        lappend loose $name
    }
}
puts "Unconstrained endpoints: [llength $loose]; unread inputs: $unread"
if {[llength $loose]} {
    fault "[llength $loose] endpoints are unconstrained: [lrange $loose 0 9]"
}

# Name the level that holds a pin
proc level_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return top
}

proc crossing {path} {
    set from [level_of [get_property $path startpoint]]
    set to [level_of [get_property $path endpoint]]
    if {$from eq $to && $from ne "port"} {
        return "inside $from"
    }
    return "$from to $to"
}

# Clock arrival at the register or macro that holds a pin; a dash at a port
proc clock_at {pin side} {
    if {[get_property $pin is_port]} {
        return -
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1 && direction == input"]
    if {![llength $clock_pins]} {
        return -
    }
    format %.1f [get_property [lindex $clock_pins 0] arrival_${side}_rise]
}

# One line for a path: slack, crossing, ends, and the clock arrivals at launch and capture (late and early for setup,
# early and late for hold)
proc describe {path side {label ""}} {
    set other [dict get {max min min max} $side]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$label eq ""} {
        set label [crossing $path]
    }
    format "%8.1f  %-18s  clock %6s / %6s  %s -> %s" [get_property $path slack] $label \
        [clock_at $start $side] [clock_at $end $other] [get_full_name $start] [get_full_name $end]
}

# Report the mean clock arrival at each level's registers, clock by clock
set summary [open $report_dir/summary.txt w]
set launch_pins {}
set capture_pins {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set level [level_of $pin]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        dict lappend arrivals $level $arrival
        dict lappend launch_pins $level $pin
    }
    dict for {level values} $arrivals {
        set line [format "%s %s: %s arrives at the %s registers at %.1f ps on average, %.1f to %.1f ps (%d registers)" \
            $mode $corner [get_full_name $clock] $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
        puts $line
        puts $summary $line
    }
}
foreach pin [all_registers -data_pins] {
    dict lappend capture_pins [level_of $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] \
    -filter "direction == input && is_clock == 0"] {
    dict lappend capture_pins [level_of $pin] $pin
}

# Name each crossing with the options that select its paths: top and partition registers, and ports
set crossings {}
foreach copy $copies {
    set inputs [get_pins -of_objects [get_cells $copy] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $copy] -filter "direction == output"]
    dict set crossings "top to $copy" [list -from [dict get $launch_pins top] -through $inputs \
        -to [dict get $capture_pins $copy]]
    dict set crossings "$copy to top" [list -from [dict get $launch_pins $copy] -through $outputs \
        -to [dict get $capture_pins top]]
    foreach other $copies {
        if {$other eq $copy} continue
        dict set crossings "$other to $copy" [list -from [dict get $launch_pins $other] -through $inputs \
            -to [dict get $capture_pins $copy]]
    }
    dict set crossings "port to $copy" [list -from [all_inputs] -through $inputs -to [dict get $capture_pins $copy]]
    dict set crossings "$copy to port" [list -from [dict get $launch_pins $copy] -through $outputs -to [all_outputs]]
    dict set crossings "through $copy" [list -through $inputs -through $outputs]
}

# Report each side: worst slack, total negative slack, violating endpoints, the worst paths and the worst path of
# each crossing
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violating [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]]
    set line [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d violating endpoints" \
        $mode $corner $check $worst $total $violating]
    puts $line
    puts $summary $line
    if {$worst < 0} {
        fault "$check slack is $worst ps"
    }

    puts $summary "  worst paths"
    foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack] 0 4] {
        puts $summary "  [describe $path $side]"
    }
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
        > $report_dir/$check.rpt

    puts $summary "  worst path of each crossing"
    set crossing_report [open $report_dir/${check}_crossings.rpt w]
    dict for {name options} $crossings {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack {*}$options] 0]
        if {$path eq ""} continue
        puts $summary "  [describe $path $side $name]"
        puts $crossing_report "$name\n[describe $path $side $name]"
        with_output_to_variable text {report_checks -path_delay $side -sort_by_slack -fields {slew cap} -digits 1 \
            {*}$options}
        puts $crossing_report $text
    }
    close $crossing_report
}

# Report the room on the paths that the two ECOs lengthen: the stops' slot fill decision, which ends at the slot
# register and the request queue, and the ordering point's in-flight compare, which ends in the ordering point
set room_groups {}
foreach copy $copies {
    dict set room_groups "$copy slot register" "$copy/u_slot_logic.ring_req_out*"
    dict set room_groups "$copy request queue" "$copy/u_request_queue.*"
}
dict set room_groups "ordering point" "u_ordering_point.*"
dict set room_groups "in-flight table" "u_inflight_table.*"
set registers [all_registers -cells]
set room_report [open $report_dir/eco_room.rpt w]
puts $summary "  room on the ECO paths (worst setup / worst hold)"
dict for {name pattern} $room_groups {
    set ends {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend ends $cell
        }
    }
    if {![llength $ends]} {
        fault "no register matches $pattern for the ECO room report"
        continue
    }
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -to $ends -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            fault "no $side path ends at $pattern"
            lappend slacks -
            continue
        }
        lappend slacks [format %.1f [get_property $path slack]]
        puts $room_report "$name ($side, [llength $ends] registers)\n[describe $path $side $name]"
        with_output_to_variable text {report_checks -path_delay $side -to $ends -fields {slew cap fanout} -digits 1}
        puts $room_report $text
    }
    set line [format "  %-26s %8s / %8s ps  (%d registers)" $name {*}$slacks [llength $ends]]
    puts $summary $line
    puts "ECO room: $mode $corner $line"
}
close $room_report

# Report the hold network into each stop: the time from the launching register's clock pin to ring_hold's first cell
# inside the stop, on the latest path, and the worst setup path through the stop's ring_hold pin, in all and into its
# request queue
puts $summary "  ring_hold into each stop (arrival after the launching clock / worst setup / worst setup into the request queue)"
foreach copy $copies {
    set pin [get_pins -quiet $copy/ring_hold]
    if {$pin eq ""} {
        fault "$copy has no ring_hold pin"
        continue
    }
    set queue_ends {}
    foreach cell $registers {
        if {[string match $copy/u_request_queue.* [get_full_name $cell]]} {
            lappend queue_ends $cell
        }
    }
    set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1 -sort_by_slack] 0]
    set queue_path [lindex [find_timing_paths -path_delay max -through $pin -to $queue_ends -group_path_count 1 \
        -sort_by_slack] 0]
    if {$path eq "" || $queue_path eq ""} {
        fault "no setup path through $copy/ring_hold, or none into its request queue"
        continue
    }
    set launch [clock_at [get_property $path startpoint] max]
    set arrival ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[string first $copy/ [get_full_name $point_pin]] == 0} {
            set arrival [get_property $point arrival]
            break
        }
    }
    if {$arrival eq "" || $launch eq "-"} {
        fault "the path through $copy/ring_hold has no launching clock pin or no point inside $copy"
        continue
    }
    set line [format "  %-8s %8.1f / %8.1f / %8.1f ps  from %s" $copy [expr {$arrival - $launch}] \
        [get_property $path slack] [get_property $queue_path slack] [get_full_name [get_property $path startpoint]]]
    puts $summary $line
    puts "Ring hold: $mode $corner $line"
}

close $summary
puts "Summary in $report_dir/summary.txt"

# Pass only when nothing was found
if {[llength $faults]} {
    puts "FLAT TIMING FAIL $mode $corner: [llength $faults] faults"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
