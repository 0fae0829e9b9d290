# Balanced register places

# Move each register that the settings name to the middle of the box of the pins that it drives, so that its wires to
# the farthest of them are about as long, shifted by the offset that the settings give in um. Detailed placement later
# puts it on a legal site nearby.
foreach {register_pattern pin_pattern offset_x offset_y} $balanced_registers {
    set registers [lmap inst [$block getInsts] {
        expr {[string match $register_pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $registers] != 1} {
        error "balanced register $register_pattern matches [llength $registers] instances"
    }
    set register [lindex $registers 0]

    # Find the pins' box
    lassign [split $pin_pattern /] inst_pattern pin_name
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $inst_pattern [$inst getName]] || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        error "balanced register $register_pattern: $pin_pattern matches [llength $xs] pins"
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 + round($offset_x * $dbu)}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 + round($offset_y * $dbu)}]

    # Move the register's centre there
    set master [$register getMaster]
    $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    puts [format "Balanced register %s at (%.2f, %.2f) um, offset (%.1f, %.1f) um from the middle of %d pins %s" \
        [$register getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $offset_x $offset_y [llength $xs] \
        $pin_pattern]
}
