source flow/scan_rules.tcl

# CLOCK DOMAIN OF EACH SCAN FLOP
# A flop's clock is traced back through clock gates and buffers to its clock port.
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    }
    if {$input ne ""} {
      set port [clock_port [[$inst findITerm $input] getNet]]
    }
  }
  set clock_ports($net) $port
  return $port
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $inst $x $y]
}

# RESET STATE
simulate_reset

# CHAIN ORDER
# A domain's flops are cut by height into bands of equal count, one chain a band from the
# bottom, next to the chain's scan ports. A chain runs east and back west through its band
# in an even number of strips, so both of its ends are on the west side.
proc chain_order {flops strips} {
  set flops [lsort -integer -index 2 $flops]
  set size [expr {([llength $flops] + $strips - 1) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    foreach flop $part {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# CHAIN END
# Of the flops of its clock domain that may end a chain, the one that adds the least wire
# when moved to the end is taken, also from another chain of the domain, since a band may
# have none.
# Orders are lists of places (scan_in, flops, scan_out). The move to the end of chain
# 'to' is priced for every flop that may end a chain.
proc chain_end {places_name to ends} {
  upvar $places_name places
  set end [lindex $places($to) end-1]
  set pin [lindex $places($to) end]
  set best {}
  foreach from [array names places] {
    set place_list $places($from)
    set last [expr {[llength $place_list] - 2}]
    for {set i 1} {$i <= $last} {incr i} {
      lassign [lindex $place_list $i] inst
      if {![may_end_chain $inst] || $inst in $ends} {
        continue
      }
      if {$from == $to && $i == $last} {
        set added 0
      } else {
        lassign [lrange $place_list $i-1 $i+1] previous place next
        set added [expr {[distance $previous $next] - [distance $previous $place] - [distance $place $next]
          + [distance $end $place] + [distance $place $pin] - [distance $end $pin]}]
      }
      if {[llength $best] == 0 || $added < [lindex $best 2]} {
        set best [list $from $i $added]
      }
    }
  }
  return $best
}

set chain 0
foreach {port count} $scan_chains {
  set flops [lsort -integer -index 2 [dict get $domain_flops $port]]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  array unset places
  for {set band 0} {$band < $count} {incr band} {
    set order [chain_order [lrange $flops [expr {$band * $size}] \
      [expr {($band + 1) * $size - 1}]] $chain_strips]
    set index [expr {$chain + $band}]
    set places($index) [concat [list [pin_place "scan_in\[$index\]"]] \
      [lmap inst $order {list $inst {*}[$inst getLocation]}] [list [pin_place "scan_out\[$index\]"]]]
  }

  set old_ends {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    lappend old_ends [lindex $places($index) end-1 0]
  }
  set ends {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    set old_last [lindex $old_ends $index-$chain]
    set end [chain_end places $index $ends]
    if {[llength $end] == 0} {
      error "chain $index has no flop that is known after reset and may end it"
    }
    lassign $end from position added
    set place [lindex $places($from) $position]
    set places($from) [lreplace $places($from) $position $position]
    set places($index) [linsert $places($index) end-1 $place]
    set last [lindex $place 0]
    lappend ends $last
    set pin [lindex $places($index) end]
    puts [format "Chain %d ends on %s instead of %s, %.1f um from it, %.1f um from the pin against %.1f um, %.1f um more wire%s" \
      $index [$last getName] [$old_last getName] \
      [expr {double([distance $place [$old_last getLocation]]) / $dbu}] \
      [expr {double([distance $place $pin]) / $dbu}] [expr {double([distance [$old_last getLocation] $pin]) / $dbu}] \
      [expr {double($added) / $dbu}] [expr {$from == $index ? "" : ", taken from chain $from"}]]
  }

  for {set band 0} {$band < $count} {incr band} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set order [lmap place [lrange $places($chain) 1 end-1] {lindex $place 0}]
    foreach inst $order {
      connect_input $inst SI $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The scan output was tied low until now; the tie and any buffer after it go once
    # nothing else reads them.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out connect $net
    remove_unread $old_net
    puts "Chain $chain on $port: [llength $order] flops"
    incr chain
  }
}

set tie_low [$block findNet scan_tie_low]
if {$tie_low ne "NULL" && [llength [$tie_low getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_low
}
