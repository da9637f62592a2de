# Phasmid-DTU congestion after placement

source flow/load.tcl

# Route globally on a scratch copy and report the overflow
global_route -verbose -allow_congestion -congestion_report_file $::env(FLOW_DIR)/reports/place_congestion.rpt
