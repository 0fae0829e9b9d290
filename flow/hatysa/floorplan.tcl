# Hatysa top floorplan

source $::env(COMMON_DIR)/open.tcl

# Read the partition side from its abstract
set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
    error "no abstract of $partition_master is loaded"
}
set partition_side [expr {[$partition getWidth] / double($dbu)}]
if {[$partition getHeight] != [$partition getWidth]} {
    error "the $partition_master abstract is not square"
}

# Size the die box and keep its edge rails inside it
set row_height 0.27
set site_width 0.054
set core_margin 0.54
set die_width [expr {3 * $partition_side + 3 * $channel}]
set die_height [expr {2 * $partition_side + 2 * $channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Die %.2f x %.2f um for a partition side of %.2f um" $die_width $die_height $partition_side]

# Leave the north-east quarter to the cache tag pipeline
source $::env(FLOW_DIR)/notch.tcl

# Place the partitions, the buffer SRAMs and the pins
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pin_strip.tcl

source $::env(COMMON_DIR)/save.tcl
