# Phasmid-DTU clock tree report

read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Find the macros by their masters
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}

# Return whether a cell is a register, not a clock gate or a macro
proc is_register {cell} {
    if {![get_property $cell is_sequential] || [lsearch $::macros $cell] >= 0} {
        return 0
    }
    if {[regexp {dlclkp} [get_property [get_property $cell liberty_cell] name]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 0
        }
    }
    return 1
}

set report [open $::env(REPORT) w]
puts $report "Clock tree at $::env(CORNER), [file tail $::env(FLOW_IN)]"

# Return the midpoint of early and late arrival of a rising edge at a pin
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Measure latency, spread and slew at the register clock pins of each clock
# Clock gates and macros are left out of the mean, as their pins are no
# registers; the macros are listed against it below.
set means [dict create]
puts $report "\nRegisters"
puts $report [format "%-10s %6s %8s %8s %8s %8s %9s" clock count "min ns" "mean ns" "max ns" "spread" "slew ns"]
foreach clock {core_clk apb_pclk} {
    set times {}
    set slew 0.0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
        if {![is_register [get_cells -of_objects $pin]]} {
            continue
        }
        lappend times [arrival $pin]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock [llength $times] $low $mean $high [expr {$high - $low}] $slew]
}

# List each SRAM clock pin against the register mean
puts $report "\nSRAM clock pins"
puts $report [format "%-50s %8s %10s %8s" pin "ns" "from mean" "slew ns"]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock] || [get_property $pin arrival_max_rise] eq "-INF"} {
        continue
    }
    set time [arrival $pin]
    puts $report [format "%-50s %8.3f %+10.3f %8.3f" [get_full_name $pin] $time [expr {$time - [dict get $means core_clk]}] [get_property $pin slew_max_rise]]
}

# Find the registers at the ports and their largest distance from the mean
puts $report "\nPort registers"
puts $report [format "%-10s %8s %12s  %s" clock count "worst ns" "register"]
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[is_register $cell]} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[is_register $cell]} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}
set worst [dict create]
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq "" || ![get_property $pin is_clock]} {
        continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $means $clock]} {
        continue
    }
    set offset [expr {[arrival $pin] - [dict get $means $clock]}]
    dict lappend counts $clock 1
    if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
        dict set worst $clock [list $offset $name]
    }
}
dict for {clock entry} $worst {
    puts $report [format "%-10s %8d %+12.3f  %s" $clock [llength [dict get $counts $clock]] {*}$entry]
}

# Describe the scan enable tree with its case analysis lifted
unset_case_analysis [get_ports scan_en]
set levels 0
set buffers 0
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set slew 0.0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {[regexp {__(clk)?(buf|inv)_} [get_property [get_property $cell liberty_cell] name]]} {
                incr buffers
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    set nets $next
    incr levels
}
puts $report "\nscan_en tree: $buffers buffers and inverters in $levels levels, worst slew [format %.3f $slew] ns"
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
