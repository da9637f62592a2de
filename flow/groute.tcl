# Phasmid-DTU global route

source flow/session.tcl
source flow/limits.tcl

# Read the gate area of every SRAM input from the run-time LEF copies
# The kit's SRAM LEFs state no antenna values, so nets into them would pass
# here and break the rule in the GDS.
foreach lef $::env(ANTENNA_LEFS) {
    set file [open $lef]
    set master NULL
    set pin ""
    set entries 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
        }
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            set mterm [$master findMTerm $pin]
            set model [$mterm getDefaultAntennaModel]
            if {$model eq "NULL"} {
                set model [$mterm createDefaultAntennaModel]
            }
            $model addGateAreaEntry $area
            incr entries
        }
    }
    close $file
    puts "read $entries gate areas from [file tail $lef]"
}

# Route on met1 to met4 with the router's capacity per layer
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the clock nets first, and near their pins' spread
# Routed as any other net, a node of the core clock tree between the macro
# rows went round a history macro (1,936 um for 928 um of pin spread) and a
# leaf of the window rules round the corner of the other (838 um for 237), and
# both broke the 0.5 ns slew limit at ss, which no repair of data nets mends.
# Each clock net is asked for a length near its pins' spread (limit_to_spread).
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        incr clock_nets [limit_to_spread $net]
    }
}
puts "asked $clock_nets clock nets for a length near their pins' spread"
set congestion $::env(FLOW_DIR)/reports/groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Stop on overflow, so that detailed routing never starts on it
# The router writes its congestion report only where edges are over their
# capacity, and goes on without an error.
proc stop_on_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global route left overflow: see $report"
    }
    puts "global route left no overflow"
}
stop_on_overflow $congestion

# Time on the routes at both corners
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)

# Repair on the routes with the test ports free for the limits, as after
# the tree, then place and route the changes
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $::env(FUNC_SDC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_missed_hold $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
stop_on_overflow $congestion

# Repair antennas with a margin on the ratio
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(FLOW_DIR)/reports/groute_antennas.rpt

estimate_parasitics -global_routing
source flow/stage_report.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
