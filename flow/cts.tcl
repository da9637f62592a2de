# Phasmid-DTU clock tree

source flow/session.tcl
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)

# Buffer every port, so that no port meets logic directly
# Outputs take a named buffer, because the smallest one reaches the 0.5 ns slew
# limit at ss_100C_1v60 into the port's load and the wire to the pin.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)

# Buffer the inputs that buffer_ports passed over
# It skips a port that already drives a single buffer, and a later repair can
# remove that buffer and join the port to logic again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    lappend port_nets $net
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set buffered [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]
        }
    }
    if {[llength $loads] == 0 || ([llength $loads] == 1 && $buffered)} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
        -buffer_name "port_buffer_[$bterm getName]" -net_name "port_[$bterm getName]"
    puts "buffered input [$bterm getName] ahead of [llength $loads] loads"
}

# Hold every port net as it is, so that no repair takes a port buffer away
foreach net $port_nets {
    $net setDoNotTouch 1
}

# Drive the SRAM pins from cells against them
source flow/sram_drivers.tcl

# Build the tree below the clock gates
# The gate of each SRAM port is a leaf, so that the macro's clock pin
# lands with the registers and not on an early tree of its own.
build_clock_tree $sram_gates $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)

# Buffer each SRAM clock pin, whose load is too heavy for its gate alone
set clock_buffers {}
foreach pair $gates {
    lassign $pair gate iterm
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    lassign [facing $iterm [$buffer_master getWidth] [$buffer_master getHeight]] x y
    set name [string map {. _ / _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
        -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "sram_clock_$name" -net_name "sram_clock_$name"]
    lappend clock_buffers [get_full_name $buffer]
}
detailed_placement
foreach name $clock_buffers {
    set_dont_touch $name
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair limits with the test ports free
# Both modes hold scan_en and scan_mode by case analysis, which hides their
# nets from every repair, while sign-off holds each net to its slew limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $::env(FUNC_SDC)

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_missed_hold $::env(HOLD_MARGIN)

# Take down the scan_en buffers that placement left
# Every load of scan_en is a scan or test enable, which takes it upright;
# the loads are joined to the port's own buffer again before a new tree is
# built.
set block [ord::get_db_block]
set scan_enable [[$block findInst scan_en_buffer] findITerm X]
set scan_enable [$scan_enable getNet]
set nets [list [list $scan_enable 0]]
set loads {}
set repeaters {}
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|bufinv)_} $master] && ![$inst isDoNotTouch]} {
                lappend repeaters $inst
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [list [$pin getNet] [expr {$inverted ^ [regexp {inv} $master]}]]
                    }
                }
            } else {
                if {$inverted} {
                    error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
                }
                lappend loads $iterm
            }
        }
    }
    set nets $next
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "took down [llength $repeaters] scan_en repeaters over [llength $loads] loads"

# Build the scan_en tree for slew and load, with the test ports free
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(FUNC_SDC)

detailed_placement
check_placement

# Report timing, the tree and the cells
source flow/stage_report.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
