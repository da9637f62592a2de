# Phasmid-DTU checks on the placed design

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc constraints/$::env(MODE).sdc

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Check that every endpoint is constrained
set report $::env(FLOW_DIR)/reports/check_$::env(MODE).setup.txt
check_setup -unconstrained_endpoints > $report
if {[file size $report] > 0} {
    fail "unconstrained endpoints in $::env(MODE), see $report"
}
puts "checked endpoints in $::env(MODE)"

# Check that the macros are placed, fixed, on the grid, in the core and apart
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name at $x $y is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    foreach other $macros {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checked [llength $macros] macros"

# Check that every supply pin is on its net and the grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not on their nets"
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}
puts "checked supply connections"

if {$failures} {
    puts "$failures checks failed in $::env(MODE)"
    exit 1
}
puts "all checks passed in $::env(MODE)"
