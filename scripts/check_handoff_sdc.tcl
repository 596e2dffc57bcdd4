source flow/settings.tcl
source scripts/own_check.tcl

set mode $::env(HANDOFF_MODE)
set key handoff_sdc_$mode
set sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set signoff_dir $::env(SIGNOFF_TIMING)
set pending_file tb/pending
set tolerance 1.0                   ;# ps

# Paths at a port count from the reference register of their budget. The hand-off
# constraints are written by the timer that sign-off uses, which picks the same registers,
# so ports are held to the same tolerance; the two are kept apart in the report.
set port_tolerance $tolerance
proc at_port {path} {
  expr {[string first / [get_full_name [get_property $path startpoint]]] < 0
    || [string first / [get_full_name [get_property $path endpoint]]] < 0}
}
set failures {}

# SIGN-OFF FIGURES
# The worst slack of each path group is the first path of its group in the reports, in ns.
proc report_worst {file} {
  set worst {}
  set group ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*Path Group:\s*(.+?)\s*$} $line -> group]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] && ![dict exists $worst $group]} {
      if {$group eq ""} {
        puts "FAIL $::key: a slack line without a path group in $file"
        exit 1
      }
      dict set worst $group [expr {$slack * 1000.0}]
    }
  }
  if {[dict size $worst] == 0} {
    puts "FAIL $::key: no path group in $file"
    exit 1
  }
  return $worst
}
set signoff_worst [dict create max [report_worst $signoff_dir/setup.rpt] min [report_worst $signoff_dir/hold.rpt]]

# Every endpoint's slack, the least over its path groups, in ps
set signoff_ends {max {} min {}}
set signoff_total {}
foreach line [read_lines $signoff_dir/sta.tsv] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    lassign $fields - side - - slack pin
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff_ends $side $pin] || $slack < [dict get $signoff_ends $side $pin]} {
      dict set signoff_ends $side $pin $slack
    }
  } elseif {[lindex $fields 0] eq "worst"} {
    dict set signoff_total [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
  }
}
foreach side {max min} {
  if {[dict size [dict get $signoff_ends $side]] == 0 || ![dict exists $signoff_total $side]} {
    puts "FAIL $key: $signoff_dir/sta.tsv has no $side slacks"
    exit 1
  }
}

# DESIGN
# Only the hand-off netlist, its parasitics, the kit's slow libraries and the hand-off
# constraints, read as an integrator would.
# Scan shift is read with the copy of the sequential libraries that HANDOFF_SEQ_DIR names,
# without the clock gates' arc condition.
read_slow_libraries [expr {[info exists ::env(HANDOFF_SEQ_DIR)] ? $::env(HANDOFF_SEQ_DIR) : ""}]
read_verilog $netlist
link_design $design

# A warning while the constraints are read means an object or option was lost.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL $key: $sdc does not read: $error"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "reading the constraints: [string trim $line]"
  }
}
puts -nonewline $messages
read_spef $spef

# CLOCKS
foreach clock [all_clocks] {
  puts [format "clock %-8s period %8.1f ps  propagated %s" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_propagated]]
}
if {[llength [all_clocks]] == 0} {
  lappend failures "no clock defined"
}

# CHECK_SETUP
# Every finding fails. The unconstrained endpoints are counted from their list.
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set unconstrained 0
set counting 0
foreach line [split $setup_text \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.?$} $line -> count]} {
    set unconstrained $count
    set counting 1
  } elseif {$counting && [regexp {^\S+$} $line]} {
    if {$counting <= 10} {
      puts "unconstrained endpoint $line"
    }
    incr counting
  } else {
    lappend failures "check_setup: $line"
  }
}
if {$counting > 0 && $counting - 1 != $unconstrained} {
  lappend failures "check_setup counts $unconstrained unconstrained endpoints and lists [expr {$counting - 1}]"
}
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# WORST SLACK BY PATH GROUP
# Each group of either session must be in the other, and agree within the tolerance.
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous {gated clock}}]
puts [format "%-6s %-14s %12s %12s %9s %9s" check group handoff_ps signoff_ps diff_ps limit_ps]
foreach {side check} {max setup min hold} {
  set seen {}
  foreach group $groups {
    if {![sta::is_path_group_name $group]} {
      continue
    }
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set limit [expr {[at_port [lindex $paths 0]] ? $port_tolerance : $tolerance}]
    lappend seen $group
    if {![dict exists $signoff_worst $side $group]} {
      puts [format "%-6s %-14s %12.1f %12s" $check $group $slack -]
      lappend failures "$check group '$group' is not in the sign-off report"
      continue
    }
    set reference [dict get $signoff_worst $side $group]
    set diff [expr {$slack - $reference}]
    puts [format "%-6s %-14s %12.1f %12.1f %9.1f %9.1f" $check $group $slack $reference $diff $limit]
    if {abs($diff) > $limit} {
      lappend failures [format "%s %s worst slack %.1f ps against %.1f ps at sign-off" $check $group $slack $reference]
    }
  }
  foreach group [dict keys [dict get $signoff_worst $side]] {
    if {$group ni $seen} {
      lappend failures "$check group '$group' of the sign-off has no path"
    }
  }
  set worst_path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst_path eq ""} {
    lappend failures "no $check path"
    continue
  }
  set worst [get_property $worst_path slack]
  set limit [expr {[at_port $worst_path] ? $port_tolerance : $tolerance}]
  set reference [dict get $signoff_total $side]
  puts [format "%-6s %-14s %12.1f %12.1f %9.1f %9.1f" $check all $worst $reference [expr {$worst - $reference}] $limit]
  if {abs($worst - $reference) > $limit} {
    lappend failures [format "%s worst slack %.1f ps against %.1f ps at sign-off" $check $worst $reference]
  }
}

# SLACK BY ENDPOINT
# The same endpoints as at sign-off, each within its tolerance, so that every port budget
# and exception is checked and not only the worst path of a group.
foreach {side check} {max setup min hold} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
      dict set ends $pin [list $slack [at_port $path]]
    }
  }
  set reference [dict get $signoff_ends $side]
  set missing 0
  set extra 0
  set apart {}
  set widest {0 0.0 1 0.0}
  dict for {pin row} $ends {
    lassign $row slack at_port
    if {![dict exists $reference $pin]} {
      incr extra
      continue
    }
    set diff [expr {$slack - [dict get $reference $pin]}]
    dict set widest $at_port [expr {max([dict get $widest $at_port], abs($diff))}]
    if {abs($diff) > ($at_port ? $port_tolerance : $tolerance)} {
      lappend apart [list $diff $pin]
    }
  }
  dict for {pin slack} $reference {
    if {![dict exists $ends $pin]} {
      incr missing
      if {$missing <= 10} {
        puts "$check endpoint $pin timed at sign-off only"
      }
    }
  }
  foreach row [lrange [lsort -real -index 0 $apart] 0 4] {
    lassign $row diff pin
    puts [format "%s endpoint %s %+.1f ps from sign-off" $check $pin $diff]
  }
  puts [format "%s endpoints: %d timed, %d at sign-off, %d at sign-off only, %d here only" \
    $check [dict size $ends] [dict size $reference] $missing $extra]
  puts [format "%s endpoints: widest difference %.2f ps between registers, %.2f ps at ports, %d over tolerance" \
    $check [dict get $widest 0] [dict get $widest 1] [llength $apart]]
  if {[llength $apart] > 0} {
    lappend failures "[llength $apart] $check endpoints differ from sign-off by more than their tolerance"
  }
  if {$missing > 0 || $extra > 0} {
    lappend failures "$check endpoints: $missing at sign-off only, $extra here only"
  }
}

# VERDICT
own_verdict $key $failures \
  "[file tail $sdc] alone gives the sign-off slack within $tolerance ps, at ports $port_tolerance ps, no endpoint unconstrained" \
  $pending_file
