source flow/settings.tcl
source flow/eco_graft.tcl

# The functional ECO on the routed database of a release: the changed registers take the
# logic of the reference netlist, and only the cells and nets of that logic are placed and
# routed. No placement, clock tree or full routing is run again.
set start_dir $::env(ECO_START_DIR)
set reference $::env(ECO_REFERENCE)
set points_file $::env(ECO_POINTS)
set target $::env(ECO_TARGET)
set netlist_hook [expr {[info exists ::env(ECO_NETLIST_HOOK)] ? $::env(ECO_NETLIST_HOOK) : ""}]

set corners {slow fast}
read_db $start_dir/final.odb
read_corner_libraries $corners
set ::clock_tree_built 1
source $platform/setRC.tcl
read_corner_parasitics $corners $start_dir/final.spef
read_flow_constraints
read_corner_parasitics $corners $start_dir/final.spef
set_sizing_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# TIMING FIGURES
# Setup on the clocks' own paths at the slow corner and hold at both, each the worse of
# scan_en free and held low, as the release's ECO stage reads them.
set scan_enable_port [get_ports $scan_enable]

proc clock_setup_slack {} {
  tcl::mathfunc::min {*}[lmap clock [all_clocks] {
    get_property [lindex [find_timing_paths -path_delay max -scenes slow \
      -path_group [get_name $clock]] 0] slack
  }]
}

proc corner_hold_slack {corner} {
  get_property [lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack
}

proc limit_violations {kind} {
  with_output_to_variable text {report_check_types -$kind -violators}
  regexp -all {VIOLATED} $text
}

proc figures {} {
  set result {}
  foreach low {0 1} {
    if {$low} {
      set_case_analysis 0 $::scan_enable_port
    } else {
      unset_case_analysis $::scan_enable_port
    }
    foreach {name value} [list setup [clock_setup_slack] hold_slow [corner_hold_slack slow] \
        hold_fast [corner_hold_slack fast] slew [limit_violations max_slew] \
        capacitance [limit_violations max_capacitance]] {
      if {![dict exists $result $name]} {
        dict set result $name $value
      } elseif {$name in {slew capacitance}} {
        dict set result $name [expr {max([dict get $result $name], $value)}]
      } else {
        dict set result $name [expr {min([dict get $result $name], $value)}]
      }
    }
  }
  unset_case_analysis $::scan_enable_port
  return $result
}

proc needs_repair {figures} {
  expr {[dict get $figures setup] < $::eco_setup_margin
    || min([dict get $figures hold_slow], [dict get $figures hold_fast]) < $::eco_hold_margin
    || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0}
}

set before [figures]
puts "Start: $before"

# START PLACEMENT
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# NETLIST CHANGE
# The router's own netlist update, where the tools give one, brings the design to the
# target netlist and mends the old logic with as few gates as it can. Without it the new
# cones are copied in as the target netlist has them.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set points [read_points $points_file]
set nets_before [net_pins]
set cells_before [cell_masters]
global_route -start_incremental
if {$netlist_hook ne ""} {
  source $netlist_hook
} else {
  graft_cones $reference $points
}
set nets_after [net_pins]
set cells_after [cell_masters]

set ::added {}
set ::removed {}
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend ::added [$block findInst $name]
  } elseif {[dict get $cells_before $name] ne $master} {
    error "start cell $name changed from [dict get $cells_before $name] to $master"
  }
}
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend ::removed [list $name $master]
  }
}
set ::touched_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend ::touched_nets [$block findNet $name]
  }
}
unset nets_before nets_after
puts "Changed: [llength $points] register inputs, [llength $::added] cells added,\
  [llength $::removed] removed, [llength $::touched_nets] nets touched"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the placed pins on its nets, then is legalized with
# every start cell locked.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach pass {1 2 3} {
  foreach inst $::added {
    set centre [pin_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# Only the fill near a new cell makes way for it. The rest of the fill stays, locked with
# the other start cells.
set fill_reach {2.0 0.27}           ;# um each side of a new cell's start place, across and up
set removed_fill {}

proc clear_fill {cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap reach $::fill_reach {expr {round($reach * $dbu)}}] across up
  set windows [lmap inst $cells {
    lassign [$inst getLocation] x y
    list [expr {$x - $across}] [expr {$y - $up}] [expr {$x + $across}] [expr {$y + $up}]
  }]
  foreach other [[ord::get_db_block] getInsts] {
    set master [[$other getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set bounds [$other getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$bounds xMax] > $x0 && [$bounds xMin] < $x1 && [$bounds yMax] > $y0 && [$bounds yMin] < $y1} {
        lappend ::removed_fill [list [$other getName] $master]
        odb::dbInst_destroy $other
        break
      }
    }
  }
}
clear_fill $::added
puts "Fill removed near new cells: [llength $removed_fill]"

proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# ROUTING OF TOUCHED NETS
# The wires of every net that gained or lost a pin are removed, and only those nets are
# routed again.
proc reroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_change_drc.rpt -verbose 1
}
reroute $::touched_nets
set rerouted [llength $::touched_nets]

# REPAIR
# Only what the change broke. The release met these margins, and every start cell is held
# as it is, so a repair can only resize new cells and buffer nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_change.spef
read_corner_parasitics $corners $layout_dir/eco_change.spef
set after_change [figures]
puts "After the change: $after_change"

set repaired 0
if {[needs_repair $after_change]} {
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # Each repair runs only where its figure misses, since the router's hold repair takes the
  # wires off every net near its margin even when it changes nothing.
  global_route -start_incremental
  if {[dict get $after_change slew] > 0 || [dict get $after_change capacitance] > 0} {
    repair_design
  }
  foreach low {0 1} {
    if {$low} {
      set_case_analysis 0 $scan_enable_port
    } else {
      unset_case_analysis $scan_enable_port
    }
    if {[dict get $after_change setup] < $eco_setup_margin} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {min([dict get $after_change hold_slow], [dict get $after_change hold_fast]) < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
  }
  unset_case_analysis $scan_enable_port
  set repair_nets {}
  set repair_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name] || [dict get $names_before $name] ne [[$inst getMaster] getName]} {
      incr repaired
      dict set repair_cells $name 1
      if {$inst ni $::added} {
        lappend ::added $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend repair_nets [$iterm getNet]
        }
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  clear_fill [lmap name [dict keys $repair_cells] {$block findInst $name}]
  legalize_new_cells
  reroute [lsort -unique $repair_nets]
  incr rerouted [llength [lsort -unique $repair_nets]]
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# MOVED START CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved start cells moved"
}

# ROUTER CHECK
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set count [open $report_dir/final_drc_count.rpt w]
set markers [open $report_dir/final_drc.rpt]
puts $count "router_violations [regexp -all {violation type} [read $markers]]"
close $markers
close $count

# CHANGE REPORT
set report [open $report_dir/eco_change.rpt w]
puts $report "points [llength $points]"
puts $report "cells_added [llength $::added]"
puts $report "cells_removed [llength $::removed]"
puts $report "fill_removed [llength $removed_fill]"
puts $report "cells_repaired $repaired"
puts $report "nets_touched $rerouted"
foreach {name value} $before {
  puts $report "start_$name $value"
}
foreach {name value} $after_change {
  puts $report "change_$name $value"
}
foreach point $points {
  puts $report "point $point"
}
foreach inst $::added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $::removed {
  puts $report "removed $entry"
}
close $report

# FINAL FILES
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [physical_masters] $layout_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_corner_parasitics $corners $layout_dir/final.spef
set after [figures]
puts "End: $after"
set file [open $report_dir/eco_change.rpt a]
foreach {name value} $after {
  puts $file "end_$name $value"
}
close $file
