# Global route

set ::clock_tree_built 1
source $::env(COMMON_DIR)/open_corners.tcl

set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# Route on the partition's layers alone, with some room kept on every layer for the detailed router
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair limits and timing on the routes, then legalize and route the touched nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Repair what hold misses are left to a smaller margin, where the settings give one. An endpoint whose setup and hold
# windows leave less than the full margin is otherwise left missing hold.
if {[info exists hold_floor_margin]} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_floor_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(COMMON_DIR)/report_timing.tcl
source $::env(COMMON_DIR)/save.tcl
