# Global placement

source $::env(COMMON_DIR)/open.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Move the registers that must reach several far pins evenly, where the settings name any
if {[info exists balanced_registers]} {
    source $::env(COMMON_DIR)/balance_registers.tcl
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

source $::env(COMMON_DIR)/save.tcl
