# Pin copy

# Place every signal pin where the given DEF of the same block has it, so that two layouts of the block take the
# same place in the level above. Pins are copied as boxes in the database, without the pin placer's snapping.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $def_file]
    set text [read $channel]
    close $channel

    # Scale the DEF's units to the database's
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $dbu % $def_units} {
        error "$def_file: no DEF units that divide the database's $dbu"
    }
    set scale [expr {$dbu / $def_units}]

    # Read each pin's layer, shape and place
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
        error "$def_file has no PINS section"
    }
    set copied 0
    set records 0
    foreach record [regexp -all -inline {\n\s+- [^;]*;} $section] {
        incr records
        if {[regexp {USE (POWER|GROUND)} $record]} {
            continue
        }
        set pattern {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;}
        if {![regexp $pattern $record -> name layer_name x1 y1 x2 y2 status x y orient]} {
            error "$def_file: can't read the pin record '[string trim $record]'"
        }
        if {[regexp -all {\+ LAYER} $record] != 1 || $orient ne "N"} {
            error "$def_file: pin $name has several shapes or orientation $orient, which the copy does not take"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$def_file: pin $name is not a port of [$block getName]"
        }
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
            [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr copied
    }

    if {$records != $count} {
        error "$def_file: read $records pin records of $count"
    }

    # Refuse a port that the copy left without a pin
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] ports have no pin in $def_file: [lrange $missing 0 9]"
    }
    puts "Pins: $copied copied from $def_file"
}
