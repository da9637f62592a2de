# Hand-off constraints read on the hand-off netlist

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)

# Look up every object that the constraints name
set sdc $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)_$::env(MODE).sdc
set source [open $sdc]
set text [read $source]
close $source
set queries [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks)\s+\{([^\}]*)\}\]} $text]
set looked_up 0
set unmatched {}
foreach {query kind name} [lsort -unique -stride 3 $queries] {
    incr looked_up
    if {$kind eq "clocks"} continue
    if {[llength [get_$kind -quiet $name]] == 0} {
        lappend unmatched "$kind $name"
    }
}
puts "hand-off $::env(MODE) constraints: [llength $unmatched] of $looked_up named objects unmatched on the hand-off netlist"
foreach item [lrange $unmatched 0 19] {
    puts "  unmatched: $item"
}

# Read the constraints themselves
if {[catch {read_sdc $sdc} message]} {
    puts "hand-off $::env(MODE) constraints: read failed: $message"
    exit 1
}
foreach {query kind name} [lsort -unique -stride 3 $queries] {
    if {$kind eq "clocks" && [llength [get_clocks -quiet $name]] == 0} {
        lappend unmatched "clock $name"
        puts "  unmatched: clock $name"
    }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "hand-off $::env(MODE) constraints: read, clocks [lsort $clocks], [llength $unmatched] unmatched in all"
if {[llength $unmatched] > 0 || [llength $clocks] == 0} {
    exit 1
}
exit 0
