# Phasmid-DTU routed timing at one corner

read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc

set stem $::env(FLOW_DIR)/reports/final_$::env(MODE)_$::env(CORNER)

# Tabulate slack by check and capturing clock
set summary [open $stem.summary.txt w]
puts $summary "$::env(MODE) at $::env(CORNER), extracted"
puts $summary [format "%-6s %-10s %10s %10s %8s" check clock "worst ns" "tns ns" failing]
foreach side {max min} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set clock [get_property $path endpoint_clock]
        set group [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [expr {[$path slack] * 1e9}]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0]
        }
        lassign [dict get $groups $group] worst total failing
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set groups $group [list [expr {min($worst, $slack)}] $total $failing]
    }
    dict for {group entry} $groups {
        puts $summary [format "%-6s %-10s %10.3f %10.3f %8d" [expr {$side eq "max" ? "setup" : "hold"}] $group {*}$entry]
    }
}
close $summary

# Write the worst paths and the broken limits
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $stem.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $stem.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.txt

set file [open $stem.summary.txt]
puts [read $file]
close $file
