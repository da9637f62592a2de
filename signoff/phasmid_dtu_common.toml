# Phasmid-DTU sign-off settings that the frozen block and its change order share
# The mutation check's prover needs more than its base time on this design: at 3 it
# left the never-reset fail bit of a collar undecided, at 10 it proves it equivalent
patience = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the kit's SRAM LEFs that give
# every input a gate area, so that the antenna rules see the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = [
    "u_bunch_counters.u_bunch_ram_*.u_macro/addr0",
    "u_bunch_counters.u_bunch_ram_*.u_macro/addr1",
    "u_bunch_counters.u_bunch_ram_*.u_macro/wmask0",
    "u_window_rules.u_history_ram_*.u_macro/addr0",
    "u_window_rules.u_history_ram_*.u_macro/addr1",
    "u_window_rules.u_history_ram_*.u_macro/wmask0",
]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no kit cell meets through a wire; each driven pin has a buf_8 placed against it and is held to the SDC's 0.5 ns"

# Scan ports idle in the functional mode, with a fifth of the period outside
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan is inserted and stitched by the layout flow; the RTL holds only the scan ports"

# Ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on PSEL and registers PREADY one cycle later, so PREADY always falls in an access phase and PENABLE carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the block has no protection levels; the interface ignores PPROT"

# Resets, asserted asynchronously and released through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "released through u_core_reset_sync, two flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "released through u_apb_reset_sync, two flops on apb_pclk"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_register_bus.acknowledge_toggle", "u_register_bus.core_alive", "u_apb_alive.q"]
reason = "the request and acknowledge toggles and each side's alive level, each through a two-flop sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_write_data"]
reason = "request fields load one APB cycle before the request toggle flips and hold until the next request; they have no reset, so an APB reset never changes them while the core may still take them; the core takes them only after its synchronized toggle flips"

[[crossing]]
scheme = "qualified"
from = ["u_register_bus.acknowledge_read_data", "u_register_bus.acknowledge_error"]
reason = "answer fields load before the acknowledge toggle flips and hold until the next answer; they have no reset and their gate is shut in reset, so a core reset never changes them while the bridge may still take them; the bridge takes them only after its synchronized acknowledge flips"
