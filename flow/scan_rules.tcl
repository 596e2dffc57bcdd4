# RESET STATE
# The netlist is simulated in three values, with the reset ports asserted, scan_en low and
# every other input and every flop unknown, for as many clock edges as the shortest core
# reset has. A flop that then holds 0 or 1 is known after reset. Values are 0 low, 1
# unknown and 2 high, so AND is min, OR is max and NOT is 2 - v.
set reset_ports {core_rst_n 0 hresetn 0}  ;# port and asserted level
set reset_cycles 8

namespace eval cell_function {}

# A Liberty function becomes a procedure of the cell's input pins.
proc function_body {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!*&+|^'()]} $text]
  if {[join $tokens ""] ne [string map {" " ""} $text]} {
    error "cannot read the function '$text'"
  }
  set ::function_tokens $tokens
  set ::function_pins {}
  set body [function_sum]
  if {[llength $::function_tokens] > 0} {
    error "cannot read the function '$text'"
  }
  return [list $::function_pins $body]
}

proc function_token {} {
  set ::function_tokens [lassign $::function_tokens token]
  return $token
}

proc function_sum {} {
  set terms [list [function_product]]
  while {[lindex $::function_tokens 0] in {+ |}} {
    function_token
    lappend terms [function_product]
  }
  expr {[llength $terms] == 1 ? [lindex $terms 0] : "max([join $terms ,])"}
}

proc function_product {} {
  set factors [list [function_xor]]
  while {[lindex $::function_tokens 0] ni {+ | ) ""}} {
    if {[lindex $::function_tokens 0] in {* &}} {
      function_token
    }
    lappend factors [function_xor]
  }
  expr {[llength $factors] == 1 ? [lindex $factors 0] : "min([join $factors ,])"}
}

proc function_xor {} {
  set left [function_factor]
  while {[lindex $::function_tokens 0] eq "^"} {
    function_token
    set right [function_factor]
    set left "max(min($left,2-$right),min(2-$left,$right))"
  }
  return $left
}

proc function_factor {} {
  set token [function_token]
  if {$token eq "!"} {
    set factor "(2-[function_factor])"
  } elseif {$token eq "("} {
    set factor "([function_sum])"
    if {[function_token] ne ")"} {
      error "unbalanced function"
    }
  } elseif {$token in {0 1}} {
    set factor [expr {2 * $token}]
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    if {$token ni $::function_pins} {
      lappend ::function_pins $token
    }
    set factor "\$$token"
  } else {
    error "unexpected '$token' in a function"
  }
  while {[lindex $::function_tokens 0] eq "'"} {
    function_token
    set factor "(2-$factor)"
  }
  return $factor
}

proc cell_outputs {master} {
  global cell_outputs
  if {[info exists cell_outputs($master)]} {
    return $cell_outputs($master)
  }
  set outputs {}
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL" && $cell ne ""} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set function [$port function]
      if {$function ne ""} {
        lassign [function_body $function] pins body
        set name cell_function::$master.[$port bus_name]
        proc $name $pins "expr {$body}"
        lappend outputs [$port bus_name] $name $pins
      }
    }
    $ports finish
  }
  set cell_outputs($master) $outputs
  return $outputs
}

# The clock gates between a flop and its clock port
proc clock_gates {net} {
  global clock_gates
  if {[info exists clock_gates($net)]} {
    return $clock_gates($net)
  }
  set gates {}
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [concat [list $inst] [clock_gates [[$inst findITerm CLK] getNet]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set gates [clock_gates [[$inst findITerm A] getNet]]
    }
  }
  set clock_gates($net) $gates
  return $gates
}

proc net_value {net} {
  global value
  expr {[info exists value($net)] ? $value($net) : 1}
}

# Gates are evaluated again from each net whose value changed until nothing changes.
proc settle {queue} {
  global value readers gates
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![info exists readers($net)]} {
      continue
    }
    foreach gate $readers($net) {
      foreach {function inputs output} $gates($gate) {
        set result [$function {*}[lmap input $inputs {net_value $input}]]
        if {$result != [net_value $output]} {
          set value($output) $result
          lappend queue $output
        }
      }
    }
  }
}

# Fills flop_state with each scan flop's value after reset.
proc simulate_reset {} {
  global block scan_enable reset_ports reset_cycles value readers gates flop_state flop_pins
  array unset value
  array unset readers
  array unset gates
  array unset flop_state
  array unset flop_pins
  set gate_count 0
  set flop_list {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* $master]} {
      set pins {}
      foreach pin {D SE SI QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
      }
      set enables {}
      foreach gate [clock_gates [[$inst findITerm CLK] getNet]] {
        lappend enables [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet]
      }
      dict set pins enables $enables
      set flop_state($inst) 1
      set flop_pins($inst) $pins
      lappend flop_list $inst
      continue
    }
    set evaluations {}
    foreach {pin function inputs} [cell_outputs $master] {
      set output [[$inst findITerm $pin] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set input_nets {}
      foreach input $inputs {
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
          error "input $input of [$inst getName] is open"
        }
        lappend input_nets $net
      }
      lappend evaluations $function $input_nets $output
    }
    if {[llength $evaluations] == 0} {
      continue
    }
    set gates($gate_count) $evaluations
    foreach {function input_nets output} $evaluations {
      foreach net [lsort -unique $input_nets] {
        lappend readers($net) $gate_count
      }
    }
    incr gate_count
  }

  set queue {}
  foreach {port level} [list {*}$reset_ports $scan_enable 0] {
    set net [[$block findBTerm $port] getNet]
    set value($net) [expr {2 * $level}]
    lappend queue $net
  }
  # Constant cells have no inputs, so each gate is evaluated once to start.
  for {set gate 0} {$gate < $gate_count} {incr gate} {
    foreach {function inputs output} $gates($gate) {
      set value($output) [$function {*}[lmap input $inputs {net_value $input}]]
      lappend queue $output
    }
  }
  settle $queue

  # A flop takes D while scan_en is low. An unknown clock enable leaves it known only where
  # D equals the value that it holds. Values only go from unknown to known here, so a known
  # flop is not evaluated again.
  for {set cycle 1} {$cycle <= $reset_cycles} {incr cycle} {
    set changed {}
    foreach inst $flop_list {
      set state $flop_state($inst)
      if {$state != 1} {
        continue
      }
      set pins $flop_pins($inst)
      set scan [net_value [dict get $pins SE]]
      set data [net_value [dict get $pins D]]
      set shift [net_value [dict get $pins SI]]
      set next [expr {$scan == 0 ? $data : ($scan == 2 ? $shift : ($data == $shift ? $data : 1))}]
      set enable 2
      foreach {functional test} [dict get $pins enables] {
        set enable [expr {min($enable, max([net_value $functional], [net_value $test]))}]
      }
      if {$enable == 0 || ($enable == 1 && $next != $state)} {
        set next $state
      }
      if {$next != $state} {
        lappend changed $inst $next
      }
    }
    set queue {}
    foreach {inst next} $changed {
      set flop_state($inst) $next
      set net [dict get $flop_pins($inst) QN]
      if {$net ne "NULL"} {
        set value($net) [expr {2 - $next}]
        lappend queue $net
      }
    }
    settle $queue
  }
  set known [llength [lsearch -all -not -exact [lmap inst $flop_list {set flop_state($inst)}] 1]]
  puts "Flops known after reset: $known of [llength $flop_list]"
}

# CHAIN END
# Each chain ends on a flop that is known after reset, so that scan_out is known in the
# functional mode too. A chain must not end on the first stage of a synchronizer, whose
# output would then reach a scan output, nor on a flop that drives a port. Once the ports
# have buffers, a flop drives a port through them; the scan outputs do not count, since
# the chains themselves reach them.
proc drives_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        && [drives_port [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc chain_end_unsafe {inst} {
  expr {[string match $::sync_first_stage [$inst getName]] || [drives_port [[$inst findITerm QN] getNet]]}
}

proc may_end_chain {inst} {
  expr {$::flop_state($inst) != 1 && ![chain_end_unsafe $inst]}
}

# PLACES
# A place is {x y} or {flop x y}.
proc distance {from to} {
  expr {abs([lindex $from end-1] - [lindex $to end-1]) + abs([lindex $from end] - [lindex $to end])}
}

proc pin_place {name} {
  lrange [[$::block findBTerm $name] getFirstPinLocation] 1 2
}

# REWIRING
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(TIE|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
