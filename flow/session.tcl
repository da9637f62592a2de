# Two-corner stage session

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)

# The SRAMs have only a typical view, so it serves both corners.
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)

# Give slack beyond the repair margins back for power
spend_spare_slack

# Pad tie cells against the well rule, and read muxes for the change order
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set mux4_masters [lmap cell [get_lib_cells -quiet */sky130_fd_sc_hd__mux4_*] {get_name $cell}]
set_placement_padding -masters [lsort -unique $mux4_masters] -left $::env(MUX4_PADDING) -right $::env(MUX4_PADDING)
