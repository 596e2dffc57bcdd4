include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pwe/synth/pwe.v"
def = "build/pwe/layout/final.def"
gds = "build/pwe/layout/final.gds"
