# Partition and buffer SRAM placement

# Snap a coordinate in microns down to a grid
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# Find the four partitions and read each one's stop number from its name
set stops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> stop]} {
        error "can't read the stop number of partition [$inst getName]"
    }
    dict set stops $stop $inst
}
foreach stop {0 1 2 3} {
    if {![dict exists $stops $stop]} {
        error "no partition found for stop $stop"
    }
}

# Lay out two rows of partitions with channels between them. The bottom row keeps a strip along
# the south edge for the cluster pins of its stops, and the top row one along the north edge.
set channel_x [snap $channel $site_width]
set channel_y [snap $channel $row_height]
set row0 [snap $edge_margin $row_height]
set row1 [snap [expr {$row0 + $partition_side + $channel_y}] $row_height]

# Start each partition on one of the top's pin tracks and a site, so that its pins stay on the
# top's tracks. A partition turned by 180 degrees mirrors its tracks about its centre, so its
# origin moves by part of a pitch to bring them back.
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $partition_pin_layer]]
lassign [$pin_tracks getGridPatternX 0] track_origin track_count track_step
set site_step [expr {round($site_width * $dbu)}]
set column_grid [expr {$track_step * $site_step / [gcd $track_step $site_step] / double($dbu)}]
set side [expr {round($partition_side * $dbu)}]
set turned_offset [expr {((2 * $track_origin - $side) % $track_step) / double($dbu)}]
set column0 $core_margin
set column1 [snap [expr {$column0 + $partition_side + $channel_x}] $column_grid]
set column2 [snap [expr {$column1 + $partition_side + $channel_x}] $column_grid]
set places [dict create \
    0 [list $column2 $row0 R0] \
    1 [list $column1 $row0 R0] \
    2 [list $column0 $row0 R0] \
    3 [list [expr {$column0 + $turned_offset}] $row1 R180]]
dict for {stop inst} $stops {
    lassign [dict get $places $stop] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Stop %d: %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $stop [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orientation]
}

# Stack the two buffer SRAMs against the notch's west edge at the north end of the ordering-point
# region, pins facing west towards the in-flight table. Their M4 pins stay on track where a row
# starts on a multiple of 2.16 um.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]]
if {[llength $srams] != 2} {
    error "expected two $sram_master, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_grid 2.16
set sram_x [snap [expr {$notch_x - $sram_width}] $site_width]
set sram_y [snap [expr {$die_height - $core_margin - $sram_height}] $sram_grid]
foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "Buffer SRAM %s at (%.3f, %.3f) R0" [$inst getName] $sram_x $sram_y]
    set sram_y [snap [expr {$sram_y - $sram_height - $sram_gap}] $sram_grid]
}

# Keep a strip free of logic beside each SRAM's pins for hold buffers
foreach inst $srams {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($sram_halo * $dbu)}]
    set x0 [expr {$x1 - round($sram_hold_room * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# Keep logic out of the channel under the notch, which carries the ring, the configuration buses and the
# east-edge ports between the bottom row and the notch. With logic placed there it overflowed at global route.
# Repair buffers may still be legalized into it.
set row0_top 0
foreach stop {0 1} {
    set row0_top [expr {max($row0_top, [[[dict get $stops $stop] getBBox] yMax])}]
}
set channel_blockage [odb::dbBlockage_create $block $notch_left $row0_top [$die xMax] $notch_bottom]
$channel_blockage setSoft
puts [format "Channel under the notch kept free of logic: y %.3f to %.3f" [expr {$row0_top / double($dbu)}] $notch_y]
