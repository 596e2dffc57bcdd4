# Settings and procedures of the functional ECO, sourced by flow/eco_target.tcl and
# flow/eco_change.tcl, which must copy cones alike.
set eco_prefix eco1
set eco_count 0
set eco_leaf_masters {DFF* SDF* ICG* DHL* DLL* fakeram*}  ;# found by name, never copied or removed
set eco_buffer_pattern BUF*

# Masters of taps, fill and decaps, which the written netlists leave out
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::physical_cells {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  return $masters
}

# REFERENCE NETLIST
# A flat gate-level netlist, one pin a line, as synthesis writes it. Returns a dict of
# instance name to {master pins}, pins being a dict of pin name to net name.
proc read_reference {path} {
  set file [open $path]
  set instances {}
  set current ""
  while {[gets $file line] >= 0} {
    if {$current eq ""} {
      if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> master name]
          && $master ni {module input output wire inout}} {
        set current $name
        set pins {}
      }
    } elseif {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
      dict set pins $pin [string trim [string trimleft [string trim $net] \\]]
    } elseif {[regexp {^\s*\);} $line]} {
      dict set instances $current [list $master $pins]
      set current ""
    }
  }
  close $file
  return $instances
}

# The base function of a cell: its name without drive strength and threshold voltage.
proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}

proc is_leaf_master {master} {
  foreach pattern $::eco_leaf_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc output_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "the reference netlist uses $master_name, which the layout's libraries lack"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# LAYOUT NETS THROUGH BUFFERS
# A net of the layout stands for the net that drives the first cell before it that is not a
# buffer, so that gates behind repair and hold buffers still match the reference.
proc source_net {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match $::eco_buffer_pattern [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
    incr seen
  }
  return $net
}

proc index_loads {} {
  set ::loads_by_source {}
  foreach net [[ord::get_db_block] getNets] {
    set source [source_net $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend ::loads_by_source [$source getName] $iterm
      }
    }
  }
}

# CONE COPY
# Returns the layout net that carries the reference net. Leaves (registers, clock gates,
# memories and ports) are found by name. A gate is reused where the layout has one of the
# same function on the same source nets, else it is created.
proc layout_net {reference_net} {
  if {[dict exists $::net_map $reference_net]} {
    return [dict get $::net_map $reference_net]
  }
  set block [ord::get_db_block]
  if {![dict exists $::reference_drivers $reference_net]} {
    set bterm [$block findBTerm $reference_net]
    if {$bterm eq "NULL"} {
      error "reference net $reference_net has no driver and is no port"
    }
    dict set ::net_map $reference_net [$bterm getNet]
    return [$bterm getNet]
  }
  lassign [dict get $::reference_drivers $reference_net] name pin
  lassign [dict get $::reference $name] master pins
  if {[is_leaf_master $master]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "leaf $name of the reference is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "pin $name/$pin of the layout is unconnected"
    }
    dict set ::net_map $reference_net $net
    return $net
  }
  copy_gate $name
  return [dict get $::net_map $reference_net]
}

proc copy_gate {name} {
  set block [ord::get_db_block]
  lassign [dict get $::reference $name] master pins
  set outputs [output_pins $master]
  set inputs {}
  dict for {pin net} $pins {
    if {$pin ni $outputs} {
      dict set inputs $pin [layout_net $net]
    }
  }

  # Reuse: a layout gate of the same function whose inputs have the same sources
  set match ""
  set first [lindex [dict values $inputs] 0]
  set key [[source_net $first] getName]
  if {[dict exists $::loads_by_source $key]} {
    foreach iterm [dict get $::loads_by_source $key] {
      set candidate [$iterm getInst]
      if {[cell_function [[$candidate getMaster] getName]] ne [cell_function $master]} continue
      set same 1
      dict for {pin net} $inputs {
        set other [$candidate findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL"
            || [[source_net [$other getNet]] getName] ne [[source_net $net] getName]} {
          set same 0
          break
        }
      }
      if {$same} {
        set match $candidate
        break
      }
    }
  }
  if {$match ne ""} {
    foreach pin $outputs {
      dict set ::net_map [dict get $pins $pin] [[$match findITerm $pin] getNet]
    }
    lappend ::reused [$match getName]
    return
  }

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name inst]]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach pin $outputs {
    if {[dict exists $pins $pin]} {
      set net [odb::dbNet_create $block [eco_name net]]
      [$inst findITerm $pin] connect $net
      dict set ::net_map [dict get $pins $pin] $net
    }
  }
  lappend ::added $inst
}

proc eco_name {kind} {
  incr ::eco_count
  return "${::eco_prefix}_${kind}_$::eco_count"
}

# DEAD LOGIC
# A gate whose outputs no longer reach any pin is removed, and so in turn are the gates
# that fed only it. Leaves are never removed.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweep {net} {
  if {$net eq "NULL" || [net_has_loads $net]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_leaf_master [[$driver getMaster] getName]]} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict set ::removed_nets [$output getName] 1
    odb::dbNet_destroy $output
  }
  set input_names [lmap input $inputs {$input getName}]
  foreach name $input_names {
    dict set ::touched_names $name 1
  }
  foreach name $input_names {
    if {![dict exists $::removed_nets $name]} {
      sweep [[ord::get_db_block] findNet $name]
    }
  }
}

# CHANGED POINTS
# One '{instance pin}' a line, each a register input whose logic changed.
proc read_points {path} {
  set points {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      lappend points $line
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in $path: $line"
    }
  }
  close $file
  if {[llength $points] == 0} {
    error "$path names no changed register"
  }
  return $points
}

# THE CHANGE
# points: {instance pin} of each register input whose logic changed. Copies each new cone,
# moves the pin to it and sweeps the old cone. Fills the lists ::added (new instances),
# ::reused, ::removed ({name master}) and ::touched_nets (nets that gained or lost a pin).
proc graft_cones {reference_file points} {
  set block [ord::get_db_block]
  set ::reference [read_reference $reference_file]
  set ::reference_drivers {}
  set outputs_of {}
  dict for {name info} $::reference {
    lassign $info master pins
    if {![dict exists $outputs_of $master]} {
      dict set outputs_of $master [output_pins $master]
    }
    foreach pin [dict get $outputs_of $master] {
      if {[dict exists $pins $pin]} {
        dict set ::reference_drivers [dict get $pins $pin] [list $name $pin]
      }
    }
  }
  set ::net_map {}
  set ::added {}
  set ::reused {}
  set ::removed {}
  set ::touched_names {}
  set ::removed_nets {}
  index_loads

  set old_nets {}
  foreach point $points {
    lassign $point name pin
    lassign [dict get $::reference $name] master pins
    set new_net [layout_net [dict get $pins $pin]]
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq $new_net} {
      error "$name/$pin already carries its new logic"
    }
    $iterm disconnect
    $iterm connect $new_net
    lappend old_nets $old_net
    dict set ::touched_names [$old_net getName] 1
    dict set ::touched_names [$new_net getName] 1
  }
  foreach name [lmap net $old_nets {$net getName}] {
    if {![dict exists $::removed_nets $name]} {
      sweep [$block findNet $name]
    }
  }

  # Nets that gained or lost a pin
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set ::touched_names [[$iterm getNet] getName] 1
      }
    }
  }
  set ::touched_nets {}
  foreach name [lsort [dict keys $::touched_names]] {
    if {![dict exists $::removed_nets $name]} {
      lappend ::touched_nets [$block findNet $name]
    }
  }
}
