include = ["signoff/pwe.limits.toml", "signoff/pwe_common.toml"]
design = "build/pwe/eco/design.json"
patience = 3

[files]
synth = "build/pwe/eco/synth/pwe.v"
def = "build/pwe/eco/layout/final.def"
gds = "build/pwe/eco/layout/final.gds"

# RELEASE 1.4 HELD
# Revision 0x50570104 is laid out again from its floorplan inside release 1.4's outline,
# with its ports and the south edge's pin shapes and order. The west edge's pins are placed
# by the floorplan stage next to the logic that they meet, so they follow the new netlist.
[frozen]
start = "build/pwe/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["ahb_*", "core_clk", "core_rst_n", "hclk", "hresetn", "scan_*"]
reason = "the west edge's pins (AHB-Lite, clocks, resets and scan) are placed by the floorplan stage from the synthesized netlist, and the specification fixes the south edge alone, whose 396 pins keep their shapes and order"

# GOALS OF RELEASE 1.7
# Release 1.4's bars on area, power and setup slack, on the new layout.
[[goal]]
figure = "cell_area_um2"
max = 20000

[[goal]]
figure = "power_mw"
max = 137.2

[[goal]]
figure = "setup_slack_ns"
min = 0.010
