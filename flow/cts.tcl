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
# sink. A gate whose memory has an entry above 0 in memory_clock_levels is then moved that
# many levels up the tree, so that its memory leads the registers around it. Each engine
# writes its context memories from registers a few um away, against 50 ps of hold at a
# memory input; the write paths and the gate's enable pay for the lead in setup, and the
# context read gains it.
set moved_gates {}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
foreach inst $memories {
  set levels [dict get $memory_clock_levels [[$inst getMaster] getName]]
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  while {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  set leaf [$gate_clock getNet]
  set net $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $leaf} {
    lappend moved_gates [[$gate_clock getInst] getName]
    $gate_clock disconnect
    $gate_clock connect $net
    if {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy [[$leaf getFirstOutput] getInst]
      odb::dbNet_destroy $leaf
    }
  }
  puts "[$inst getName] gated from [$net getName], $level levels above its leaf"
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_latency -digits 1

# A moved gate's clock pin hangs on a net that was built without it, and that net's wire
# now reaches the gate. Over the tree's 55 ps aim the stage stops.
foreach gate $moved_gates {
  set slew [get_property [get_pins $gate/CLK] slew_max]
  puts [format "%s/CLK slew %.1f ps" $gate $slew]
  if {$slew > 55.0} {
    error "$gate/CLK: clock slew $slew ps over 55 ps after the move"
  }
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
