# Phasmid-DTU functional mode

# Clocks
create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Duty cycle of core_clk
# The PLL clock may be high for 45% to 55% of the period. Only the SRAM reads
# launch on the falling edge, so 5% of the period (0.62 ns) is added to the setup
# uncertainty between opposite edges instead of being spent on every path.
set_clock_uncertainty -setup 0.994 -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
set_clock_uncertainty -setup 0.994 -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# The test mode is off, so the reset synchronizers and SRAM selects work normally.
set_case_analysis 0 [get_ports scan_mode]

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

# Items
set items [get_ports {item_data[*] item_first}]
set_input_delay {*}$core -max 5.6 $items
set_input_delay {*}$core -min 0.0 $items

# Busy lines and orbit strobes
set vetoes [get_ports {busy_lines[*] strobe_orbit strobe_ecr}]
set_input_delay {*}$core -max 6.2 $vetoes
set_input_delay {*}$core -min 0.0 $vetoes

# Accept, bunch ID and event number
set accepts [get_ports {accept accept_first accept_bunch[*] accept_event[*]}]
set_output_delay {*}$core -max 6.8 $accepts
set_output_delay {*}$core -min 0.0 $accepts

# After-veto word
set after_veto [get_ports {after_veto_data[*] after_veto_first after_veto_accept}]
set_output_delay {*}$core -max 5.0 $after_veto
set_output_delay {*}$core -min 0.0 $after_veto

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports, idle in this mode
# They get a fifth of each clock's period outside, as in shift; chain 15
# holds the APB registers and the others the core registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -max 2.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.5 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so only a bound of one core period is kept on them.
set resets [get_ports {core_rst_n apb_presetn}]
set_max_delay -ignore_clock_latency 12.475 -from $resets
# Hold is meaningless on an asynchronous reset input.
set_false_path -hold -from $resets

# Crossings between core_clk and apb_pclk
# The clocks are asynchronous and every crossing passes a synchronizer or a
# handshake, so each path is bounded by one core period instead of timed.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
