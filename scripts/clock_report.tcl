source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set sdc [file join [file dirname $sdc_func] ${design}_$mode.sdc]
if {![file exists $sdc]} {
  error "no constraints for mode $mode: $sdc"
}
# The reference extraction, which equals sign-off's (flow/reference_spef.tcl).
set spef $layout_dir/${stage}_reference.spef
read_db $layout_dir/$stage.odb
read_corner_libraries $corner
set ::clock_tree_built 1
read_corner_parasitics $corner $spef
read_sdc $sdc
read_corner_parasitics $corner $spef

set block [ord::get_db_block]

# CLOCK-PATH SLEW LIMIT
# The limit is the smallest set_max_transition -clock_path in the mode's constraint folder.
set slew_limit ""
foreach path [glob [file join [file dirname $sdc] *.sdc]] {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          if {$slew_limit eq "" || $word < $slew_limit} {
            set slew_limit $word
          }
          break
        }
      }
    }
  }
  close $file
}

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates to the registers' and
# macros' clock pins. Every pin on the way is a pin of the tree.
proc clock_network {port} {
  set tree_pins {}
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $name
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        lappend sinks $name
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $tree_pins $sinks
}

proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $values 0] $mean [lindex $values end]
}

set report_file $report_dir/clock_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "corner $corner, mode $mode, $stage, parasitics from the reference extraction"
puts $report [format "clock-path slew limit: %s" \
  [expr {$slew_limit eq "" ? "none in the SDC" : "$slew_limit ps from the SDC"}]]
set over 0
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [clock_network $port] tree_pins sinks

  # Latency of the rising edge, midway between early and late, at registers and macros.
  set registers {}
  set macros {}
  foreach name $sinks {
    set pin [get_pins $name]
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  lassign [stats $registers] early mean late
  puts $report ""
  puts $report "clock [get_name $clock] from $port"
  puts $report [format "  registers        %6d" [llength $registers]]
  puts $report [format "  insertion delay  %6.1f min %6.1f mean %6.1f max ps" $early $mean $late]
  puts $report [format "  spread           %6.1f ps" [expr {$late - $early}]]
  if {[llength $macros] > 0} {
    lassign [stats $macros] macro_early macro_mean macro_late
    puts $report [format "  macros           %6d at %6.1f min %6.1f mean %6.1f max ps" \
      [llength $macros] $macro_early $macro_mean $macro_late]
  }

  # Slew at every pin of the tree, late, worst of both edges.
  set worst 0.0
  set worst_pin ""
  set pins_over {}
  foreach name $tree_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      lappend pins_over $name
    }
  }
  set sink_worst 0.0
  set sink_worst_pin ""
  foreach name $sinks {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $sink_worst} {
      set sink_worst $slew
      set sink_worst_pin $name
    }
  }
  puts $report [format "  tree pins        %6d, worst slew %.1f ps at %s" [llength $tree_pins] $worst $worst_pin]
  puts $report [format "  clock pins       %6d, worst slew %.1f ps at %s" [llength $sinks] $sink_worst $sink_worst_pin]
  if {$slew_limit ne ""} {
    puts $report [format "  over the limit   %6d %s" [llength $pins_over] [lrange $pins_over 0 9]]
    incr over [llength $pins_over]
  }
}

# Skew between registers joined by a path, with CRPR and uncertainty, as the timer sees it.
puts $report ""
with_output_to_variable skew {report_clock_skew -digits 1}
puts $report $skew
close $report
puts [exec cat $report_file]

if {$slew_limit eq ""} {
  puts "FAIL: no clock-path slew limit in [file dirname $sdc]"
  exit 1
}
if {$over > 0} {
  puts "FAIL: $over clock tree pins over the SDC's clock-path slew limit at $corner in $mode mode"
  exit 1
}
