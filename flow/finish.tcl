# Phasmid-DTU finishing

source flow/session.tcl
source flow/limits.tcl

# Close the limits on sign-off's parasitics, before the rows are filled
# Hold is repaired there too, at the ends under the margin alone.
close_on_signoff_parasitics $::env(FLOW_OUT) $::env(RC_RULES_DIR) $::env(FINISH_SLEW_MARGIN) \
    $::env(CLOSING_ROUNDS) $::env(FLOW_DIR)/reports/finish_close_drc.rpt {
    report_hold_misses $::env(HOLD_MARGIN)
    if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
        repair_missed_hold $::env(HOLD_MARGIN)
    }
} {expr {[worst_slack -min] >= $::env(HOLD_MARGIN)}}

# Fill the rows with decoupling cells where they fit, then with fillers
source flow/fill.tcl
fill_rows
global_connect
check_placement

# List the ties of the unused SRAM ports, many of which face the core edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set report [open $::env(FLOW_DIR)/reports/sram_ties.txt w]
puts $report [format "%-50s %-10s %s" pin net "wire outside the core"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(clk1|csb1|addr1)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set wire [$net getWire]
        set outside no
        if {$wire eq "NULL"} {
            set outside unrouted
        } elseif {[[$wire getBBox] xMin] < [$core xMin] || [[$wire getBBox] yMin] < [$core yMin]
                || [[$wire getBBox] xMax] > [$core xMax] || [[$wire getBBox] yMax] > [$core yMax]} {
            set outside yes
        }
        puts $report [format "%-50s %-10s %s" "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] $outside]
    }
}
close $report

# Check that every net is routed whole by metal, the SRAM ties among them
set faults [wiring_faults]
if {$faults} {
    error "$faults wiring faults, listed above"
}

# Write the layout before extraction, which drops the router's patches
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_OUT).v

# Extract each corner with its own rules, from the DEF as sign-off does
extract_signoff $::env(FLOW_OUT).def $::env(RC_RULES_DIR) $::env(FLOW_OUT)
read_spef -corner slow $::env(FLOW_OUT)_slow.spef
read_spef -corner fast $::env(FLOW_OUT)_fast.spef

# Time both corners on their own wires
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/stage_report.tcl

# Stop on any limit broken on sign-off's extraction
stop_on_limits finish
