# Self-test broadcast stages

# Each stage serves one group of SRAMs. Its registers are placed beside the
# mean of the centres of the group's port-0 pin edges, on the side that those
# pins face, and held there FIRM through global and detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]

proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Return the macro inside a wrapper instance
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $wrapper.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "mbist stages: [llength $found] macros in $wrapper, expected one"
    }
    return [lindex $found 0]
}

# Return the side of a macro that holds most of its port-0 pins
proc port0_side {macro} {
    set box [$macro getBBox]
    set count [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$macro getITerms] {
        if {![regexp {^(addr0|din0|dout0|wmask0|csb0|web0|clk0)(\[|$)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set x [[$iterm getBBox] xCenter]
        set y [[$iterm getBBox] yCenter]
        set sides [list \
            [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
            [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
        dict incr count [lindex [lsort -integer -index 1 $sides] 0 0]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
    if {[lindex $ranked 1] == 0} {
        error "mbist stages: [$macro getName] has no port-0 pin"
    }
    return [lindex $ranked 0]
}

# Return the boxes that a cell may not overlap: fixed cells and hard blockages
proc obstacles {skip} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inst ni $skip} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Return the first legal x at or after x for a cell of the given width in a row
# segment, or {} if none is left in it
proc free_x {row x width boxes} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set x [expr {$origin + $site * max(0, ($x - $origin + $site - 1) / $site)}]
    while {$x + $width <= [$box xMax]} {
        set blocker {}
        foreach other $boxes {
            lassign $other left bottom right top
            if {$left < $x + $width && $x < $right && $bottom < [$box yMax] && [$box yMin] < $top} {
                set blocker $right
                break
            }
        }
        if {$blocker eq ""} {
            return $x
        }
        set x [expr {$origin + $site * (($blocker - $origin + $site - 1) / $site)}]
    }
    return {}
}

# Place the registers of a stage in rows outward from a point on a macro edge,
# a near-square block centred on the point, and hold them FIRM
proc place_stage {stage registers centre_x edge_y facing} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$facing eq "north" && [$box yMin] >= $edge_y} {
            lappend rows [list $row [expr {[$box yMin] - $edge_y}] [$box xMin]]
        } elseif {$facing eq "south" && [$box yMax] <= $edge_y} {
            lappend rows [list $row [expr {$edge_y - [$box yMax]}] [$box xMin]]
        }
    }
    set rows [lsort -integer -index 1 [lsort -integer -index 2 $rows]]

    set obstacles [obstacles $registers]
    set per_row [expr {int(ceil(sqrt([llength $registers])))}]
    set left_over $registers
    set placed {}
    set level_y {}
    foreach entry $rows {
        if {![llength $left_over]} {
            break
        }
        set row [lindex $entry 0]
        set y [[$row getBBox] yMin]
        set top [[$row getBBox] yMax]

        # Start each level of rows with the next batch, centred on the point
        if {$y ne $level_y} {
            set level_y $y
            set boxes {}
            foreach box $obstacles {
                if {[lindex $box 1] < $top && $y < [lindex $box 3]} {
                    lappend boxes $box
                }
            }
            set batch [lrange $left_over 0 [expr {$per_row - 1}]]
            set width 0
            foreach inst $batch {
                incr width [[$inst getMaster] getWidth]
            }
            set x [expr {$centre_x - $width / 2}]
        }

        foreach inst $batch {
            set width [[$inst getMaster] getWidth]
            set spot [free_x $row $x $width $boxes]
            if {$spot eq ""} {
                break
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $spot $y
            $inst setPlacementStatus FIRM
            lappend boxes [list $spot $y [expr {$spot + $width}] $top]
            lappend placed $inst
            set x [expr {$spot + $width}]
            set batch [lrange $batch 1 end]
            set left_over [lrange $left_over 1 end]
        }
    }
    if {[llength $left_over]} {
        error "mbist stages: no room for [llength $left_over] registers of $stage"
    }
    return $placed
}

# Place each stage beside its group
set stage_registers {}
set groups {
    u_mbist_stage_south {u_bunch_counters.u_bunch_ram_0 u_bunch_counters.u_bunch_ram_1
                         u_bunch_counters.u_bunch_ram_2 u_bunch_counters.u_bunch_ram_3}
    u_mbist_stage_north {u_bunch_counters.u_bunch_ram_4 u_bunch_counters.u_bunch_ram_5
                         u_bunch_counters.u_bunch_ram_6}
    u_mbist_stage_history {u_window_rules.u_history_ram_0 u_window_rules.u_history_ram_1}
}
foreach {stage wrappers} $groups {
    set named {}
    foreach inst [$block getInsts] {
        if {[string match $stage.* [$inst getName]] && [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    if {![llength $named]} {
        error "mbist stages: no register in $stage"
    }
    set registers [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]

    # Find the group's port-0 edges and the mean of their centres
    set facing {}
    set centres {}
    set edges {}
    foreach wrapper $wrappers {
        set macro [macro_of $wrapper]
        set side [port0_side $macro]
        if {$side ni {north south} || ($facing ne "" && $side ne $facing)} {
            error "mbist stages: [$macro getName] has its port-0 pins on the $side side, the group's on the [expr {$facing eq "" ? "north or south" : $facing}]"
        }
        set facing $side
        set box [$macro getBBox]
        lappend centres [$box xCenter]
        lappend edges [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
    }
    set centre_x [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    if {$facing eq "north"} {
        set edge_y [expr {[tcl::mathfunc::max {*}$edges] + $halo}]
    } else {
        set edge_y [expr {[tcl::mathfunc::min {*}$edges] - $halo}]
    }

    set placed [place_stage $stage $registers $centre_x $edge_y $facing]
    lappend stage_registers {*}$placed
    set xs {}
    set ys {}
    foreach inst $placed {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    puts [format "mbist stages: %s, %d registers at (%s, %s) to (%s, %s) um, %s of the port-0 edges' mean centre (%s, %s)" \
        $stage [llength $placed] \
        [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
        [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]] \
        $facing [microns $centre_x] [microns [expr {$facing eq "north" ? $edge_y - $halo : $edge_y + $halo}]]]
}
