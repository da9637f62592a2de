# Routed timing on two sets of parasitics

read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1

# Time the layout on each file in turn
# Each file holds every routed net, so the second replaces all that the first
# gave. The constraints are read again after each file, because the port
# budgets count from a register that is chosen by its clock arrival on the
# wires at hand.
foreach {side spef} [list flow $::env(FLOW_SPEF) signoff $::env(SIGNOFF_SPEF)] {
    read_spef $spef
    read_sdc $::env(FUNC_SDC)
    puts "CORRELATION $side setup [format %.4f [worst_slack -max]]"
    puts "CORRELATION $side hold [format %.4f [worst_slack -min]]"

    # Find the pin nearest its slew limit and the count over it
    set path $::env(CORRELATION_WORK)/slew_$side.txt
    report_check_types -max_slew -max_count 1 -digits 4 > $path
    set file [open $path]
    set report [read $file]
    close $file
    set worst ""
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            set worst "$pin $limit $slew $slack"
            break
        }
    }
    if {$worst eq ""} {
        error "no slew check found in the report:\n$report"
    }
    puts "CORRELATION $side slew $worst [sta::max_slew_violation_count]"

    # List the pins within the repair's margin of the limit
    set limit [lindex $worst 1]
    set_max_transition [expr {$limit * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
    report_check_types -max_slew -violators -digits 4 > $::env(CORRELATION_WORK)/margin_$side.txt
    puts "CORRELATION $side margin [sta::max_slew_violation_count]"
    set_max_transition $limit [current_design]
}
puts "CORRELATION done"
