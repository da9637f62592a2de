# Stage timing report

set stem $::env(FLOW_DIR)/reports/[file tail $::env(FLOW_OUT)]

# Tabulate worst slack, total negative slack and failing endpoints by corner
set summary [open $stem.summary.txt w]
puts $summary [format "%-6s %-5s %10s %10s %8s" corner check "worst ns" "tns ns" failing]
foreach corner {slow fast} {
    foreach side {max min} {
        set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {$path slack}]
        set worst [expr {[llength $slacks] ? [format %.3f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]] : "none"}]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [$path slack] * 1e9}]
            incr failing
        }
        puts $summary [format "%-6s %-5s %10s %10.3f %8d" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
    }
}
close $summary

# Write the worst paths, the broken limits and the area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $stem.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $stem.hold.txt
report_design_area > $stem.area.txt

set file [open $stem.summary.txt]
puts "[file tail $::env(FLOW_OUT)] timing:\n[read $file]"
close $file
