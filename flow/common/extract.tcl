# Parasitics at one corner

# Open the routed database with the functional constraints and the tree's latency
set ::clock_tree_built 1
set ::functional_only 1
source $::env(COMMON_DIR)/open_corners.tcl
if {[llength $corners] != 1} {
    error "parasitics are extracted one corner a session, not at $corners"
}

# Extract the routed wires as the partition views do
extract_parasitics
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
