# SRAM read paths at the slow corner

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(MARGIN_DB)

# Propagate the clocks once the tree is built
set spef $::env(MARGIN_SPEF)
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(MARGIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
if {$spef ne ""} {
    read_spef $spef
    puts "MARGIN parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "MARGIN parasitics estimated"
}

set reports $::env(MARGIN_REPORTS)
puts "MARGIN period [get_property [get_clocks core_clk] period]"

foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set name [get_full_name $macro]
    puts "MARGIN macro $name [get_property $macro ref_name]"
    foreach port {0 1} {
        # Keep the read data pins that drive a load
        set loaded {}
        foreach pin [get_pins -quiet "$name/dout$port\[*\]"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set terminals [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
            if {[llength $terminals] > 1} {
                lappend loaded $pin
            }
        }
        puts "MARGIN port $name $port [llength $loaded]"
        if {[llength $loaded] == 0} {
            continue
        }

        set stem $reports/[string map {. _ / _} $name]_dout$port
        file delete $stem.path.txt $stem.dcalc.txt
        foreach pin $loaded {
            # Write the macro's own arc delays to the pin
            set pin_name [get_full_name $pin]
            report_dcalc -from [get_pins $name/clk$port] -to $pin -max -digits 6 >> $stem.dcalc.txt
            foreach edge {rise fall} {
                # Find the worst setup path from this pin and edge to each register it reaches
                # The function's and the self-test collar's capture registers can both
                # read a pin, and every one of them is timed.
                set ends [find_timing_paths -path_delay max -${edge}_through $pin -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
                if {[llength $ends] == 0} {
                    puts "MARGIN nopath $name $port $pin_name $edge"
                    continue
                }
                foreach end $ends {
                    # Take the uncertainty out of the required time
                    # No command returns a path's uncertainty. The required time is the capture
                    # clock's arrival less the uncertainty and setup time, plus the pessimism removed.
                    set uncertainty [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin]
                                           - [$end required]}]

                    # Add the path to the port's reports
                    report_checks -path_delay max -${edge}_through $pin -to [$end pin] \
                        -format full_clock_expanded -digits 4 >> $stem.path.txt
                    puts "MARGIN path $name $port $pin_name $edge [get_full_name [$end pin]] [$end slack] $uncertainty\
                          $stem.path.txt $stem.dcalc.txt"
                }
            }
        }
    }
}
puts "MARGIN done"
