# Phasmid-DTU flow settings

# Floorplan
export CORE_UTILIZATION = 45
export DIE_ASPECT = 1.5
export CORE_MARGIN = 15
# Cell area before scan of the RTL at freeze, which sizes the outline
export FROZEN_CELL_AREA = 375081
export SIGNAL_LAYERS = met1-met4

# Macros
export MACRO_CHANNEL = 60
export MACRO_HALO = 5
export SRAM_TOP_PITCH = 6.9
export SRAM_TOP_OFFSET = 0.8

# Pins
# Release 1.1 keeps the pins of release 1.0, so that it drops into the same chip
export FROZEN_PINS = flow/frozen_pins.csv

# Scan
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.60
# Depth of the band around each SRAM that holds its wrapper's cells
export WRAPPER_BAND_UM = 40
# Farthest that a self-test collar register may stand from its macro's edge
export COLLAR_REACH_UM = 100

# Spare cells for metal-only fixes: one group in each 300 um tile that holds
# registers, and one amid the cells of each unit named, each with the mix below
# (cell, count) and a tie cell
export SPARE_TILE_UM = 300
export SPARE_MIN_REGISTERS = 20
export SPARE_REACH_UM = 300
export SPARE_SKIP = u_mbist* *.u_collar.*
export SPARE_UNITS = u_register_bus u_decision
export SPARE_MIX = sdfrtp_1 2 sdfxtp_1 1 mux2_1 1 nand2_1 3 nor2_1 3 nand3_1 1 nor3_1 1 a21oi_1 1 o21ai_1 1 \
  inv_2 3 and2_1 1 or2_1 1 xor2_1 1 buf_4 2 diode_2 2

# Clock tree
export SRAM_DRIVER = sky130_fd_sc_hd__buf_8
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export OUTPUT_PORT_BUFFER = sky130_fd_sc_hd__buf_2
export SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export MUX4_PADDING = 3
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.18
export SETUP_MARGIN = 0.6
export HOLD_MARGIN = 0.05
# Hold slack that the change order's repairs aim at, above release 1.3's +0.090 ns at ff
export ECO_HOLD_MARGIN = 0.11

# Global route
export ROUTE_ADJUSTMENTS = met1-met4 0
# Longest route asked of a clock net, and of a net that the finishing round
# routes again: this many times its pins' half-perimeter (more for nets of over
# four pins), plus a length in um
export ROUTE_LENGTH_STRETCH = 1.2
export ROUTE_LENGTH_SLACK_UM = 40
export ANTENNA_MARGIN = 30

# Finishing
# Percent of each slew limit that the closing round on sign-off's extraction
# keeps in hand, for the decoupling cells laid after it
export FINISH_SLEW_MARGIN = 10
# Most closing rounds on sign-off's extraction, in the finish stage and in the
# change order; a round after the first runs only while a pin is over a limit
export CLOSING_ROUNDS = 3
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Change order
# Percent of each slew limit that the change order's repair keeps in hand
export ECO_SLEW_MARGIN = 10
