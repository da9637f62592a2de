# Phasmid-DTU hand-off abstract and constraints of one mode

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Write the mode's constraints with the port budgets against the tree
read_sdc constraints/$::env(MODE).sdc
write_sdc -map_hpins $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)_$::env(MODE).sdc

# Write the LEF abstract over the routed layers once
if {$::env(MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).lef
}
