# Phasmid-DTU power grid

source flow/load.tcl

# Connect cell and SRAM supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails on met1, stripes on met4 and straps on met5 out to the die edge
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to the met4 rings of every SRAM
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Feed the grid at the ends of the met5 straps on the west and east die edges,
# where the chip's straps join it, and nowhere else.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set feed_length [expr {2 * [$block getDbUnitsPerMicron]}]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5} {
                continue
            }
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} {
                    continue
                }
                set left [expr {$edge == [$die xMin] ? $edge : $edge - $feed_length}]
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $left [$box yMin] [expr {$left + $feed_length}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "$name is fed at $feeds strap ends"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
