# Phasmid-DTU metal revision on the change order's layout

source flow/session.tcl
set ::clock_tree_built 1

# Take the kit update, as the change order did
source $::env(ECO_KIT_DIR)/setRC.tcl
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Read the spare table and the rewires
proc read_table {path} {
    set rows {}
    set file [open $path]
    set header 1
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {$header} {
            set header 0
            continue
        }
        lappend rows [split $line ,]
    }
    close $file
    return $rows
}
set gates [read_table $::env(METAL_SPARES)]
set rewires [read_table $::env(METAL_REWIRES)]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc find_iterm {reference} {
    set slash [string last / $reference]
    set iterm [[find_inst [string range $reference 0 [expr {$slash - 1}]]] findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal: no pin $reference"
    }
    return $iterm
}

# Collect the nets of a buffer tree, each with its polarity against the root
proc tree_nets {net inverted} {
    set nets [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set flip [expr {[[$output getMTerm] getName] eq "Y"}]
            lappend nets {*}[tree_nets [$output getNet] [expr {$inverted ^ $flip}]]
        }
    }
    return $nets
}

# Pick the net of a tree, in the root's polarity, with a pin nearest the spare
# The distance is divided by the drive strength of the net's driver, since a weak
# driver takes a new branch worse than a strong one farther away.
proc nearest_tree_net {root spare} {
    lassign [$spare getLocation] x y
    set best NULL
    set best_distance -1
    foreach entry [tree_nets $root 0] {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        set drive 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double(max($drive, 1))}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Resolve a source to a net, making the revision's own nets on first use
# A source tree:INSTANCE/PIN, or tree:NET, takes the net of the buffer tree on
# that pin or net that passes nearest the spare, in the same polarity.
proc source_net {source {spare NULL}} {
    set block [ord::get_db_block]
    if {[string match tree:*/* $source]} {
        set net [nearest_tree_net [[find_iterm [string range $source 5 end]] getNet] $spare]
    } elseif {[string match tree:* $source]} {
        set root [$block findNet [string range $source 5 end]]
        if {$root eq "NULL"} {
            error "metal: no net for $source"
        }
        set net [nearest_tree_net $root $spare]
    } elseif {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
    } elseif {[string match pin:* $source]} {
        set net [[find_iterm [string range $source 4 end]] getNet]
    } else {
        set net [$block findNet $source]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $source]
            lappend ::new_nets $net
        }
    }
    if {$net eq "NULL"} {
        error "metal: no net for $source"
    }
    return $net
}

proc note_touched {net} {
    if {$net ne "NULL"} {
        lappend ::touched $net
    }
}

set new_nets {}
set touched {}
global_route -start_incremental

# A one-input cell is taken as a buffer or an inverter of the net. The kit names
# the output Y where the cell inverts and X where it does not.
proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match *clkp* [$master getName]]} {
        return ""
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $mterm
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $mterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return ""
    }
    return [$inst findITerm [[lindex $outputs 0] getName]]
}

# Collect the logic inputs that a net reaches through buffers and inverters,
# each with the polarity at which it sees the net
proc logic_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne ""} {
            set flip [expr {[[$output getMTerm] getName] eq "Y"}]
            lappend loads {*}[logic_loads [$output getNet] [expr {$inverted ^ $flip}]]
        } elseif {![[$inst getMaster] isSequential]} {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Note the loads that a rewire moves, before any spare joins their net
set moved_loads {}
foreach row $rewires {
    lassign $row target sources
    if {[string match logic:* $target]} {
        set net [[find_iterm [string range $target 6 end]] getNet]
        foreach entry [logic_loads $net 0] {
            lassign $entry iterm inverted
            lappend moved_loads [list $iterm [lindex $sources $inverted]]
        }
    }
}

# Join each spare of the table to its nets
set used {}
foreach row $gates {
    lassign $row name gate connections
    set inst [find_inst $name]
    if {![regexp {^spare_\d+_} $name]} {
        error "metal: $name is not a spare cell"
    }
    $inst setDoNotTouch 0
    foreach connection $connections {
        lassign [split $connection =] pin source
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: $name has no pin $pin"
        }
        set net [source_net $source $inst]
        note_touched [$iterm getNet]
        note_touched $net
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
        # A group's tie nets stay don't-touch, so a pin joins one with the mark lifted
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
    }
    $inst setDoNotTouch 1
    lappend used $name
    puts "metal: $name ([[$inst getMaster] getName]) takes the $gate: [lmap connection $connections {
        lassign [split $connection =] pin source
        format %s=%s $pin [[[$inst findITerm $pin] getNet] getName]
    }]"
}

# Move the existing pins
foreach row $rewires {
    lassign $row target source
    if {![string match logic:* $target]} {
        set iterm [find_iterm $target]
        note_touched [$iterm getNet]
        $iterm disconnect
        set net [source_net $source]
        $iterm connect $net
        note_touched $net
        puts "metal: $target moves to [$net getName]"
    }
}
foreach entry $moved_loads {
    lassign $entry iterm source
    note_touched [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    note_touched $net
    puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to [$net getName]"
}

# List the spares that the revision leaves unused
set unused {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0
            && ![string match *__conb_* [[$inst getMaster] getName]]} {
        lappend unused [$inst getName]
    }
}
puts "metal: [llength $used] spare cells used, [llength $unused] left unused"
set report [open $::env(FLOW_DIR)/reports/metal_spares_unused.txt w]
puts $report [join [lsort $unused] \n]
close $report

# Check that every new net has exactly one driver
foreach net $new_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "metal: net [$net getName] has $drivers drivers"
    }
}

# Take up the wires of every net whose pins changed, and route them again
# No cell is placed, moved or removed, so the base layers stay as they are.
set touched [lsort -unique $touched]
set report [open $::env(FLOW_DIR)/reports/metal_nets.txt w]
foreach net $touched {
    puts $report [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $report
puts "metal: rerouting [llength $touched] nets"
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_DIR)/reports/metal_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/reports/metal_antennas.rpt

# Check that every net is routed whole by metal
set faults [wiring_faults]
if {$faults} {
    error "$faults wiring faults, listed above"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_OUT).v

# Extract each corner with the kit update's rules, from the DEF as sign-off does
extract_signoff $::env(FLOW_OUT).def $::env(ECO_KIT_DIR) $::env(FLOW_OUT)
read_spef -corner slow $::env(FLOW_OUT)_slow.spef
read_spef -corner fast $::env(FLOW_OUT)_fast.spef

# Time both corners on the new wires
read_sdc $::env(FUNC_SDC)
source flow/stage_report.tcl

# Stop on a broken slew, load or fanout limit or a failing path, which the
# spares must mend by another mapping
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$limit_faults} {
    error "metal: $limit_faults slew, load or fanout limits broken, listed in [file tail $stem].limits.txt"
}
foreach corner {slow fast} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1]
        if {[llength $paths]} {
            error "metal: a [expr {$side eq "max" ? "setup" : "hold"}] path fails at the $corner corner"
        }
    }
}
