# Phasmid-DTU hand-off views at one corner

read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Read the functional constraints without the port drivers
# The model would otherwise count the driver into every arc from an input.
set source [open $::env(FUNC_SDC)]
set copy [open $::env(HANDOFF_DIR)/views_func.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $::env(HANDOFF_DIR)/views_func.sdc
file delete $::env(HANDOFF_DIR)/views_func.sdc

# Write the timing model of this corner
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) \
    $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)_$::env(CORNER).lib
