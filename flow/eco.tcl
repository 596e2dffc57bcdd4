source flow/settings.tcl

set corners {slow fast}
read_db $layout_dir/6_route.odb
read_corner_libraries $corners
set ::clock_tree_built 1
source $platform/setRC.tcl

# The extraction is read before the constraints, whose port budgets take the reference
# register that the extracted clock tree gives, and again after them, since a load that is
# set later is otherwise timed wrongly. Sign-off reads them in this order.
read_corner_parasitics $corners $layout_dir/6_route.spef
read_flow_constraints
read_corner_parasitics $corners $layout_dir/6_route.spef
set_sizing_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# VIOLATIONS
# Setup on the clocks' own paths at the slow corner, hold at both corners, and the
# libraries' slew and capacitance limits.
proc clock_setup_slack {} {
  tcl::mathfunc::min {*}[lmap clock [all_clocks] {
    get_property [lindex [find_timing_paths -path_delay max -scenes slow \
      -path_group [get_name $clock]] 0] slack
  }]
}

proc limit_violations {kind} {
  with_output_to_variable text {report_check_types -$kind -violators}
  regexp -all {VIOLATED} $text
}

# The flow's constraints leave scan_en free, so that the shift paths are repaired too. Held
# low, as in the functional mode of sign-off, it selects the cells' conditional arcs, and
# some full adder arcs then have negative delays that the free state never times: on one
# layout a hold path into u_csr.event_count had 3.7 ps at the fast corner with scan_en low
# and 52.8 ps with it free. Each figure is the worse of the two states.
set scan_enable_port [get_ports $scan_enable]

proc scan_enable_low {low} {
  if {$low} {
    set_case_analysis 0 $::scan_enable_port
  } else {
    unset_case_analysis $::scan_enable_port
  }
}

proc violations {} {
  set figures {}
  foreach low {0 1} {
    scan_enable_low $low
    lappend figures [list [clock_setup_slack] [worst_slack -min] \
      [limit_violations max_slew] [limit_violations max_capacitance]]
  }
  scan_enable_low 0
  lassign $figures free low
  list setup [expr {min([lindex $free 0], [lindex $low 0])}] \
    hold [expr {min([lindex $free 1], [lindex $low 1])}] \
    slew [expr {max([lindex $free 2], [lindex $low 2])}] \
    capacitance [expr {max([lindex $free 3], [lindex $low 3])}]
}

# CLOCK SLEW
# The tree buffers and clock gates to size up, and the clock pins to give a buffer of their
# own, as judged on the reference extraction (flow/eco_clock.tcl).
set tree_buffers [concat $clock_buffers [list $clock_root_buffer]]
set clock_resizes {}
set clock_splits {}
set file [open $layout_dir/eco_clock.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^resize (\S+) (\S+)$} $line -> name master]} {
    lappend clock_resizes [get_cells $name] $master
  } elseif {[regexp {^split (\S+)$} $line -> name]} {
    lappend clock_splits [get_pins $name]
  } elseif {$line ne ""} {
    error "unknown line in $layout_dir/eco_clock.txt: $line"
  }
}
close $file

# A clock pin split off gets a tree buffer halfway to its driver. Where the driver is a tree
# buffer, the new buffer is fed from that buffer's input net, so that it stands in the
# driver's level of the tree and not one below it. Fed from the pin's own net, it put the
# two clock gates that it served, and the registers behind them, up to 27 ps after the rest
# of the tree at SS (the registers' spread 57.6 ps against 30.2 ps), which widened the core
# clock's insertion range in the timing views by as much and took pkt_ready's setup at SS
# and the packet bus outputs' hold at FF over the hand-off views' budgets (runs release-1.7
# and layout-10).
set dbu [$block getDbUnitsPerMicron]
proc clock_split {pin} {
  set net [get_nets -of_objects $pin]
  set driver [[$::block findNet [get_name $net]] getFirstOutput]
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  lassign [[$::block findInst [get_name [get_property $pin instance]]] getLocation] x y
  set location [list [expr {($driver_x + $x) / 2.0 / $::dbu}] [expr {($driver_y + $y) / 2.0 / $::dbu}]]
  set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins $pin -location $location \
    -buffer_name clock_split -net_name clock_split]
  set inst [$::block findInst [get_name $buffer]]
  set feed [get_name $net]
  if {[lsearch -exact $::tree_buffers [[$driver_inst getMaster] getName]] >= 0} {
    set upper [[$driver_inst findITerm A] getNet]
    if {$upper ne "NULL"} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $upper
      set feed [$upper getName]
    }
  }
  puts [format "%s: driven by a new %s at %.1f %.1f, fed from %s" [get_full_name $pin] \
    [lindex $::clock_buffers 0] {*}$location $feed]
  return $inst
}

set before [violations]
puts "Before the ECO: $before"
set needed [expr {[dict get $before setup] < $eco_setup_margin
  || [dict get $before hold] < $eco_hold_margin
  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0
  || [llength $clock_resizes] > 0 || [llength $clock_splits] > 0}]

# REPAIR
# The repair aims past zero by what the flow's extraction reads better than sign-off's.
# Unchanged cells are locked while new and resized ones are legalized, then the touched nets
# are routed again from what is left of their wires.
if {$needed} {
  remove_fillers
  global_route -start_incremental

  foreach {inst larger} $clock_resizes {
    puts "[get_name $inst]: from [get_property $inst ref_name] to $larger"
    replace_cell $inst $larger
  }
  set split_buffers {}
  foreach pin $clock_splits {
    lappend split_buffers [clock_split $pin]
  }

  repair_design
  foreach low {0 1} {
    scan_enable_low $low
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  scan_enable_low 0

  # A hold buffer can be left at the far end of a long wire, over its slew and capacitance
  # limits (hold200088 on the queue memory's write data, run signoff-5).
  repair_design
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $split_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
} else {
  puts "Nothing to repair: the routed design is written as it is"
}

# ROUTER CHECK
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set count [open $report_dir/final_drc_count.rpt w]
set markers [open $report_dir/final_drc.rpt]
puts $count "router_violations [regexp -all {violation type} [read $markers]]"
close $markers
close $count

# FINAL FILES
# The netlist leaves out taps, fillers and decaps, which have no logic. They have no
# Liberty view either, so they are named by their LEF masters.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef

# The timer keeps the parasitics that it read until the new extraction is read back.
if {$needed} {
  read_corner_parasitics $corners $layout_dir/final.spef
  set after [violations]
  puts "After the ECO: $after"
  if {[dict get $after slew] > 0 || [dict get $after capacitance] > 0} {
    error "slew or capacitance limits still broken after the ECO: $after"
  }
}
