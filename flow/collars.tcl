# Self-test collars beside their macros

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(COLLAR_REACH_UM) * $dbu}]

# Collect each collar's registers under the wrapper that holds it
set collars [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_.+)\.u_collar\.} [$inst getName] -> wrapper]
            && [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
        dict lappend collars $wrapper $inst
    }
}
if {![dict size $collars]} {
    error "collars: no register under u_*.u_collar"
}

# Measure each register's distance to the edge of its wrapper's macro
set report [open $::env(FLOW_DIR)/reports/place_collars.txt w]
puts $report [format "%-36s %9s %12s  %s" wrapper registers "largest um" "farthest register"]
set largest 0
set beyond 0
foreach wrapper [lsort -dictionary [dict keys $collars]] {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $wrapper.* [$inst getName]]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 1} {
        error "collars: [llength $macros] macros in $wrapper, expected one"
    }
    set macro [[lindex $macros 0] getBBox]
    set farthest 0
    set farthest_name ""
    foreach inst [dict get $collars $wrapper] {
        set x [[$inst getBBox] xCenter]
        set y [[$inst getBBox] yCenter]
        set dx [expr {max([$macro xMin] - $x, 0, $x - [$macro xMax])}]
        set dy [expr {max([$macro yMin] - $y, 0, $y - [$macro yMax])}]
        set distance [expr {$dx + $dy}]
        if {$distance > $farthest || $farthest_name eq ""} {
            set farthest $distance
            set farthest_name [$inst getName]
        }
    }
    set line [format "%-36s %9d %12.1f  %s" $wrapper [llength [dict get $collars $wrapper]] \
        [expr {double($farthest) / $dbu}] $farthest_name]
    puts $report $line
    puts "collars: $line"
    set largest [expr {max($largest, $farthest)}]
    if {$farthest > $reach} {
        incr beyond
    }
}
close $report

# Fail on a collar register that stands away from its macro
puts [format "collars: every collar register lies within %.1f um (Manhattan) of its macro, limit %s um" \
    [expr {double($largest) / $dbu}] $::env(COLLAR_REACH_UM)]
if {$beyond} {
    error "collars: $beyond of [dict size $collars] collars have a register beyond $::env(COLLAR_REACH_UM) um of their macro"
}
