source flow/settings.tcl

read_db $layout_dir/3_pdn.odb
read_slow_libraries
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# Each memory's clock gate is held beside its memory's clock pin through global placement,
# so that its enable logic comes to it. Placed by its enable logic alone, a bank's gate
# stood far from its memory, and its gated clock net took 71 fF (run gate-2).
set rows [$block getRows]
set row_origin [[lindex $rows 0] getOrigin]
foreach row $rows {
  lassign [$row getOrigin] x y
  if {$y < [lindex $row_origin 1]} {
    set row_origin [list $x $y]
  }
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set gate_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  set pin_box [$clock_pin getBBox]
  set box [$inst getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - $gate_offset - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gate_offset}]
  }
  set x [expr {[lindex $row_origin 0] + ($x - [lindex $row_origin 0]) / $site_dbu * $site_dbu}]
  set y [expr {[lindex $row_origin 1] + ([$pin_box yMin] - [lindex $row_origin 1]) / $row_dbu * $row_dbu}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend memory_gates $gate
}

# GLOBAL PLACEMENT
# Global placement weights nets by timing but keeps none of its own buffering and sizing,
# which it made before the cells were legal and which came to 24,000 rebuffer cells on 1.1.
# The placement stage's repair_design and setup repair buffer the placed netlist (run area-1).
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach gate $memory_gates {
  $gate setPlacementStatus PLACED
}

write_db $layout_dir/4_global.odb
