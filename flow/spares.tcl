# Spare cell groups

# The die is cut into square tiles. Every tile that holds at least
# SPARE_MIN_REGISTERS registers gets one group, placed at the register nearest
# the centroid of the tile's registers, so that it lands in the logic and not
# on a macro. Detailed placement then spreads the group around that point.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(SPARE_TILE_UM) * $dbu)}]
set core [$block getCoreArea]

# Return the point nearest the centroid of a list of points, in Manhattan
# distance, the first of equals in list order
proc nearest_to_centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set best {}
    set best_distance -1
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Collect the registers by tile
# The self-test's registers are left out. They stand in the macro channels, away
# from the logic, and a metal fix is planned only for the function.
set registers {}
foreach inst [$block getInsts] {
    set skipped 0
    foreach pattern $::env(SPARE_SKIP) {
        if {[string match $pattern [$inst getName]]} {
            set skipped 1
        }
    }
    if {!$skipped && [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y]
        set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
        dict lappend tiles $key [list $x $y]
    }
}
puts "spares: [llength $registers] registers in [dict size $tiles] tiles of $::env(SPARE_TILE_UM) um"

# Pick a site for each group
set sites {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set members [dict get $tiles $key]
    if {[llength $members] < $::env(SPARE_MIN_REGISTERS)} {
        continue
    }
    lappend sites [nearest_to_centre $members]
}

# Add a group amid the cells of each unit that holds the configuration registers
# or the decision, where register-map and veto fixes land
foreach unit $::env(SPARE_UNITS) {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            lappend members [$inst getLocation]
        }
    }
    if {![llength $members]} {
        error "spares: no cell in $unit"
    }
    puts "spares: a group amid the [llength $members] cells of $unit"
    lappend sites [nearest_to_centre $members]
}

# Return the registers that lie farther than the reach from every site
proc beyond_reach {registers sites reach} {
    set far {}
    foreach point $registers {
        set inside 0
        foreach site $sites {
            if {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1]) <= $reach} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend far $point
        }
    }
    return $far
}

# Give a group to the tile with the most registers out of reach, until none is left
# A sparse tile at a macro edge can hold registers that no busy tile reaches.
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set far [beyond_reach $registers $sites $reach]
while {[llength $far]} {
    set far_tiles [dict create]
    foreach point $far {
        set key [expr {([lindex $point 0] - [$core xMin]) / $tile}],[expr {([lindex $point 1] - [$core yMin]) / $tile}]
        dict lappend far_tiles $key $point
    }
    set best_key {}
    foreach key [lsort -dictionary [dict keys $far_tiles]] {
        if {$best_key eq {} || [llength [dict get $far_tiles $key]] > [llength [dict get $far_tiles $best_key]]} {
            set best_key $key
        }
    }
    set members [dict get $far_tiles $best_key]
    puts "spares: a group for [llength $members] registers out of reach in tile $best_key"
    lappend sites [nearest_to_centre $members]
    set far [beyond_reach $registers $sites $reach]
}

# Create each group with its inputs tied and its outputs open
# A tie cell gives each group a low net for data, clock and scan inputs and a
# high net for the asynchronous reset and set pins.
set masters {}
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        error "spares: no cell sky130_fd_sc_hd__$name"
    }
    lappend masters $master $count
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set created 0
set group 0
foreach site $sites {
    set prefix [format "spare_%02d" $group]
    lassign $site x y
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set members [list $tie]
    foreach {master count} $masters {
        set kind [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] in {RESET_B SET_B}} {
                    $iterm connect $high
                } elseif {$kind ne "diode_2"} {
                    $iterm connect $low
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend members $inst
        }
    }
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr created [llength $members]
    incr group
}
global_connect
puts "spares: $group groups, $created cells"

# Report the distance from every register to its nearest group
set worst 0
foreach point $registers {
    set nearest -1
    foreach site $sites {
        set distance [expr {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
    }
}
puts [format "spares: every register lies within %.0f um (Manhattan) of a group" [expr {double($worst) / $dbu}]]
if {$worst > $::env(SPARE_REACH_UM) * $dbu} {
    error "spares: a register lies beyond $::env(SPARE_REACH_UM) um of every group"
}
