include = ["signoff/phasmid_dtu.limits.toml", "signoff/phasmid_dtu_common.toml"]

# The metal revision: the change order's layout with a functional change made
# in metal alone, on spare cells of the base layers. Its RTL and testbench are
# the frozen ones with the patch in eco/ applied, which make writes to a copy.
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/phasmid_dtu.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# The kit update's extraction rules, as for the change order
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
rcx = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
rcx = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"
rcx = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only revision: every cell of the change order, fill and decoupling cells included, stays in place with its master, and the block keeps its outline, ports, pin shapes and pin order"
