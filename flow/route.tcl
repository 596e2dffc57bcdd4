source flow/settings.tcl

read_db $layout_dir/5_cts.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_sizing_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Capacity is held back on the lower layers, where the cells' pins and the rails crowd
# the tracks. A route that leaves an edge short of tracks stops the stage here.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $layout_dir/6_route.guide \
  -congestion_report_file $report_dir/6_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_flow_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# The gate on detailed routing takes the clocks' own paths; the reset's maximum delay is
# reported but not judged here.
set setup_slack [tcl::mathfunc::min {*}[lmap clock [all_clocks] {
  get_property [lindex [find_timing_paths -path_delay max -scenes slow -path_group [get_name $clock]] 0] slack
}]]
set hold_slack [worst_slack -min]
set report [open $report_dir/6_route_global.rpt w]
puts $report [format "clock_setup_wns_ps %.1f\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $setup_slack [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
  $hold_slack [total_negative_slack -min]]
close $report
puts [exec cat $report_dir/6_route_global.rpt]
if {$setup_slack < $route_least_setup_slack} {
  error "setup slack of $setup_slack ps on global routes is below $route_least_setup_slack ps: not worth a detailed route"
}
write_db $layout_dir/6_global.odb

# DETAILED ROUTE
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/6_route_drc_check.rpt
set count [open $report_dir/6_route_drc_count.rpt w]
set markers [open $report_dir/6_route_drc_check.rpt]
puts $count "router_violations [regexp -all {violation type} [read $markers]]"
close $markers
close $count

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must find nothing to repair.
set antennas [check_antennas -report_file $report_dir/6_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, though the kit has no antenna rules"
}

# FILLER CELLS
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $layout_dir/6_route.odb
write_def $layout_dir/6_route.def

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_route.spef
