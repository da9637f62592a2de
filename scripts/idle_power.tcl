# Standard-cell power of one activity window

read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)

# Propagate the clocks once the tree is built
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
if {$spef ne ""} {
    read_spef $spef
    puts "PARASITICS extracted $spef"
} else {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
}

# Annotate the window and report by group
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 5 -format json > $::env(POWER_REPORT)
report_power -highest_power_instances 40 -digits 5 > [file rootname $::env(POWER_REPORT)]_top.txt
