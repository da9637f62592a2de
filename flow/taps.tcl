# Phasmid-DTU taps

source flow/load.tcl

# Cut the rows a halo away from the SRAMs and place taps in what is left
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
