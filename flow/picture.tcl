# Phasmid-DTU layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

# Show cells, macros and pins over the met5 straps, without rails and stripes
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
# Show cells alone where asked, for the picture of the spare groups
if {[info exists ::env(PICTURE_CELLS)]} {
    save_image -width $width -display_option {Layers/* false} $::env(PICTURE)
    exit
}
save_image -width $width \
    -display_option {Layers/met1 false} \
    -display_option {Layers/met4 false} \
    -display_option {Layers/via false} \
    -display_option {Layers/via3 false} \
    -display_option {Layers/via4 false} \
    $::env(PICTURE)

# Show the wire demand that placement leaves, as a second picture
save_image -width $width \
    -display_option {Layers/* false} \
    -display_option {Instances/* false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    [file rootname $::env(PICTURE)]_congestion.png
