include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pwe/synth/pwe.v"
def = "build/pwe/layout/final.def"
gds = "build/pwe/layout/final.gds"

# GOALS OF RELEASE 1.2
# The cells that the layout adds are recovered for area and power with the same function,
# outline, pins and constraints, and no setup margin is given away (doc/plan.rst, section
# "Area and power").
[[goal]]
figure = "cell_area_um2"
max = 20000

[[goal]]
figure = "power_mw"
max = 264

[[goal]]
figure = "setup_slack_ns"
min = 0.010
