# SRAM address and mask drivers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]
set driver_master [[ord::get_db] findMaster $::env(SRAM_DRIVER)]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]

# Find every address and mask pin that a signal drives, and every clock
# gate that clocks an SRAM alone
# A tied pin has no edge to sharpen, so it keeps its tie cell.
set pins {}
set sources {}
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend pins $iterm
        dict incr sources [regsub {^sky130_fd_sc_hd__} [[[$driver getInst] getMaster] getName] ""]
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {__sdlclkp_} [[[$driver getInst] getMaster] getName]]
                && [llength [[$iterm getNet] getITerms]] == 2} {
            lappend gates [list [$driver getInst] $iterm]
        }
    }
}

# Return the lower left corner of a cell of the given size that stands
# just outside the halo, off the macro edge nearest the pin
proc facing {iterm width height} {
    set macro [[$iterm getInst] getBBox]
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set halo $::halo
    set edges [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $halo - $width}] [expr {$y - $height / 2}]] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $halo}] [expr {$y - $height / 2}]] \
        [list [expr {$y - [$macro yMin]}] [expr {$x - $width / 2}] [expr {[$macro yMin] - $halo - $height}]] \
        [list [expr {[$macro yMax] - $y}] [expr {$x - $width / 2}] [expr {[$macro yMax] + $halo}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Put a driver in front of each pin
set drivers {}
foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [facing $iterm $driver_width $driver_height] x y
    set name [string map {. _ / _ [ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set driver [insert_buffer -buffer_cell $::env(SRAM_DRIVER) \
        -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "sram_driver_$name" -net_name "sram_pin_$name"]
    lappend drivers $driver
}
puts "placed [llength $drivers] SRAM pin drivers, behind: [lsort -stride 2 -index 1 -integer -decreasing $sources]"

# Move each SRAM clock gate against the clock pin that it drives
foreach pair $gates {
    lassign $pair gate iterm
    lassign [facing $iterm [[$gate getMaster] getWidth] [[$gate getMaster] getHeight]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
puts "moved [llength $gates] SRAM clock gates to their pins"

# Legalize them, then keep them where they stand
detailed_placement
foreach driver $drivers {
    set inst [$block findInst [get_full_name $driver]]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_full_name $driver]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
}
set sram_gates {}
foreach pair $gates {
    set gate [lindex $pair 0]
    $gate setPlacementStatus FIRM
    lappend sram_gates [$gate getName]
}
