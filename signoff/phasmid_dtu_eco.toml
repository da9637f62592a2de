include = ["signoff/phasmid_dtu.limits.toml", "signoff/phasmid_dtu_common.toml"]
design = "design.json"

# The change order keeps the frozen RTL and its synthesis; only the layout changes.
[files]
synth = "build/synth/phasmid_dtu.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The kit update raises met1 to met3 capacitance by 12% in the extraction rules,
# which make eco-kit writes from the kit's own.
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
start = "build/flow/final.def"
keep = ["ports", "pins", "outline"]
reason = "the change order may replace, add and move cells and wires, but the block's outline, ports and pin shapes stay as frozen"
