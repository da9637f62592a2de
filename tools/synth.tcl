# Phasmid-DTU synthesis

set_thread_count $env(THREADS)

# Read the slow corner, then the SRAM views
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}

# Read the LEFs for wire estimates
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef -library $lef
}

# Bar cells the flow does not use
# Plain dlclkp gates have no test enable, so only sdlclkp may gate a clock.
set_dont_use -quiet {
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Read the RTL
read_rtl -top $env(DESIGN_TOP) -parameter EMULATORS=$env(EMULATORS) {*}$env(RTL_FILES)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units as modules for the cell count, optimized across their borders
set_keep_hierarchy -all -across

# Infer clock gates with a test enable
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_DIR)/stages

# Write the netlist and reports
write_netlist -flat -paths $env(SYNTH_DIR)/$env(DESIGN_TOP).v
write_hints $env(SYNTH_DIR)/hints
report_results > $env(SYNTH_DIR)/results.txt
report_cell_usage > $env(SYNTH_DIR)/cells_by_module.txt
report_estimate > $env(SYNTH_DIR)/estimate.txt

# Count cells by unit, from the first level of their names
set cells [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /.] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr cells $unit
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set report [open $env(SYNTH_DIR)/cells_by_unit.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-20s %8d %12.0f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
close $report
