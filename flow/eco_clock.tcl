source flow/settings.tcl

# CLOCK SLEW AT THE ECO STAGE
# The tree is built to 55 ps on placement estimates, and a trunk can read over the clock
# path limit once routed, which repair_design leaves alone. This session reads the routed
# tree on the reference extraction (flow/reference_spef.tcl) at the slow corner, and lists
# for the ECO stage (flow/eco.tcl) the tree buffers and clock gates to size up and the
# clock pins to give a buffer of their own. The list is written even when it is empty.
read_db $layout_dir/6_route.odb
read_corner_libraries slow
set ::clock_tree_built 1
source $platform/setRC.tcl
set spef $layout_dir/6_route_reference.spef
read_corner_parasitics slow $spef
read_flow_constraints
read_corner_parasitics slow $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffers [concat $clock_buffers [list $clock_root_buffer]]

# The next larger size of a tree buffer or clock gate, or "" at the largest.
proc larger_master {master} {
  if {[regexp {^ICGx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return [expr {$size < 5 ? "ICGx[expr {$size + 1}]_ASAP7_75t_$vt" : ""}]
  }
  lindex $::tree_buffers [expr {[lsearch -exact $::tree_buffers $master] + 1}]
}

proc worst_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# A pin over eco_clock_slew farther than eco_clock_split_reach from its net's driver is held
# back by the wire more than by the driver: on a 60 um branch the next larger size took
# 63.5 ps at SS to 60.7 ps (run layout-8). Such a pin gets a tree buffer of its own, and the
# driver keeps its size unless its nearer pins need more. A far pin that is its net's only
# load has no nearer pins to leave to the driver, so the driver is sized up for it instead.
# A driver whose near pins read over eco_clock_slew takes the next larger size, and the
# next, until they read under it or it is the largest: the lone 110 um branch of run slew-1
# read 64.0 ps behind a BUFx8, 59.1 ps behind a BUFx12 and 55.8 ps behind a BUFx16f.
set changes [open $layout_dir/eco_clock.txt w]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^ICGx\d_ASAP7_75t_\w+$} $master]} {
    set output GCLK
  } elseif {[lsearch -exact $tree_buffers $master] >= 0
      && [regexp {^(clkbuf_|memory_clock|memory_lead)} [get_name $inst]]} {
    set output Y
  } else {
    continue
  }
  lassign [[$block findInst [get_name $inst]] getLocation] driver_x driver_y
  set near {}
  set far {}
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_name $inst]/$output]] -filter "direction == input"]
  foreach pin $loads {
    lassign [[$block findInst [get_name [get_property $pin instance]]] getLocation] x y
    if {[get_property $pin slew_max] > $eco_clock_slew
        && abs($x - $driver_x) + abs($y - $driver_y) > $eco_clock_split_reach * $dbu} {
      lappend far $pin
    } else {
      lappend near $pin
    }
  }
  if {[llength $far] > 0 && [llength $near] == 0} {
    puts [format "%s: its one far load over %.1f ps is its only one" [get_name $inst] $eco_clock_slew]
    set near $far
    set far {}
  }
  if {[llength $far] > 0} {
    puts [format "%s: %d far pins over %.1f ps" [get_name $inst] [llength $far] $eco_clock_slew]
    foreach pin $far {
      puts $changes "split [get_full_name $pin]"
    }
  }
  set slew [worst_slew $near]
  if {$slew <= $eco_clock_slew} {
    continue
  }
  puts [format "%s: %.1f ps at its loads" [get_name $inst] $slew]
  set size $master
  while {$slew > $eco_clock_slew && [larger_master $size] ne ""} {
    set size [larger_master $size]
    replace_cell $inst $size
    set slew [worst_slew $near]
    puts [format "%s: %.1f ps at its loads as %s" [get_name $inst] $slew $size]
  }
  if {$size ne $master} {
    puts $changes "resize [get_name $inst] $size"
  }
}
close $changes
puts [exec cat $layout_dir/eco_clock.txt]
