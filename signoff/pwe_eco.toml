include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "build/pwe/eco/design.json"
patience = 3

[files]
synth = "build/pwe/eco/synth/pwe.v"
def = "build/pwe/eco/layout/final.def"
gds = "build/pwe/eco/layout/final.gds"

[frozen]
start = "build/pwe/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_122744_"]
reason = "the one gate of the release that fed only the changed registers, replaced by the range check"

# ECO 1 TARGETS
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 200
