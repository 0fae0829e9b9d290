# SRAM derates of the 1.25 GHz grade

# Scale the typical-only SRAM views to the session's corner
# The SRAMs have a typical view only. At the slow corner their delays and their setup and hold checks are
# scaled by the largest slow-to-typical ratio of the kit's flops and BUFx4, 1.56, which is pessimistic for setup
# and for the hold requirement. The early delay keeps the typical view less 10%, which is below any slow-corner
# value. At the fast corner the early delay takes the smallest fast-to-typical ratio, 0.69, which is pessimistic
# for hold; the late delay and both checks keep the typical view plus 10%, since the fast ratio would ease them.
# Sign-off names the corner, as do the layout's one-corner sessions (CORNERS) and flat timing (CORNER). The
# layout's two-corner sessions take the slow corner's setup values and the fast corner's hold values.
set sram_corner both
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
    set sram_corner $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set sram_corner $::env(CORNER)
}
set srams [get_lib_cells -quiet {*/fakeram7_256x34 */fakeram7_128x64}]
switch $sram_corner {
    slow {
        set_timing_derate -late -cell_delay 1.56 $srams
        set_timing_derate -early -cell_delay 0.90 $srams
        set_timing_derate -late -cell_check 1.56 $srams
        set_timing_derate -early -cell_check 1.56 $srams
    }
    fast {
        set_timing_derate -late -cell_delay 1.10 $srams
        set_timing_derate -early -cell_delay 0.69 $srams
        set_timing_derate -late -cell_check 1.10 $srams
        set_timing_derate -early -cell_check 1.10 $srams
    }
    both {
        set_timing_derate -late -cell_delay 1.56 $srams
        set_timing_derate -early -cell_delay 0.69 $srams
        set_timing_derate -late -cell_check 1.56 $srams
        set_timing_derate -early -cell_check 1.10 $srams
    }
    default {
        set_timing_derate -late -cell_delay 1.10 $srams
        set_timing_derate -early -cell_delay 0.90 $srams
    }
}
