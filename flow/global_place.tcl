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

# PORT CONES
# The logic that an input port with a short budget feeds, up to a few cells deep and
# stopping at registers and clock gates, is held beside its pin through global placement.
# Its other inputs have slack to spare and come to it. Left to the placer, the cone of
# pkt_ready into the packet bus and skid clock gates stood 110 um north of the pin, next to
# the packer, and the wire to it and back took the enable path 94 ps over (run layout-7).
set held_cone_cells {}
foreach {port depth} $held_port_cones {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "held port cone: no port $port"
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set cone {}
  set front [list [$bterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [lsearch -exact $cone $inst] >= 0} {
          continue
        }
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]] \
            || [string match ICG* [$master getName]] || [string match DHL* [$master getName]] \
            || [string match DLL* [$master getName]]} {
          continue
        }
        lappend cone $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  # Side by side from the row above the pin's, centred on the pin
  set width 0
  foreach inst $cone {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {[lindex $row_origin 0] + ($pin_x - $width / 2 - [lindex $row_origin 0]) / $site_dbu * $site_dbu}]
  set y [expr {[lindex $row_origin 1] + $row_dbu}]
  foreach inst $cone {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend held_cone_cells $inst
  }
  puts "held beside $port: [llength $cone] cells, [format %.1f [expr {double($width) / $dbu}]] um of row"
}

# GLOBAL PLACEMENT
# Global placement weights nets by timing but keeps none of its own buffering and sizing,
# which it made before the cells were legal and which came to 24,000 rebuffer cells on 1.1.
# The placement stage's repair_design and setup repair buffer the placed netlist (run area-1).
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach gate [concat $memory_gates $held_cone_cells] {
  $gate setPlacementStatus PLACED
}

write_db $layout_dir/4_global.odb
