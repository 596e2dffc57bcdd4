source flow/settings.tcl
source flow/eco_graft.tcl

# The target netlist of the functional ECO: the release's routed netlist with the new cones
# of the changed registers copied in and the old ones swept. The ECO stage brings the
# routed database to it.
set start_dir $::env(ECO_START_DIR)

read_db $start_dir/final.odb
read_slow_libraries
graft_cones $::env(ECO_REFERENCE) [read_points $::env(ECO_POINTS)]
puts "Target: [llength $::added] cells copied, [llength $::reused] reused, [llength $::removed] removed"

write_verilog -remove_cells [physical_masters] $layout_dir/target.v
