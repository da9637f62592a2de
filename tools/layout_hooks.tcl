# Router steps of the layout stages
#
# The stages in flow/ keep to OpenROAD's commands and call these procs where
# a step takes laypnr's own commands or options.

# Build the clock trees, with the given gates as leaves and bounds on skew and
# register clock pin slew, in ns
proc build_clock_tree {leaf_gates max_skew max_slew} {
    set_cts_config -leaf_gates $leaf_gates
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# Repair setup, hold and limits on wires extracted with the given rules, and
# route again what the repairs changed; a slew margin is a percent of each limit
proc repair_routed {rules setup_margin hold_margin {slew_margin 0}} {
    extract_parasitics -ext_model_file $rules -for_timing
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin]
}

# Return the count of opens and other faults that the metal of the routed
# nets shows, listing each
proc wiring_faults {} {
    return [check_wiring -verbose]
}
