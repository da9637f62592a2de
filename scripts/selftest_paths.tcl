# Self-test paths at one corner

read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Name the path groups by the cells they pass
set sequencer [get_cells -quiet u_mbist.*]
set stages [get_cells -quiet u_mbist_stage_*]
set collars [get_cells -quiet *.u_collar.*]
set macros [get_cells -quiet *.u_macro]
foreach {name cells} [list sequencer $sequencer stages $stages collars $collars macros $macros] {
    if {[llength $cells] == 0} {
        error "self-test paths: no cell found for the $name"
    }
    puts "self-test paths: [llength $cells] cells of the $name"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# Take the function's registers around the macros, without the collars
set function {}
foreach cell [get_cells -quiet {u_bunch_counters.* u_window_rules.*}] {
    if {![string match *.u_collar.* [get_name $cell]]} {
        lappend function $cell
    }
}

set groups [list \
    "sequencer to stages" [list -from $sequencer -to $stages] \
    "stages to collars" [list -from $stages -to $collars] \
    "collars to macro pins" [list -from $collars -to $macro_inputs] \
    "function to macro pins, through the muxes" [list -from $function -to $macro_inputs] \
    "capture to compare and fail" [list -from $collars -to $collars] \
    "collars to stages" [list -from $collars -to $stages] \
    "stages to sequencer" [list -from $stages -to $sequencer] \
    "sequencer to the function" [list -from $sequencer -to [get_cells -quiet {u_bunch_counters.* u_window_rules.* u_register_bus.*}]] \
]

# Report the worst setup and hold path of each group
set report [open $::env(REPORT) w]
puts $report "self-test paths at $::env(CORNER), [file tail $::env(FLOW_IN)], extracted"
puts $report [format "%-46s %10s %10s" group "setup ns" "hold ns"]
foreach {name arguments} $groups {
    set slacks {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend slacks "none"
        } else {
            lappend slacks [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
        }
    }
    puts $report [format "%-46s %10s %10s" $name {*}$slacks]
}
close $report
set file [open $::env(REPORT)]
puts [read $file]
close $file

# Write the worst setup path of each group in full
foreach {name arguments} $groups {
    puts "== $name"
    report_checks -path_delay max {*}$arguments -group_path_count 1 -fields {slew capacitance} -digits 3
}
