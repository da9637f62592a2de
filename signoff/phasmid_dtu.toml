include = ["signoff/phasmid_dtu.limits.toml", "signoff/phasmid_dtu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/phasmid_dtu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
