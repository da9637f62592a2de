# Root clock gates at the clock entry
#
# Every clock gate that the clock port reaches through buffers alone is a root
# gate. Those that stay shut while the block is paused move to the mouth of
# the clock's entry channel, so that the ungated trunk from the port is short
# and the long wires to their units are behind them. The gates that open in
# every crossing while paused (ROOT_GATES_IN_PLACE) and the SRAM port gates,
# which stand against their macros, keep their places.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the root gates of the clock port
set port [$block findBTerm $::env(ROOT_GATE_CLOCK)]
set nets [list [$port getNet]]
set seen {}
set root_gates {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[lsearch -exact $seen [$net getName]] >= 0} {
            continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__sdlclkp_} $master]} {
                lappend root_gates $inst
            } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
    }
    set nets $next
}

# The mouth of the entry channel: straight in from the port, just past the
# macro row along the port's edge
set box [$port getBBox]
set x [$box xCenter]
set die [$block getDieArea]
set row_reach [expr {int(round(($::env(CORE_MARGIN) + $::env(MACRO_CHANNEL)) * $dbu))}]
set mouth_y [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        if {[$macro yMin] - [$die yMin] <= $row_reach} {
            set mouth_y [expr {max($mouth_y, [$macro yMax])}]
        }
    }
}
set y [expr {$mouth_y + int(round($::env(MACRO_HALO) * $dbu))}]

# Move the gates there and legalize them beside each other
set moved {}
foreach gate $root_gates {
    set name [$gate getName]
    if {[lsearch -exact $sram_gates $name] >= 0} {
        continue
    }
    set keep 0
    foreach pattern $::env(ROOT_GATES_IN_PLACE) {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        puts "root gate $name stays at its flops"
        continue
    }
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    lappend moved $gate
}
detailed_placement
foreach gate $moved {
    lassign [$gate getLocation] gx gy
    puts [format "root gate %s at %.2f %.2f" [$gate getName] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
    $gate setPlacementStatus FIRM
}
puts "moved [llength $moved] of [llength $root_gates] root gates of $::env(ROOT_GATE_CLOCK) to [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
