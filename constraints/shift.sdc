# Phasmid-DTU scan shift mode

# Clocks
# The tester drives both clock ports at 20 MHz.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name apb_pclk -period 50.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# The test mode bypasses the reset synchronizers and holds the SRAM selects high.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry 10% at every corner.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM Liberty limits address and mask slew to 0.04 ns, below what any kit
# cell gives. The flow reads a copy without it, and this limit holds those pins
# as it holds every other net.
set_max_transition 0.5 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# Core ports, scan chains 0 to 14 among them
set core_inputs [get_ports {item_data[*] item_first busy_lines[*] strobe_orbit strobe_ecr scan_en scan_mode}]
set core_outputs [get_ports {accept accept_first accept_bunch[*] accept_event[*] after_veto_data[*] after_veto_first after_veto_accept}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB ports and scan chain 15
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# The resets are asynchronous and reach the flops directly in test mode, so
# only a bound of one shift period is kept on them.
set resets [get_ports {core_rst_n apb_presetn}]
set_max_delay -ignore_clock_latency 50.0 -from $resets
# Hold is meaningless on an asynchronous reset input.
set_false_path -hold -from $resets

# Crossings between core_clk and apb_pclk
# No chain mixes the clocks and the tester may run them at any phase, so each
# crossing is bounded by one shift period instead of timed.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
