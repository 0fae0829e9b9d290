# Worst paths by class

# Open a stage with both corners, the built tree and the wires that it has
set ::clock_tree_built 1
source $::env(COMMON_DIR)/open_corners.tcl
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "No global routes ($message), so wires are estimated from placement"
    estimate_parasitics -placement
}

# Name the classes of each level by their start and end points
set classes(ring_stop) {
    "slot decision"            {-from [get_ports {ring_req_in* ring_rsp_in*}] -to [get_pins -hierarchical u_slot_logic*/D]}
    "ring hold"                {-from [get_ports ring_hold]}
    "request queue pop"        {-to [get_pins -hierarchical u_request_queue*/D]}
    "lookup after the SRAM"    {-from [get_cells -hierarchical *u_macro]}
    "SRAM inputs"              {-to [get_cells -hierarchical *u_macro]}
    "statistics counters"      {-to [get_pins -hierarchical {u_config*count*/D}]}
    "configuration read data"  {-to [get_ports cfg_rdata*]}
    "cluster inputs"           {-from [get_ports cluster_*]}
    "cluster outputs"          {-to [get_ports cluster_*]}
    "ring outputs"             {-to [get_ports {ring_req_out* ring_rsp_out* hold_request}]}
}
set classes(hatysa) {
    "mem_req_ready"            {-from [get_ports mem_req_ready]}
    "memory-side outputs"      {-to [get_ports mem_req_*]}
    "cluster snoop ready"      {-from [get_ports cluster*_snp_ready]}
    "cluster inputs"           {-from [get_ports cluster*]}
    "cluster outputs"          {-to [get_ports cluster*]}
    "in-flight compare"        {-to [get_pins -hierarchical u_inflight_table*/D]}
    "ordering point"           {-to [get_pins -hierarchical u_ordering_point*/D]}
    "hold register"            {-from [get_pins -hierarchical u_hold*/CLK]}
    "buffer SRAM inputs"       {-to [get_cells -hierarchical *u_macro]}
    "buffer SRAM outputs"      {-from [get_cells -hierarchical *u_macro]}
    "ring stop inputs"         {-to [get_cells u_stop*]}
    "ring stop outputs"        {-from [get_cells u_stop*]}
}

# Report each class's worst setup path at the slow corner and worst hold path at the fast corner
set report [open $::env(CLASS_REPORT) w]
foreach {name selection} $classes($::env(DESIGN)) {
    foreach {side corner} {max slow min fast} {
        set paths [eval [list find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] $selection]
        if {![llength $paths]} {
            set line [format "%-26s %-5s no path" $name $side]
        } else {
            set path [lindex $paths 0]
            set line [format "%-26s %-5s %8.1f ps  %s -> %s" $name $side [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $line
        puts $report $line
    }
}
close $report
