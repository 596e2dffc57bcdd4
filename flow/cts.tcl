source flow/settings.tcl

read_db $layout_dir/4_place.odb
read_corner_libraries {slow fast}
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_sizing_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# CLOCK TREE
# The memories' clock gates stay on the register tree as ordinary sinks, so no separate
# macro tree is built; scripts/clock_report.tcl shows the macros' latency against the
# registers'. The tree builder puts a buffer after each memory gate and balances the tree
# against those branches, which took the registers' mean insertion delay at SS from 380 to
# 441 ps (run gate-4). Built with the memories off their gates, the tree kept its depth, but
# the memories came later than their registers and hold repair took two to three times as
# many buffers (runs gate-5 to gate-7).
# A clock gate stands about 230 ps earlier in the tree than its registers, which its
# enable path pays for. Copies of the wide gates each drive fewer registers and so stand
# later, which took 30 ps off the worst enable path.
# The tree is built to a clock-path slew of 55 ps at the slow corner, under the 60 ps that
# sign-off allows at the clock pins at the typical one. Without it, a gated trunk reached
# 87 ps at the slow corner on a 129 um wire.
set_max_transition -clock_path 55 [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -clone_clock_gates

# SCAN CHAINS BY THE TREE
source flow/scan_reorder.tcl

# MEMORY CLOCK GATES
# Each memory's clock gate stands beside its clock pin and is built into the tree as a
# sink. A gate whose memory has an entry above 0 in memory_clock_levels is then clocked that
# many levels higher up the tree, so that its memory leads the registers around it. Each
# engine writes its context memories from registers a few um away, against 50 ps of hold at
# a memory input; the write paths and the gate's enable pay for the lead in setup, and the
# context read gains it.
# The gates of an engine's two context memories share a new tree buffer, fed from the
# ungated tree one level higher still, at the net of that depth whose driver is nearest to
# the gates. The buffer stands halfway between that driver and the gates, so that neither
# wire is more than half the way. The tree builder's branches to the outer engines run
# 100 um and more: gates moved up their own branch put clock pins at 103 ps of slew, and
# three or four of them went back to their leaves, without a lead (runs spares-1 to
# spares-3). A buffer beside the gates read 125 ps at its input (run spares-3).
set clock_net [[$block findBTerm core_clk] getNet]
array set tree_depth [list [$clock_net getName] 0]
set tree_nets {}
set queue [list $clock_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set tree_depth([$output getName]) [expr {$tree_depth([$net getName]) + 1}]
    lappend tree_nets [list $output {*}[$inst getLocation]]
    lappend queue $output
  }
}

proc nearest_tree_net {depth x y} {
  set best ""
  set best_distance inf
  foreach entry $::tree_nets {
    lassign $entry net net_x net_y
    if {$::tree_depth([$net getName]) != $depth} {
      continue
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Gates to move, with their leaves, grouped by place
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set levels [dict get $memory_clock_levels [[$inst getMaster] getName]]
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  while {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate [$driver getInst]
  set leaf [[$gate findITerm CLK] getNet]
  if {$levels == 0} {
    puts "[$inst getName] gated from [$leaf getName], its leaf"
    continue
  }
  if {![info exists tree_depth([$leaf getName])]} {
    error "[$gate getName]: clock net [$leaf getName] is not on the ungated core clock tree"
  }
  lassign [$gate getLocation] x y
  set found 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] first_gate
    lassign [$first_gate getLocation] first_x first_y
    if {abs($first_x - $x) + abs($first_y - $y) <= $memory_group_reach * $dbu} {
      lset groups $index [concat [lindex $groups $index] [list [list $gate $leaf $levels]]]
      set found 1
      break
    }
  }
  if {!$found} {
    lappend groups [list [list $gate $leaf $levels]]
  }
}

# Each group's buffer, fed first from the highest net and then, one at a time, from the
# lower ones that the slew check below falls back to
proc place_between {buffer net x y} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  $buffer setLocation [expr {round(($driver_x + $x) / 2.0)}] [expr {round(($driver_y + $y) / 2.0)}]
  $buffer setPlacementStatus PLACED
}

set moved_gates {}
set group_places {}
set group_buffers {}
set group_taps {}
foreach group $groups {
  set depth inf
  set levels 0
  set x 0.0
  set y 0.0
  foreach member $group {
    lassign $member gate leaf member_levels
    set depth [expr {min($depth, $tree_depth([$leaf getName]))}]
    set levels [expr {max($levels, $member_levels)}]
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + double($gate_x) / [llength $group]}]
    set y [expr {$y + double($gate_y) / [llength $group]}]
  }
  set taps {}
  for {set level [expr {$levels + 1}]} {$level > 1} {incr level -1} {
    set net [nearest_tree_net [expr {$depth - $level}] $x $y]
    if {$net eq ""} {
      error "no tree net $level levels above depth $depth"
    }
    lappend taps $net
  }
  set pins {}
  foreach member $group {
    set gate_clock [[lindex $member 0] findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect [lindex $taps 0]
    lappend pins [get_pins [[lindex $member 0] getName]/CLK]
    lappend moved_gates [[lindex $member 0] getName]
  }
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name memory_clock -net_name memory_clock
  set buffer [[[[lindex $group 0 0] findITerm CLK] getNet] getFirstOutput]
  lappend group_buffers [$buffer getInst]
  lappend group_taps [lrange $taps 1 end]
  lappend group_places [list $x $y]
  place_between [$buffer getInst] [lindex $taps 0] $x $y
  puts "[[$buffer getInst] getName] for [join [lmap member $group {[lindex $member 0] getName}] {, }] from [[lindex $taps 0] getName], [expr {$depth - [llength $taps] - 1}] levels above the root"
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_latency -digits 1

# While a group's buffer input or gate clock pins are over the tree's 55 ps aim, the worst
# group's buffer is fed from the nearest net one level lower, and at last its gates go back
# to their leaves.
proc group_slew {index} {
  set buffer [lindex $::group_buffers $index]
  set slew [get_property [get_pins [$buffer getName]/A] slew_max]
  foreach member [lindex $::groups $index] {
    set slew [expr {max($slew, [get_property [get_pins [[lindex $member 0] getName]/CLK] slew_max])}]
  }
  return $slew
}

set leaf_groups {}
while {1} {
  set worst -1
  set worst_slew 55.0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index in $leaf_groups} {
      continue
    }
    set slew [group_slew $index]
    if {$slew > $worst_slew} {
      set worst $index
      set worst_slew $slew
    }
  }
  if {$worst < 0} {
    break
  }
  set buffer [lindex $group_buffers $worst]
  set taps [lindex $group_taps $worst]
  if {[llength $taps] > 0} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $taps 0]
    place_between $buffer [lindex $taps 0] {*}[lindex $group_places $worst]
    lset group_taps $worst [lrange $taps 1 end]
    puts [format "%s: slew %.1f ps, fed from %s" [$buffer getName] $worst_slew [[lindex $taps 0] getName]]
  } else {
    foreach member [lindex $groups $worst] {
      lassign $member gate leaf
      set gate_clock [$gate findITerm CLK]
      $gate_clock disconnect
      $gate_clock connect $leaf
      set moved_gates [lsearch -all -inline -not -exact $moved_gates [$gate getName]]
    }
    puts [format "%s: slew %.1f ps, its gates back on their leaves" [$buffer getName] $worst_slew]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend leaf_groups $worst
  }
  estimate_parasitics -placement
}
for {set index 0} {$index < [llength $groups]} {incr index} {
  if {$index ni $leaf_groups} {
    puts [format "%s slew %.1f ps" [[lindex $group_buffers $index] getName] [group_slew $index]]
  }
}

# Leaf buffers that drive nothing now are removed.
set leaf_names [lsort -unique [concat {*}[lmap group $groups {lmap member $group {[lindex $member 1] getName}}]]]
foreach name $leaf_names {
  set leaf [$block findNet $name]
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy [[$leaf getFirstOutput] getInst]
    odb::dbNet_destroy $leaf
  }
}

# SPARE FLOPS
# Each spare flop's clock pin leaves its cluster's tie net for the clock net of a nearby
# register, gated or not, so that the net takes one clock pin and a few um of wire more. A
# patch that needs another clock moves the pin to a net of that clock nearby. Taken into
# the tree as sinks before it was built, the 48 flops in sink-free places changed the tree,
# and those layouts needed 4,300 to 5,000 hold buffers (runs spares-2 and spares-3). On the
# leaves of the ungated tree alone they took wires of up to 120 um, and up to 92 ps of slew
# at the pins (run spares-4).
set leaf_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
    lappend leaf_registers [list [[$inst findITerm CLK] getNet] {*}[$inst getLocation]]
  }
}

# Nets of the nearest registers, nearest first, one entry a net
proc spare_clock_candidates {inst} {
  lassign [$inst getLocation] x y
  set distances {}
  foreach entry $::leaf_registers {
    lassign $entry net register_x register_y
    lappend distances [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $net]
  }
  set candidates {}
  set seen {}
  foreach entry [lsort -integer -index 0 $distances] {
    lassign $entry distance net
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend candidates $entry
    if {[llength $candidates] == $::spare_clock_candidates} {
      break
    }
  }
  return $candidates
}

proc move_spare_clock {inst net} {
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  set held [list $old [$old isDoNotTouch] $net [$net isDoNotTouch]]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  $inst setDoNotTouch 1
  foreach {each state} $held {
    $each setDoNotTouch $state
  }
}

proc net_clock_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}*_flop [$inst getName]]} {
    lappend spare_flops $inst
    move_spare_clock $inst [lindex [spare_clock_candidates $inst] 0 1]
  }
}
estimate_parasitics -placement

# A flop far from every register can take a gated net over the clock path limit, since
# the gate drives its registers with no buffer below it, and the largest gate can take no
# larger size after routing (run layout-3, 65.3 ps at SS at a flop 79 um away).
# Such a flop goes to the next nearest net whose pins stay under spare_clock_slew on
# placement estimates, or else to the net that reads the least.
foreach inst $spare_flops {
  set candidates [spare_clock_candidates $inst]
  set first [lindex $candidates 0 1]
  set best_slew [net_clock_slew $first]
  set best $first
  set best_distance [lindex $candidates 0 0]
  if {$best_slew > $spare_clock_slew} {
    foreach entry [lrange $candidates 1 end] {
      lassign $entry distance net
      move_spare_clock $inst $net
      estimate_parasitics -placement
      set slew [expr {max([net_clock_slew $net], [net_clock_slew $first])}]
      if {$slew < $best_slew} {
        set best $net
        set best_slew $slew
        set best_distance $distance
      }
      if {$slew <= $spare_clock_slew} {
        break
      }
    }
    move_spare_clock $inst $best
    estimate_parasitics -placement
    set best_slew [net_clock_slew $best]
  }
  puts [format "%s clocked from %s, %.1f um from that net's nearest register, %.1f ps at its pins" \
    [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}] $best_slew]
}

source flow/memory_lead.tcl

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $layout_dir/5_cts.odb
write_def $layout_dir/5_cts.def
