# Open a stage at several corners

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
source $::env(ROUTER_HOOKS)
set_thread_count $::env(THREADS)

# Read each corner's libraries, the macros' in every corner
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, with port budgets from the tree once it stands
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Leave the scan enable free so that shift paths are repaired for hold too, except where a stage times the functional
# mode alone
if {![info exists ::functional_only]} {
    set ::functional_only 0
}
if {!$::functional_only} {
    unset_case_analysis [get_ports scan_en]
}

# Set wire values and barred cells. The extraction rules come last, so that estimates foretell sign-off's extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
load_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE)

# Apply the level's own router settings, where it has any
if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
}
if {[info exists sizable_scan_flops]} {
    unset_dont_use [get_lib_cells $sizable_scan_flops]
}
