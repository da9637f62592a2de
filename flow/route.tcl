# Phasmid-DTU detailed route

source flow/session.tcl
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)

# Route on the signal layers, curing antennas on the way
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -verbose 1

# Extract with the slow corner's rules and repair on the routed wires
# One set of rules serves both corners here, and the wider wires bind
# setup; the finishing stage times hold again on the narrow ones.
repair_routed $::env(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
    $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

check_antennas -report_file $::env(FLOW_DIR)/reports/route_antennas.rpt
source flow/stage_report.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
