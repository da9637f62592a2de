# Existing pins moved to nets of the metal revision. A target logic:PIN moves
# every logic input that the net on PIN reaches through buffers and inverters,
# registers left out, to the first source where it sees that net true and to
# the second where it sees it inverted. Targets are read before any spare joins.
target,source
u_register_bus.acknowledge_read_data[0]$_DFF_P_/D,answer_bit0_drive
u_register_bus.acknowledge_read_data[1]$_DFF_P_/D,answer_bit1
logic:u_busy_merge.busy_flag$_DFF_PP0_/Q,busy_veto busy_veto_load_n
