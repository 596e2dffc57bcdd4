include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pwe/synth/pwe.v"
def = "build/pwe/layout/final.def"
gds = "build/pwe/layout/final.gds"

# GOALS OF RELEASE 1.4
# Spare cell clusters and revision ties, with the same function, outline, pins and
# constraints, and the banks' clock gated on their access alone. The power goal is release
# 1.3's figure with the spares in, and the area goal of release 1.2 stays.
[[goal]]
figure = "cell_area_um2"
max = 20000

[[goal]]
figure = "power_mw"
max = 137.2

[[goal]]
figure = "setup_slack_ns"
min = 0.010
