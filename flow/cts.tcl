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
# The macros' clock pins stay on the register tree. This tree builder takes them as
# ordinary sinks and balances them with the registers, so no separate macro tree is
# built; scripts/clock_report.tcl shows their latency against the registers'.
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

# CONTEXT MEMORIES CLOCKED EARLY
# Each engine writes its context memories from registers a few um away, against 50 ps of
# hold at a memory input, so most of the memories' hold cells stood on these data pins.
# Each memory's clock gets a buffer of its own beside the pin, fed from the tree net
# $context_clock_levels levels above its leaf, so it leads its registers by about one
# buffer. The write paths pay for that in setup, and the context read gains it. Taken
# straight from the upper net, the pins put 24 tree pins over the clock-path slew limit.
set context_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $context_master} {
    lappend context_memories $inst
  }
}
set buffer_master [[ord::get_db] findMaster $context_clock_buffer]
set index 0
foreach inst $context_memories {
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $context_clock_levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set leaf [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master context_clock_buffer_$index]
  set lead [odb::dbNet_create $block context_clock_$index]
  $buffer setLocation [[$clock_pin getBBox] xMin] [[$clock_pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lead
  $clock_pin disconnect
  $clock_pin connect $lead
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy [[$leaf getFirstOutput] getInst]
    odb::dbNet_destroy $leaf
  }
  puts "[$inst getName] clocked from [$net getName], $level levels above its leaf"
  incr index
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_latency -digits 1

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
