# Phasmid-DTU macro placement

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place {name x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
    puts [format "placed %-60s %-4s at %.3f %.3f" $name $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the SRAMs by master, in the order of their names
set bunch_rams [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set history_rams [instances_of sky130_sram_1kbyte_1rw1r_8x1024_8]
if {[llength $bunch_rams] != 7 || [llength $history_rams] != 2} {
    error "expected 7 bunch and 2 history SRAMs, found [llength $bunch_rams] and [llength $history_rams]"
}
set bunch_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set bunch_width [$bunch_master getWidth]
set bunch_height [$bunch_master getHeight]
set history_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_8x1024_8]
set history_width [$history_master getWidth]
set history_height [$history_master getHeight]
set channel [expr {int(round($::env(MACRO_CHANNEL) * $dbu))}]

# Put every SRAM top edge 0.8 um above the 6.9 um grid
set pitch [expr {int(round($::env(SRAM_TOP_PITCH) * $dbu))}]
set offset [expr {int(round($::env(SRAM_TOP_OFFSET) * $dbu))}]
set south_top [expr {$core_bottom + $bunch_height + (($offset - $core_bottom - $bunch_height) % $pitch + $pitch) % $pitch}]
set north_top [expr {$core_top - (($core_top - $offset) % $pitch + $pitch) % $pitch}]

# Place the south row, flipped so that port 0 faces north
# The westmost is also mirrored, so that its port-0 control pins face the
# first channel and not the core edge.
set south_y [expr {$south_top - $bunch_height}]
set south_x [list \
    $core_left \
    [expr {$core_left + $bunch_width + $channel}] \
    [expr {$core_right - 2 * $bunch_width - $channel}] \
    [expr {$core_right - $bunch_width}]]
foreach name [lrange $bunch_rams 0 3] x $south_x orientation {R180 MX MX MX} {
    place $name $x $south_y $orientation
}
set south_gap [expr {[lindex $south_x 2] - [lindex $south_x 1] - $bunch_width}]
if {$south_gap < $channel} {
    error "the south pin channel is [expr {double($south_gap) / $dbu}] um wide, under the [expr {double($channel) / $dbu}] um least"
}

# Place the north row, port 0 facing south, with the gap west of centre
set north_y [expr {$north_top - $bunch_height}]
set north_x [list \
    $core_left \
    [expr {$core_right - 2 * $bunch_width - $channel}] \
    [expr {$core_right - $bunch_width}]]
foreach name [lrange $bunch_rams 4 6] x $north_x orientation {MY R0 R0} {
    place $name $x $north_y $orientation
}

# Place the history pair side by side, east of centre in the middle band
set band_middle [expr {($south_top + $north_y) / 2}]
set history_top [expr {$pitch * (($band_middle + $history_height / 2 - $offset) / $pitch) + $offset}]
set history_y [expr {$history_top - $history_height}]
set history_x [expr {($core_left + $core_right) / 2}]
foreach name $history_rams {
    place $name $history_x $history_y R0
    incr history_x [expr {$history_width + $channel}]
}

# Keep cells a halo away from every SRAM
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]
foreach name [concat $bunch_rams $history_rams] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max($core_left, [$box xMin] - $halo)}] [expr {max($core_bottom, [$box yMin] - $halo)}] \
        [expr {min($core_right, [$box xMax] + $halo)}] [expr {min($core_top, [$box yMax] + $halo)}]
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
