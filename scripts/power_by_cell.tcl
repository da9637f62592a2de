# Standard-cell power of one activity window, cell by cell

read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Take the wires from the extraction, or estimate them at the clock tree stage
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Write each cell: name, master, internal, switching and leakage power in W
set corner [sta::cmd_corner]
set out [open $::env(POWER_CELLS) w]
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    puts $out "[get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage"
}
close $out
puts "wrote $::env(POWER_CELLS)"
