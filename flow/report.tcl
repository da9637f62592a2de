# Phasmid-DTU placed timing

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stem $::env(FLOW_DIR)/reports/place_$::env(MODE)

# Summary and worst paths
report_worst_slack -max -digits 3 > $stem.summary.txt
report_tns -digits 3 >> $stem.summary.txt
report_worst_slack -min -digits 3 >> $stem.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.summary.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 3 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $stem.hold.txt

# Tabulate endpoints within a tenth of the core period by the unit at each end
proc unit_of {pin} {
    set unit [lindex [split [get_full_name $pin] /.] 0]
    return [expr {[string match u_* $unit] ? $unit : "(port)"}]
}
set margin [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set table [dict create]
foreach path_end $paths {
    set key "[unit_of [$path_end startpoint]] -> [unit_of [$path_end pin]]"
    set slack [$path_end slack]
    if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 1]} {
        set count [expr {[dict exists $table $key] ? [lindex [dict get $table $key] 0] : 0}]
        dict set table $key [list $count $slack [get_full_name [$path_end pin]]]
    }
    dict set table $key [lreplace [dict get $table $key] 0 0 [expr {[lindex [dict get $table $key] 0] + 1}]]
}
set out [open $stem.units.txt w]
puts $out [format "Endpoints within %.3f ns of failing, by unit" $margin]
puts $out [format "%-44s %9s %10s  %s" "start unit -> end unit" endpoints "worst ns" "worst endpoint"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $table] {
    lassign $value count worst example
    puts $out [format "%-44s %9d %10.3f  %s" $key $count [expr {$worst * 1e9}] $example]
}
close $out
