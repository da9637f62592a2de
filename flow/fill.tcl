# Row fill with decoupling cells

# Fill the rows with decoupling cells where they fit and with fillers elsewhere
# The filler placer ignores placement padding, so a decoupling cell can land
# against a tie cell or a padded mux, where only a filler may stand. Those are
# taken out again and their gaps filled with fillers.
proc fill_rows {} {
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]

    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set padded [dict create sky130_fd_sc_hd__conb_1 1]
    foreach master $::mux4_masters {
        dict set padded $master $::env(MUX4_PADDING)
    }
    set zones [dict create]
    set decaps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {[dict exists $padded $master]} {
            set reach [expr {[dict get $padded $master] * $site_width}]
            dict lappend zones [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } elseif {[lsearch -exact $::env(DECAP_CELLS) $master] >= 0} {
            lappend decaps $inst
        }
    }
    set removed 0
    foreach inst $decaps {
        set box [$inst getBBox]
        if {![dict exists $zones [$box yMin]]} {
            continue
        }
        foreach zone [dict get $zones [$box yMin]] {
            if {[$box xMin] < [lindex $zone 1] && [$box xMax] > [lindex $zone 0]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    filler_placement $::env(FILL_CELLS)
    puts "placed [expr {[llength $decaps] - $removed}] decoupling cells, $removed taken out of padding"
}
