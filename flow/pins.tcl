# Phasmid-DTU pin placement

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Sort the SRAMs into the south row, the north row and the middle band
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $halo} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    } elseif {[$core yMax] - [$box yMax] < $halo} {
        lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set south [lsort -integer -index 0 $south]
set north [lsort -integer -index 0 $north]

# Find the middle band between the rows, the south channel and the north gap
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap row $south {lindex $row 2}]] + $halo}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap row $north {lindex $row 2}]] - $halo}]
set south_channel [list [expr {[lindex $south 1 1] + $halo}] [expr {[lindex $south 2 0] - $halo}]]
set north_gap [list [expr {[lindex $north 0 1] + $halo}] [expr {[lindex $north 1 0] - $halo}]]

# Items on the west edge and the after-veto word on the east, in the band
set band "[microns $band_bottom]-[microns $band_top]"
set_io_pin_constraint -pin_names [port_names {item_data[*] item_first}] -region left:$band
set_io_pin_constraint -pin_names [port_names {after_veto_*}] -region right:$band

# Accept, busy lines and strobes on the north edge, in the gap of the north row
set_io_pin_constraint -pin_names [port_names {accept* busy_lines[*] strobe_*}] \
    -region top:[microns [lindex $north_gap 0]]-[microns [lindex $north_gap 1]]

# APB, clocks, resets and scan on the south edge, in the channel of the south row
set_io_pin_constraint -pin_names [port_names {apb_* core_clk core_rst_n scan_*}] \
    -region bottom:[microns [lindex $south_channel 0]]-[microns [lindex $south_channel 1]]

# Place them on the lower routing layers, two for the crowded south channel
# Place the pins where an earlier release froze them, or by the regions above
# A respin that must drop into the same chip keeps every pin shape exactly,
# whatever the new netlist would have the placer choose.
if {$::env(FROZEN_PINS) eq ""} {
    place_pins -hor_layers met3 -ver_layers {met2 met4}
} else {
    set table [open $::env(FROZEN_PINS)]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "pin,*" $line]} {
            continue
        }
        lassign [split $line ,] name direction layer_name x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "frozen pin $name is no port of the netlist"
        }
        if {[$bterm getIoType] ne $direction} {
            error "frozen pin $name is $direction, the port [$bterm getIoType]"
        }
        if {[llength [$bterm getBPins]]} {
            error "port $name is placed already"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {![[$bterm getNet] isSpecial] && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no frozen pin"
        }
    }
    puts "placed $placed pins from $::env(FROZEN_PINS)"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
