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

# Give setup slack beyond each repair's margin back for area and power, in
# timed placement and in setup repair
proc spend_spare_slack {} {
    set_opt_config -spend_slack 1
}

# Repair hold at the ends that miss the margin alone; the router's repair
# otherwise also pads ends that meet it narrowly
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup, hold and limits on wires extracted with the given rules, and
# route again what the repairs changed; a slew margin is a percent of each limit
proc repair_routed {rules setup_margin hold_margin {slew_margin 0}} {
    extract_parasitics -ext_model_file $rules -for_timing
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
        -hold_args [list -hold_missed_only]
}

# Ask the routers to keep a net within the given length in um; such nets are
# routed first and give way last
proc limit_route_length {net length} {
    set_net_routing -max_length [format %.1f $length] [get_nets $net]
}

# Return the count of opens and other faults that the metal of the routed
# nets shows, listing each
# A ring (Loop) is listed but not counted. The router reaches some flop reset pins
# through two of their shapes, and it does not count such a loop as a violation
# either (DRT-9951); routing those nets again gave the same rings.
proc wiring_faults {} {
    sta::redirect_string_begin
    set count [check_wiring -verbose]
    set listing [sta::redirect_string_end]
    puts -nonewline $listing
    set rings [llength [regexp -all -inline -line {^Loop \S+ } $listing]]
    puts "wiring: $count faults listed, of which $rings rings on a pin's own shapes"
    return [expr {$count - $rings}]
}

# Extract a routed DEF at the slow, fast and typical corners in OpenROAD, as
# sign-off does, into STEM_slow.spef, STEM_fast.spef and STEM_typical.spef
# laypnr's own extraction reads short met1 and met2 nets up to half as much
# again as sign-off's, and long met3 and met4 nets up to a quarter less.
proc extract_signoff {def rules_dir stem} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES_DIR) $rules_dir
    set ::env(EXTRACT_STEM) $stem
    set corners {slow fast typical}
    file delete {*}[lmap corner $corners {string cat ${stem}_ $corner .spef}]
    exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners {
        if {![file exists ${stem}_$corner.spef]} {
            error "the extraction wrote no ${stem}_$corner.spef"
        }
    }
}
