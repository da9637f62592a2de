# Stop on limits broken on the routed design
#
# Sign-off holds every pin to its slew, capacitance and fanout limit in both
# modes, also the nets of scan_en and scan_mode, which the modes hold by case
# analysis and which a timer then leaves without slews. The check frees both
# ports, as sign-off's reading does, lists each pin over a limit, and stops.
# The caller has read the SDC and the parasitics to judge by.
proc stop_on_limits {stage} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    set listing [sta::redirect_string_end]
    read_sdc $::env(FUNC_SDC)
    set over [regexp -all -line {\(VIOLATED\)$} $listing]
    if {$over} {
        puts -nonewline $listing
        error "$stage: $over pins over a slew, capacitance or fanout limit, listed above"
    }
    puts "$stage: no pin over a slew, capacitance or fanout limit, with the test ports free"
}

# Size up the driver of each clock net that has a pin past the given share of
# the slew limit at either corner, one drive step within the cell's own family;
# a driver at its family's largest drive is listed and left. The limit is the
# one at the pin worst against its limit, which is the SDC's limit on the whole
# design, since the flow's SRAM views drop their own.
proc size_up_clock_drivers {share} {
    set block [ord::get_db_block]
    set limit [sta::max_slew_check_limit]
    set steps {clkbuf {1 2 4 8 16} clkinv {1 2 4 8 16} buf {1 2 4 6 8 12 16} inv {1 2 4 6 8 12 16}}
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set over 0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
                if {$slew > $share * $limit} {
                    set over 1
                }
            }
        }
        if {!$over} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_(\d+)$} $master -> kind drive]} {
            puts "clock net [$net getName]: driver [$inst getName] ($master) has no larger drive here"
            continue
        }
        set drives [dict get $steps $kind]
        set index [lsearch -exact $drives $drive]
        if {$index < 0 || $index == [llength $drives] - 1} {
            puts "clock net [$net getName]: driver [$inst getName] ($master) is at its largest drive"
            continue
        }
        set bigger sky130_fd_sc_hd__${kind}_[lindex $drives [expr {$index + 1}]]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
        puts "clock net [$net getName]: driver [$inst getName] $master -> $bigger"
        incr sized
    }
    puts "sized up $sized clock drivers"
}

# Ask the routers to keep a net near its pins' spread: at most
# ROUTE_LENGTH_STRETCH times its pins' half-perimeter, widened by the square
# root of a quarter of its pin count for the branches of larger nets, plus
# ROUTE_LENGTH_SLACK_UM. Returns 1 if the net was asked, 0 for a net of one pin.
proc limit_to_spread {net} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set dbu [$block getDbUnitsPerMicron]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    limit_route_length [$net getName] [expr {$::env(ROUTE_LENGTH_STRETCH) * $spread
        * max(1.0, sqrt([llength $xs] / 4.0)) + $::env(ROUTE_LENGTH_SLACK_UM)}]
    return 1
}

# Count the pins over a slew, capacitance or fanout limit with the test ports
# free, on the parasitics read; the caller reads the SDC again after
proc pins_over_limits {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set listing [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $listing]
}

# List the hold ends under a margin, with their slack, before a repair
proc report_hold_misses {margin} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        puts [format "hold end under %.3f ns: %s %.3f" $margin [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    puts "hold ends under $margin ns: [llength $paths]"
    return [llength $paths]
}

# Closing rounds on sign-off's parasitics
# The routed repairs price wires by the router's own extraction, which reads
# single nets up to a quarter under sign-off's, and hold the test ports, which
# leaves their nets without slews; and no data repair touches a clock net. Each
# round extracts the routed wires as sign-off does (from STEM_close.def, with the
# rules in RULES_DIR), frees the test ports, repairs the data nets with MARGIN
# percent of each limit in hand, sizes up the driver of each clock net with a
# pin past the same share of its limit, runs TIMING (a script, or nothing) with
# the SDC read again, and routes the nets of the added and resized cells again,
# first and near their pins' spread. Only added or resized cells move. A round
# after the first runs only while a pin is over a limit or TIMING_MET (a script
# that gives 1 or 0) finds timing short of its margins; the caller stops on
# what is left once the rows are filled.
proc close_on_signoff_parasitics {stem rules_dir margin rounds drc_report {timing {}} {timing_met {expr 1}}} {
    set block [ord::get_db_block]
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    for {set round 1} {$round <= $rounds} {incr round} {
        write_def ${stem}_close.def
        extract_signoff ${stem}_close.def $rules_dir ${stem}_close
        read_spef -corner slow ${stem}_close_slow.spef
        read_spef -corner fast ${stem}_close_fast.spef
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        set over [pins_over_limits]
        puts "closing round $round: $over pins over a limit on sign-off's extraction"
        if {$round > 1 && $over == 0} {
            read_sdc $::env(FUNC_SDC)
            if {[uplevel #0 $timing_met]} {
                break
            }
        }
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_design -slew_margin $margin
        size_up_clock_drivers [expr {1.0 - $margin / 100.0}]
        read_sdc $::env(FUNC_SDC)
        if {$timing ne ""} {
            uplevel #0 $timing
        }
        set held {}
        set changed 0
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
                incr changed
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                        lappend touched [$iterm getNet]
                    }
                }
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        # Left to the incremental route, new buffers' nets in the channel between
        # the history macros took 1.7 and 2.0 mm for 0.2 mm of pin spread
        set touched [lsort -unique $touched]
        foreach net $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            limit_to_spread $net
        }
        puts "closing round $round: $changed cells added or resized, [llength $touched] nets to route again"
        global_route -end_incremental
        if {$changed} {
            detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                -output_drc $drc_report -verbose 1
        }
    }
}
