include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pwe/synth/pwe.v"
def = "build/pwe/layout/final.def"
gds = "build/pwe/layout/final.gds"

# GOALS OF RELEASE 1.3
# Each memory's clock is gated by its access enable, with the same function, outline, pins
# and constraints. The power goal is the plan's estimate of 137.8 mW on the workload plus
# 10 mW (specification, section "Area and power"). The area goal of release 1.2 stays.
[[goal]]
figure = "cell_area_um2"
max = 20000

[[goal]]
figure = "power_mw"
max = 147.8

[[goal]]
figure = "setup_slack_ns"
min = 0.010
