# Phasmid-DTU placement

source flow/load.tcl
source $::env(LAYOUT_HOOKS)

# Give slack beyond the repair margins back for power
spend_spare_slack

# Keep tie cells off their neighbours, which breaks a well rule beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Hold the self-test's broadcast stages beside their macro groups, and each
# SRAM wrapper's cells around its macro
source flow/mbist_stages.tcl
source flow/wrapper_regions.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Take the wrapper regions down
foreach pair $wrapper_regions {
    lassign $pair region group
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

detailed_placement

# Add the spare cell groups in the free sites around their points
# The logic is held where it was legalized, so that the spares change neither its
# placement nor the clock tree built on it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
source flow/spares.tcl
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Release the stage registers where they stand
# Later legalization can then make room for one that repair resizes.
foreach inst $stage_registers {
    $inst setPlacementStatus PLACED
}

# Record the routing layers that the database carries
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [open $::env(FLOW_OUT).layers w]
puts $layers "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $layers

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
