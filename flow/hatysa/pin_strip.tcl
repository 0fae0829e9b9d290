# Ring-side strips

# Keep a strip along each partition's ring side free of logic, where the settings give its width, so that the wires
# into the partition's pins have the routing tracks there to themselves. Stop 3 is turned, so its ring side faces
# south. The strips are drawn after the pins are placed, since the pin placer reads them and would move the top's
# pins.
if {[info exists pin_strip]} {
    set strip [expr {round($pin_strip * $dbu)}]
    dict for {stop inst} $stops {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R180"} {
            set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
        } else {
            set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
        }
        $blockage setSoft
    }
    puts [format "Ring sides of the partitions kept free of logic for %.2f um" $pin_strip]
}
