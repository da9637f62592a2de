# Phasmid-DTU scan insertion

source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Remove a net that nothing reads any more, with a tie cell that drove it
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [$net getFirstOutput]
    if {[$net getITermCount] > ($driver ne "NULL")} {
        return
    }
    odb::dbNet_destroy $net
    if {$driver ne "NULL" && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Follow a net back through buffers, inverters and clock gates to a port or a
# register, and return {port NAME}, {register INSTANCE}, {constant} or {}.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0 && [$net getFirstOutput] eq "NULL"} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__conb_} $master]} {
            return constant
        }
        if {[regexp {__s?dlclkp_} $master]} {
            set net [net_of $inst CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [net_of $inst A]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            return [list register $inst]
        } else {
            return {}
        }
    }
    return {}
}

# Swap every flop for its scan twin
# The twin has two more pins, so each flop is rebuilt under its own name with
# its connections, rather than swapped in place.
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master_name -> kind]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    lappend scan_flops $flop
}
puts "swapped [llength $scan_flops] flops for their scan twins"

# Buffer scan_en once, so that repair can build its tree behind the port
set scan_en_port [$block findBTerm scan_en]
set scan_en_pad [$scan_en_port getNet]
set scan_enable [odb::dbNet_create $block scan_enable]
set scan_en_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] scan_en_buffer]
foreach iterm [$scan_en_pad getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
}
[$scan_en_buffer findITerm A] connect $scan_en_pad
[$scan_en_buffer findITerm X] connect $scan_enable
set_dont_touch scan_en_buffer
global_connect

# Put every scan enable and every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SCE]
        set old [$test_enable getNet]
        $test_enable disconnect
        $test_enable connect $scan_enable
        drop_if_unread $old
        incr gates
    }
}
foreach flop $scan_flops {
    [$flop findITerm SCE] connect $scan_enable
}
puts "scan_en drives [llength $scan_flops] flops and $gates clock gates"

# Place once to find where the flops lie
global_placement -density $::env(PLACE_DENSITY)

# Sort the flops by clock domain and mark synchronizer first stages, found
# by their data from another domain, by a constant data behind a reset port,
# or by the name that the synchronizer wrappers give them
set domains [dict create core_clk {} apb_pclk {}]
set first_stages {}
foreach flop $scan_flops {
    lassign [source_of [net_of $flop CLK]] kind clock
    if {$kind ne "port" || ![dict exists $domains $clock]} {
        error "[$flop getName] has no clock from a clock port"
    }
    dict lappend domains $clock $flop
    set clock_of($flop) $clock
}
foreach flop $scan_flops {
    lassign [source_of [net_of $flop D]] kind driver
    if {$kind eq "register" && [info exists clock_of($driver)] && $clock_of($driver) ne $clock_of($flop)} {
        dict set first_stages $flop 1
        continue
    }
    if {[string match *first_stage* [$flop getName]]} {
        dict set first_stages $flop 1
        continue
    }
    foreach reset {RESET_B SET_B} {
        if {$kind eq "constant" && [lindex [source_of [net_of $flop $reset]] 0] eq "port"} {
            dict set first_stages $flop 1
        }
    }
}
puts "[dict size $first_stages] synchronizer first stages"

# Order a set of flops as a U: up the west half, down the east half, in
# bands of rows so that neighbours are near, both ends towards the south pins.
proc chain_order {flops} {
    set points [lmap flop $flops {
        list $flop [[$flop getBBox] xCenter] [[$flop getBBox] yCenter]
    }]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set up {}
    set down {}
    foreach point $points {
        lassign $point flop x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        if {$x < $split} {
            lappend up [list $flop $row $across]
        } else {
            lappend down [list $flop $row $across]
        }
    }
    set up [lsort -integer -index 2 $up]
    set up [lsort -integer -index 1 $up]
    set down [lsort -integer -decreasing -index 2 $down]
    set down [lsort -integer -decreasing -index 1 $down]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Keep synchronizer first stages away from both ends of a chain
proc guard_ends {chain first_stages} {
    foreach end {0 end} step {1 -1} {
        set index [expr {$end eq "0" ? 0 : [llength $chain] - 1}]
        set other $index
        while {[dict exists $first_stages [lindex $chain $other]]} {
            incr other $step
        }
        if {$other != $index} {
            set flop [lindex $chain $index]
            lset chain $index [lindex $chain $other]
            lset chain $other $flop
        }
    }
    return $chain
}

# Split the core flops into strips of equal count, west to east; the APB
# flops form the last chain.
set core_flops [lmap flop [dict get $domains core_clk] {list $flop [[$flop getBBox] xCenter]}]
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [guard_ends [chain_order [lrange $core_flops $first $last]] $first_stages]
}
lappend chains [guard_ends [chain_order [dict get $domains apb_pclk]] $first_stages]

# Stitch each chain from scan_in to scan_out
proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    }
    return [$q getNet]
}
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    drop_if_unread $tie
    puts [format "chain %2d: %4d flops in %s, from %s to %s" $chain [llength $flops] \
        $clock_of([lindex $flops 0]) [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
