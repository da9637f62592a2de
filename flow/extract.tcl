# Phasmid-DTU extraction of the routed DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(ANTENNA_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each via layer the kit's resistance per cut, in ohms
# The technology LEF gives none. These are the typical contact resistances of
# the kit's SPICE models.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract each corner with its own rules
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(EXTRACT_STEM)_$corner.spef
}
