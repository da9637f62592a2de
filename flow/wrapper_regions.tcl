# SRAM wrapper regions

# Keep the cells of each SRAM wrapper (capture registers, self-test collar and
# its muxes) in a band around its macro during global placement. Left free, the
# placer draws the collar and its muxes to the logic that drives the functional
# address, up to 2 mm from the macro. The regions are taken down again before
# legalization, which treats every region as a fence and would push other cells,
# spares and SRAM pin drivers among them, out of the bands.
set block [ord::get_db_block]
set depth [expr {int(round($::env(WRAPPER_BAND_UM) * [$block getDbUnitsPerMicron]))}]
set core [$block getCoreArea]

set wrapper_regions {}
set index 0
# A band of 0 um or less leaves the wrapper cells free
if {$::env(WRAPPER_BAND_UM) <= 0} {
    puts "wrapper regions: none"
    return
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set wrapper [regsub {\.[^.]+$} [$macro getName] ""]
    set box [$macro getBBox]
    set region [odb::dbRegion_create $block wrapper_region_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {max([$core xMin], [$box xMin] - $depth)}] [expr {max([$core yMin], [$box yMin] - $depth)}] \
        [expr {min([$core xMax], [$box xMax] + $depth)}] [expr {min([$core yMax], [$box yMax] + $depth)}]
    set group [odb::dbGroup_create $region wrapper_group_$index]
    lappend wrapper_regions [list $region $group]

    # Add every movable cell under the wrapper
    set count 0
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [string match $wrapper.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "wrapper regions: no cell in $wrapper"
    }
    puts "wrapper regions: $count cells of $wrapper within $::env(WRAPPER_BAND_UM) um of [$macro getName]"
    incr index
}
