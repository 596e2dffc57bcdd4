source flow/scan_rules.tcl

set dbu [$block getDbUnitsPerMicron]

# RESET STATE
simulate_reset

# TREE ORDER
# A domain's flops are taken in the order of a depth-first walk of its clock tree, so that
# chain neighbours mostly hang from one leaf net and the clock reaches both with almost the
# same delay. At each net the walk goes on with the sink nearest to where it stands: the
# flops of the net as one group, in a nearest-neighbour walk, or a buffer or clock gate
# with the whole of its subtree.
proc tree_child {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([string match ICG* $master] && $pin eq "CLK") || ([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A")} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return NULL
}

# Items are {object x y}; the index of the one nearest to {x y}, and its distance
proc nearest {items x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# The places of the flops under a net, as one list of x y pairs
proc subtree_places {net} {
  global subtree_places
  if {[info exists subtree_places($net)]} {
    return $subtree_places($net)
  }
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend places {*}[$inst getLocation]
    } else {
      set child [tree_child $iterm]
      if {$child ne "NULL"} {
        lappend places {*}[subtree_places $child]
      }
    }
  }
  set subtree_places($net) $places
}

proc nearest_place {places x y} {
  set best -1
  foreach {place_x place_y} $places {
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The nearest-neighbour walk through a leaf leaves stragglers behind. Any stretch of the
# path is turned round where that shortens it, until none does; the first place, where
# the walk came in, stays.
proc shorten_path {path} {
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set before [lindex $path $i-1]
      set first [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set end [lindex $path $j]
        set gain [expr {[distance $before $first] - [distance $before $end]}]
        if {$j < $last} {
          set after [lindex $path $j+1]
          set gain [expr {$gain + [distance $end $after] - [distance $first $after]}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set first [lindex $path $i]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc walk_tree {net x y} {
  global tree_order walked
  if {[info exists walked($net)]} {
    error "clock net [$net getName] is reached twice"
  }
  set walked($net) 1
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst {*}[$inst getLocation]]
      continue
    }
    set child [tree_child $iterm]
    if {$child ne "NULL" && [llength [subtree_places $child]] > 0} {
      lappend children $child
    }
  }

  while {[llength $flops] > 0 || [llength $children] > 0} {
    lassign [nearest $flops $x $y] flop flop_distance
    set child -1
    set index 0
    foreach candidate $children {
      set distance [nearest_place [subtree_places $candidate] $x $y]
      if {$child < 0 || $distance < $child_distance} {
        set child $index
        set child_distance $distance
      }
      incr index
    }
    if {$flop >= 0 && ($child < 0 || $flop_distance <= $child_distance)} {
      set path [list [list "" $x $y]]
      while {[llength $flops] > 0} {
        set flop [lindex [nearest $flops $x $y] 0]
        lassign [lindex $flops $flop] inst x y
        lappend path [lindex $flops $flop]
        set flops [lreplace $flops $flop $flop]
      }
      set path [shorten_path $path]
      foreach place [lrange $path 1 end] {
        lappend tree_order [list [lindex $place 0] $net]
      }
      lassign [lrange [lindex $path end] 1 2] x y
    } else {
      set child_net [lindex $children $child]
      set children [lreplace $children $child $child]
      lassign [walk_tree $child_net $x $y] x y
    }
  }
  list $x $y
}

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
    incr scan_flop_count
  }
}

array unset walked
set domain_order {}
set walked_flops 0
foreach {port count} $scan_chains {
  set bterm [$block findBTerm $port]
  set tree_order {}
  walk_tree [$bterm getNet] {*}[lrange [$bterm getFirstPinLocation] 1 2]
  dict set domain_order $port $tree_order
  incr walked_flops [llength $tree_order]
}
if {$walked_flops != $scan_flop_count} {
  error "the clock trees reach $walked_flops of $scan_flop_count scan flops"
}

# CHAIN TRACE
# The stages that follow a net through buffers and inverters: scan flops by their SI pin,
# and scan outputs.
proc chain_stages {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# The flops of chain i from scan_in[i] to scan_out[i]; a chain that forks, stops, loops or
# reaches another scan output is an error.
proc trace_chain {index} {
  global block scan_flop_count
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $flops] flops"
    }
    set stages [chain_stages $net]
    set next [lsearch -all -inline -index 0 $stages flop]
    set ports [lmap stage [lsearch -all -inline -index 0 $stages port] {lindex $stage 1}]
    if {[llength $next] == 0 && $ports eq [list "scan_out\[$index\]"]} {
      return $flops
    }
    if {[llength $next] != 1 || [llength $ports] > 0} {
      error "chain $index: [llength $next] flops and the ports {$ports} follow net [$net getName]"
    }
    set inst [lindex $next 0 1]
    lappend flops $inst
    if {[llength $flops] > $scan_flop_count} {
      error "chain $index loops at [$inst getName]"
    }
    set net [[$inst findITerm QN] getNet]
  }
}

proc check_chain {index flops} {
  set traced [trace_chain $index]
  if {$traced ne $flops} {
    error "chain $index does not trace through its [llength $flops] flops from scan_in\[$index\] to scan_out\[$index\]"
  }
}

# The pin that takes the last flop's QN to scan_out[i]: the input of the first cell after
# it, or the port itself. A buffer that also drives other logic stays on the old flop.
proc chain_tail {index last} {
  global block
  set pin [list bterm [$block findBTerm "scan_out\[$index\]"]]
  set net [[lindex $pin 1] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      return $pin
    }
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || $readers != 1} {
      return $pin
    }
    set pin [list iterm [$inst findITerm A]]
    set net [[lindex $pin 1] getNet]
  }
}

# LINK FIGURES
# A link joins two neighbours of a chain: under one leaf net, under one clock gate but on
# different leaves, under no gate at all on different leaves, or none of these.
proc link_kind {from to} {
  set from_leaf [[$from findITerm CLK] getNet]
  set to_leaf [[$to findITerm CLK] getNet]
  if {$from_leaf eq $to_leaf} {
    return leaf
  }
  set from_gate [lindex [clock_gates $from_leaf] 0]
  set to_gate [lindex [clock_gates $to_leaf] 0]
  if {$from_gate ne $to_gate} {
    return other
  }
  expr {$from_gate eq "" ? "ungated" : "gate"}
}

proc link_figures {chains} {
  global dbu
  set counts {leaf 0 gate 0 ungated 0 other 0}
  set wire 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      dict incr counts [link_kind $from $to]
      incr wire [distance [$from getLocation] [$to getLocation]]
    }
  }
  set links [expr {max(1, [::tcl::mathop::+ {*}[dict values $counts]])}]
  set text {}
  foreach {kind label} {leaf "share a leaf" gate "share a gate, not a leaf" ungated "ungated, not one leaf" \
      other "neither"} {
    lappend text [format "%d %s (%.1f%%)" [dict get $counts $kind] $label \
      [expr {100.0 * [dict get $counts $kind] / $links}]]
  }
  format "%s, %.2f mm of links" [join $text ", "] [expr {$wire / 1000.0 / $dbu}]
}

# PLACEMENT CHAINS
set chain 0
foreach {port count} $scan_chains {
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set old_chain($index) [trace_chain $index]
    if {[llength $old_chain($index)] == 0} {
      error "chain $index has no flops"
    }
    set head($index) [[[lindex $old_chain($index) 0] findITerm SI] getNet]
    set tail($index) [chain_tail $index [lindex $old_chain($index) end]]
  }
  incr chain $count
}

# CHAINS BY THE TREE
# Each domain's order is cut into its chains with equal counts. A chain's end flop is the
# one that may end it nearest to either end of its part, so that it mostly comes from the
# last leaf and its move adds no long link; a part whose nearer such flop is at its start
# is reversed, since both scan ports of a chain stand side by side. A part with none takes
# the next one that follows it in the order. The parts go to the chains by height, since
# the scan ports of a domain stand in a column at the west edge.
set chain 0
foreach {port count} $scan_chains {
  set remaining [dict get $domain_order $port]
  set total [llength $remaining]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {($part + 1) * $total / $count - $part * $total / $count}]
    set members [lrange $remaining 0 $size-1]
    set position -1
    set reversed 0
    for {set step 0} {$step < $size} {incr step} {
      if {[may_end_chain [lindex $members end-$step 0]]} {
        set position [expr {$size - 1 - $step}]
        break
      }
      if {[may_end_chain [lindex $members $step 0]]} {
        set members [lreverse $members]
        set position [expr {$size - 1 - $step}]
        set reversed 1
        break
      }
    }
    if {$position >= 0} {
      set last_leaf [lindex $members end 1]
      set remaining [lrange $remaining $size end]
      set note [list $step [expr {$reversed ? "from its start, reversed" : "back"}]]
    } else {
      for {set ahead $size} {$ahead < [llength $remaining]} {incr ahead} {
        if {[may_end_chain [lindex $remaining $ahead 0]]} {
          break
        }
      }
      if {$ahead < [llength $remaining]} {
        set members [lrange $remaining 0 $size-2]
        set last_leaf [lindex $members end 1]
        lappend members [lindex $remaining $ahead]
        set remaining [lreplace $remaining $ahead $ahead]
        set remaining [lrange $remaining $size-1 end]
        set note [list [expr {$ahead - $size + 1}] "ahead, from the next part"]
      } else {
        # The domain's last part has no such flop after it: one is taken from the end of
        # the parts before it, which keep one of theirs, and the count moves by one.
        set borrowed ""
        for {set back [expr {[llength $parts] - 1}]} {$back >= 0 && $borrowed eq ""} {incr back -1} {
          set flops [lindex $parts $back 0]
          for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
            if {[may_end_chain [lindex $flops $index]]} {
              set borrowed [lindex $flops $index]
              lset parts $back 0 [lreplace $flops $index $index]
              break
            }
          }
        }
        if {$borrowed eq ""} {
          error "no flop that is known after reset and may end a chain is left for part $part of $port"
        }
        set members $remaining
        set last_leaf [lindex $members end 1]
        lappend members [list $borrowed [[$borrowed findITerm CLK] getNet]]
        set remaining {}
        set note [list [expr {[llength [lindex $parts $back+1 0]] - $index}] "back, from part [expr {$back + 1}]"]
      }
      set position [expr {[llength $members] - 1}]
    }
    set end [lindex $members $position]
    set members [linsert [lreplace $members $position $position] end $end]
    lappend note [expr {[lindex $end 1] eq $last_leaf ? "the last leaf" : "another leaf"}]
    set height [expr {[lindex [[lindex $members 0 0] getLocation] 1] + [lindex [[lindex $members end 0] getLocation] 1]}]
    lappend parts [list [lmap member $members {lindex $member 0}] $height $note]
  }

  set parts [lsort -integer -index 1 $parts]
  set indices {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    lappend indices [list $index [lindex [pin_place "scan_in\[$index\]"] 1]]
  }
  set indices [lsort -integer -index 1 $indices]
  foreach part $parts index_place $indices {
    set index [lindex $index_place 0]
    set new_chain($index) [lindex $part 0]
    set end_note($index) [lindex $part 2]
  }

  # REWIRING
  set old_nets {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    foreach inst $old_chain($index) {
      lappend old_nets [[[$inst findITerm SI] getNet] getName]
    }
  }
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set net $head($index)
    foreach inst $new_chain($index) {
      connect_input $inst SI $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    lassign $tail($index) kind pin
    lappend old_nets [[$pin getNet] getName]
    if {$kind eq "iterm"} {
      $pin disconnect
    }
    $pin connect $net
  }

  # A buffer that only fed a scan input or the old tail goes, with any buffer before it
  # that nothing else reads.
  set removed [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unread $net
    }
  }
  set removed [expr {$removed - [llength [$block getInsts]]}]

  # CHECK AND FIGURES
  set lengths {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    check_chain $index $new_chain($index)
    lappend lengths [llength $new_chain($index)]
  }
  puts "Domain $port: $count chains, $total flops, lengths [join [lsort -unique -integer $lengths] { and }], $removed buffers removed"
  set old_chains {}
  set new_chains {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    lappend old_chains $old_chain($index)
    lappend new_chains $new_chain($index)
  }
  puts "  placement order: [link_figures $old_chains]"
  puts "  tree order:      [link_figures $new_chains]"
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set first [lindex $new_chain($index) 0]
    set last [lindex $new_chain($index) end]
    lassign $end_note($index) steps where leaf
    puts [format "  Chain %2d: %d flops, %.1f um from scan_in, ends on %s, %d %s, in %s, %.1f um from scan_out" \
      $index [llength $new_chain($index)] \
      [expr {double([distance [pin_place "scan_in\[$index\]"] [$first getLocation]]) / $dbu}] \
      [$last getName] $steps $where $leaf \
      [expr {double([distance [pin_place "scan_out\[$index\]"] [$last getLocation]]) / $dbu}]]
  }
  incr chain $count
}
