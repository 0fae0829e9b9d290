# Open a stage

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
source $::env(ROUTER_HOOKS)
set_thread_count $::env(THREADS)

# Read the slow libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read the netlist at the first stage, the last database at later ones
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and note every query in them that finds nothing
set ::sdc_unmatched {}
set guarded {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $guarded {
    rename $command ::unguarded_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::unguarded_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::sdc_unmatched [concat COMMAND $args]
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach command $guarded {
    rename $command {}
    rename ::unguarded_$command $command
}
foreach query $::sdc_unmatched {
    puts "Warning: the constraints' query '$query' matches nothing"
}

# Leave the scan enable free so that shift paths are repaired for hold too
unset_case_analysis [get_ports scan_en]

# Set wire values and barred cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Apply the level's own router settings, where it has any
if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
}
