# Phasmid-DTU change order on the frozen layout

source flow/session.tcl
source flow/limits.tcl
set ::clock_tree_built 1

# Take the kit update: heavier met1 to met3, and the banned cells
source $::env(ECO_KIT_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(ECO_BANNED_CELLS)]
set slow_rules $::env(ECO_KIT_DIR)/rules.openrcx.sky130A.max.calibre

# Replacements of the banned cells
# Each becomes two or three allowed cells, given as: cell, then pin and
# source pairs, where a source is a pin of the banned cell or the output of
# an earlier stage. The last stage drives the banned cell's output, and takes
# its drive strength where that cell comes in it.
set replacements {
    a2111o  {{a21o_1 {A1 A1 A2 A2 B1 B1}} {or3 {A stage0 B C1 C D1}}}
    a2111oi {{a21o_1 {A1 A1 A2 A2 B1 B1}} {nor3 {A stage0 B C1 C D1}}}
    o2111a  {{o21a_1 {A1 A1 A2 A2 B1 B1}} {and3 {A stage0 B C1 C D1}}}
    o2111ai {{o21a_1 {A1 A1 A2 A2 B1 B1}} {nand3 {A stage0 B C1 C D1}}}
    mux4    {{mux2_1 {A0 A0 A1 A1 S S0}} {mux2_1 {A0 A2 A1 A3 S S0}} {mux2 {A0 stage0 A1 stage1 S S1}}}
}
# A banned delay cell becomes a delay buffer of about its delay, with a sharper
# output edge. The next of its own family, dlygate4sd2_1, kept the slow edge.
set swaps {dlygate4sd1_1 clkdlybuf4s25_2}

proc find_master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        error "no cell sky130_fd_sc_hd__$name"
    }
    return $master
}

# Pick the last stage's drive: the banned cell's, or the nearest below it
proc last_stage_master {cell drive} {
    for {set strength $drive} {$strength >= 1} {incr strength -1} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__${cell}_$strength]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return [find_master ${cell}_1]
}

# Start the incremental route before the edits, so that it sees them
# The decoupling cells go with the fillers, to give the new cells room, and
# come back with them.
remove_fillers
set block [ord::get_db_block]
set decaps 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr decaps
    }
}
puts "removed $decaps decoupling cells"
read_sdc $::env(FUNC_SDC)
global_route -start_incremental

# Replace each banned cell in place
set block [ord::get_db_block]
set replaced 0
set swapped 0
set touched {}
set new_insts {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $master_name -> kind drive]} {
        continue
    }
    if {[dict exists $swaps ${kind}_$drive]} {
        $inst swapMaster [find_master [dict get $swaps ${kind}_$drive]]
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
        incr swapped
        continue
    }
    if {![dict exists $replacements $kind]} {
        continue
    }

    # Note the banned cell's nets and place
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            lappend touched [$iterm getNet]
        }
    }
    set output [expr {[dict exists $nets X] ? "X" : "Y"}]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    odb::dbInst_destroy $inst

    # Build its stages at its place
    set stages [dict get $replacements $kind]
    set stage_nets {}
    for {set index 0} {$index < [llength $stages]} {incr index} {
        lassign [lindex $stages $index] cell pins
        set last [expr {$index == [llength $stages] - 1}]
        set master [expr {$last ? [last_stage_master $cell $drive] : [find_master $cell]}]
        set stage [odb::dbInst_create $block $master ${name}_eco$index]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        lappend new_insts $stage
        foreach {pin source} $pins {
            if {[string match stage* $source]} {
                set net [lindex $stage_nets [string range $source 5 end]]
            } else {
                set net [dict get $nets $source]
            }
            [$stage findITerm $pin] connect $net
        }
        set out_pin [expr {[regexp {^n(or|and)} $cell] ? "Y" : "X"}]
        if {$last} {
            [$stage findITerm $out_pin] connect [dict get $nets $output]
        } else {
            set net [odb::dbNet_create $block ${name}_eco_net$index]
            [$stage findITerm $out_pin] connect $net
            lappend stage_nets $net
            lappend touched $net
        }
    }
    incr replaced
}
global_connect
puts "replaced $replaced banned cells and swapped $swapped delay cells"

# Legalize the new cells alone, with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Take up the wires of every net whose pins changed or moved
# They go first, and near their pins' spread, since the rest are routed
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    limit_to_spread $net
}
puts "rerouting [llength $touched] nets"
global_route -end_incremental

# Route the changed nets
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1

# Repair setup, hold and limits on the new wires, with the test ports free
# Both modes hold scan_en and scan_mode by case analysis, which would hide the
# scan_en tree from the repair, while sign-off holds each of its nets to the slew
# limit, and the heavier wires take some of them past it. The scan paths that this
# frees meet hold in the shift mode already. The decoupling cells laid after the
# repair add capacitance under the wires, so it keeps part of each limit in hand.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_routed $slow_rules $::env(SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)

# Close on sign-off's parasitics (flow/limits.tcl)
# The repair above prices wires by the router's own extraction, which puts
# single nets up to a quarter under sign-off's. Timing is repaired only where it
# misses a margin, since the router's hold repair pads ends that already meet it,
# and it is judged with the test ports held again, as sign-off's modes do, so
# that the scan paths are not timed against the functional clock.
close_on_signoff_parasitics $::env(FLOW_OUT) $::env(ECO_KIT_DIR) $::env(ECO_SLEW_MARGIN) \
    $::env(CLOSING_ROUNDS) $::env(FLOW_DIR)/reports/eco_close_drc.rpt {
    if {[worst_slack -max] < $::env(SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    report_hold_misses $::env(ECO_HOLD_MARGIN)
    if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
        repair_missed_hold $::env(ECO_HOLD_MARGIN)
    }
} {expr {[worst_slack -max] >= $::env(SETUP_MARGIN) && [worst_slack -min] >= $::env(ECO_HOLD_MARGIN)}}

read_sdc $::env(FUNC_SDC)
check_antennas -report_file $::env(FLOW_DIR)/reports/eco_antennas.rpt

# Fill the rows again, decoupling cells first, and join them to the supplies
source flow/fill.tcl
fill_rows
global_connect
check_placement

# Stop on any cell that the kit update bans
set banned {}
foreach pattern $::env(ECO_BANNED_CELLS) {
    foreach cell [get_lib_cells -quiet $pattern] {
        foreach inst [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *] {
            puts "banned cell left: [get_full_name $inst] ([get_name $cell])"
            lappend banned $inst
        }
    }
}
if {[llength $banned]} {
    error "[llength $banned] banned cells left"
}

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

# Stop on any limit broken on sign-off's extraction
stop_on_limits eco
