# Phasmid-DTU sign-off limits, from its statement of work
kind = "block"
kit = "sky130hd"

# Planned size is 34,000 cells with 40 emulators; this is the ceiling,
# twice that estimate, because synthesis settings alone move the count by half.
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0

# Clocks: core 80.16 MHz from the chip PLL, APB 25 MHz asynchronous,
# both ports clocked at 20 MHz by the tester in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# Port budgets in the functional mode, against the mean clock arrival
[[timing.port]]
name = "item_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["busy_*", "strobe_*"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "accept*"
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "after_veto_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan shift: every port against the 50 ns tester clock, a fifth of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Outline, fixed at RTL freeze: a 3:2 die whose core holds the frozen cell
# area and the nine SRAMs at 45% utilization
[[goal]]
figure = "die_area_um2"
max = 6316200

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_decision_cycles"
max = 2.0

[[goal]]
figure = "bench_accept_latency_cycles"
max = 4.0

[[goal]]
figure = "bench_accept_spacing_cycles"
max = 2.0
