# Tool commands

# Pin the thread count, since placement and repair results depend on it.
THREADS := 4

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -threads $(THREADS) -no_splash -exit

SIM := poppy

EQUIV := tools/equiv.sh
export EQUIV_BUDGET_S := 3600

VIEWER := openroad -no_splash -exit

SIGNOFF := signoff

# Router messages for a constraint whose objects do not exist
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Layout stages from the clock tree on
# The router and the routed repairs depend on the thread count as placement
# does, so it is pinned for these stages too.
LAYOUT_THREADS := 8
LAYOUT_PNR := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# Steps of the layout stages that take laypnr's own commands
export LAYOUT_HOOKS := tools/layout_hooks.tcl
