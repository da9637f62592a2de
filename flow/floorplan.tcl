# Phasmid-DTU floorplan

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLOW_IN)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the cell area at RTL freeze, so that a later RTL change
# leaves the frozen outline as it is
set sizing_area $::env(FROZEN_CELL_AREA)
set core_target [expr {($sizing_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Size the die at its aspect ratio so that the core, inset by the margin on
# every side, has the target area: (aspect * h - 2m) (h - 2m) = core area.
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set b [expr {2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

# Round the die width to 30 nm, so that a 3:2 height stays on the 5 nm grid
set die_width [expr {30 * int(ceil($aspect * $die_height * $dbu / 30))}]
set die_height [expr {int(round($die_width / $aspect))}]

# Put the core's sides on the site grid, inset at least the margin
set site [[[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] getSite]
set site_width [$site getWidth]
set margin_dbu [expr {int(round($margin * $dbu))}]
set core_left [expr {$site_width * int(ceil(double($margin_dbu) / $site_width))}]
set core_right [expr {$core_left + $site_width * (($die_width - $margin_dbu - $core_left) / $site_width)}]

# Place the core's bottom and top on the row grid so that an SRAM against
# either edge, moved by less than a row, has its top edge 0.8 um above the
# 6.9 um grid, where SRAMs routed clean; 2.5 and 3.6 um above it overflowed.
set pitch [expr {int(round($::env(SRAM_TOP_PITCH) * $dbu))}]
set offset [expr {int(round($::env(SRAM_TOP_OFFSET) * $dbu))}]
set row_height [$site getHeight]
set sram_height [[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight]
set core_bottom [expr {$row_height * int(ceil(double($margin_dbu) / $row_height))}]
while {(($offset - $core_bottom - $sram_height) % $pitch + $pitch) % $pitch >= $row_height} {
    incr core_bottom $row_height
}
set core_top [expr {$core_bottom + $row_height * (($die_height - $margin_dbu - $core_bottom) / $row_height)}]
while {(($core_top - $offset) % $pitch + $pitch) % $pitch >= $row_height} {
    incr core_top -$row_height
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Report the derivation
set core_width [expr {[microns $core_right] - [microns $core_left]}]
set core_height [expr {[microns $core_top] - [microns $core_bottom]}]
set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report [format "cell area         %10.0f um2" $cell_area]
puts $report [format "frozen cell area  %10.0f um2" $sizing_area]
puts $report [format "macro area        %10.0f um2" $macro_area]
puts $report [format "core target       %10.0f um2 at %s%%" $core_target $::env(CORE_UTILIZATION)]
puts $report [format "die               %10.3f x %.3f um" [microns $die_width] [microns $die_height]]
puts $report [format "core              %10.3f x %.3f um at (%.3f, %.3f)" $core_width $core_height [microns $core_left] [microns $core_bottom]]
puts $report [format "utilization       %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $report

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
