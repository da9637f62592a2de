# Phasmid-DTU flow settings

# Floorplan
export CORE_UTILIZATION = 45
export DIE_ASPECT = 1.5
export CORE_MARGIN = 15
export SIGNAL_LAYERS = met1-met4

# Macros
export MACRO_CHANNEL = 60
export MACRO_HALO = 5
export SRAM_TOP_PITCH = 6.9
export SRAM_TOP_OFFSET = 0.8

# Scan
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.60
