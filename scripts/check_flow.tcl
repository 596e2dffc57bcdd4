source flow/settings.tcl

set stage $::env(STAGE)
set pending_file tb/pending
set failures 0
set open 0

# PENDING LIST
# Rows with a key and no colon belong to the project's own checks.
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([A-Za-z_0-9]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc verdict {key ok text} {
  if {$ok} {
    puts "PASS $key: $text"
  } elseif {[dict exists $::pending $key]} {
    puts "OPEN $key: $text ([dict get $::pending $key])"
    incr ::open
  } else {
    puts "FAIL $key: $text"
    incr ::failures
  }
}

read_db $layout_dir/$stage.odb
set block [ord::get_db_block]

# MACROS
# Every macro placed, fixed, inside the core and clear of every other macro.
set core [$block getCoreArea]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend bad "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict flow_macros [expr {[llength $bad] == 0}] \
  "[llength $boxes] macros[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# SUPPLIES
# Every supply pin of every instance on a supply net.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict flow_supplies [expr {$loose == 0}] "$loose unconnected supply pins"

# ROUTING
# Every signal net with two or more pins has wires, once the design is routed.
if {$stage ne "4_place"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict flow_unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

  set count_file $report_dir/${stage}_drc_count.rpt
  set violations ""
  if {[file exists $count_file]} {
    set file [open $count_file]
    regexp {router_violations\s+(\d+)} [read $file] -> violations
    close $file
  }
  if {$violations eq ""} {
    verdict flow_router_drc 0 "no router violation count in $count_file"
  } else {
    verdict flow_router_drc [expr {$violations == 0}] "$violations router violations"
  }
}

# CONSTRAINTS
# Every endpoint constrained, and every name in the constraints found.
read_slow_libraries
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [split [string trim [sta::redirect_string_end]] \n]

# An input port that nothing reads shows as an unconstrained endpoint; the sign-off
# configuration lists those ports as unread inputs, so they are left out here.
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unread [$bterm getName]
  }
}
set unconstrained {}
foreach line $report {
  set name [string trim $line]
  if {$name eq "" || [regexp {unconstrained endpoints\.$} $name] || $name in $unread} {
    continue
  }
  lappend unconstrained $name
}
set text "[llength $unconstrained] unconstrained endpoints or clock faults [lrange $unconstrained 0 9]"
append text ", [llength $unread] unread inputs left out"
verdict flow_constrained [expr {[llength $unconstrained] == 0}] $text

# SLACK
# The stage's own summary at the slow and fast corners.
set summary_file $report_dir/${stage}_timing_summary.rpt
if {![file exists $summary_file]} {
  verdict flow_slack 0 "$summary_file is missing"
} else {
  set file [open $summary_file]
  set rows 0
  foreach line [split [read $file] \n] {
    if {[regexp {^(setup|hold)\s+(\w+)\s+all\s+(-?[\d.]+)} $line -> check corner worst]} {
      incr rows
      verdict flow_${check}_slack [expr {$worst >= 0}] "$corner $worst ps"
    }
  }
  close $file
  if {$rows != 4} {
    verdict flow_slack 0 "$summary_file has $rows of the 4 summary rows"
  }
}

puts "$failures failed, $open open"
exit [expr {$failures > 0}]
