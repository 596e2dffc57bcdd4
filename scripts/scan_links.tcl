source flow/settings.tcl

set layout $::env(LAYOUT)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set sdc [file join [file dirname $sdc_func] ${design}_$mode.sdc]
if {$mode ni {func shift} || ![file exists $sdc]} {
  error "no constraints for mode $mode: $sdc"
}
foreach name {final.odb final.spef} {
  if {![file exists $layout/$name]} {
    error "$layout/$name is missing"
  }
}

read_db $layout/final.odb
set block [ord::get_db_block]

# CHAIN STAGES
# The own checks' chain tracer. Only the scan outputs among the ports that it finds end a
# chain here.
source [file join [file dirname [info script]] scan_trace.tcl]

proc chain_stages {net} {
  lmap stage [next_stages $net] {
    if {[lindex $stage 0] eq "port" && ![string match {scan_out\[*\]} [lindex $stage 1]]} {
      continue
    }
    set stage
  }
}

# CHAINS
# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set links {}
set port_buffers {in 0 out 0}
set on_chain {}
set chain 0
foreach {clock_port count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "chain $chain: port scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set from "scan_in\[$chain\]"
    set position 0
    while {1} {
      set stages [chain_stages $net]
      if {[llength $stages] != 1} {
        error "chain $chain: [llength $stages] scan inputs or scan outputs follow $from (net [$net getName])"
      }
      lassign [lindex $stages 0] kind target inverted cells
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          error "chain $chain: $from reaches $target"
        }
        dict incr port_buffers out [llength $cells]
        break
      }
      set name [$target getName]
      if {[dict exists $on_chain $name]} {
        error "chain $chain: [$target getName] is reached twice"
      }
      dict set on_chain $name $chain
      if {$position == 0} {
        dict incr port_buffers in [llength $cells]
      } else {
        lappend links [list $chain $position $from $name $cells]
      }
      incr position
      set output [$target findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "chain $chain: $name has no QN net"
      }
      set net [$output getNet]
      set from $name
    }
    puts [format "chain %2d on %-8s %5d flops" $chain $clock_port $position]
    incr chain
  }
}
set chain_count $chain
if {[dict size $on_chain] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}

# LIBRARIES
# The clock gates' clock arc carries a condition that the timer reads as no clock edge
# while the test enable is high. A copy of the sequential libraries without it is read, as
# sign-off reads them, or in scan shift every register behind a gate would be unclocked.
set library_dir $layout_dir/liberty_$corner
file mkdir $library_dir
foreach lib [corner_libraries $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
      error "no clock gate condition found in $lib"
    }
    set lib $library_dir/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# PARASITICS AND CONSTRAINTS
# The extraction is read again after the constraints, as in the flow's reports, since a
# load that the constraints set is otherwise timed wrongly.
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $layout/final.spef

# PIN TIMING
proc pin {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "pin $name is missing"
  }
  return $found
}

proc timed {name property} {
  set value [get_property [pin $name] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$property at $name is not timed ($value)"
  }
  return $value
}

# CLOCK TREE PATHS
# The port's name comes first, then the cells down to the net.
set tree_paths {}
set clock_masters {}
proc tree_path {net} {
  global tree_paths clock_masters
  set name [$net getName]
  if {[dict exists $tree_paths $name]} {
    return [dict get $tree_paths $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set tree_paths $name [list [$bterm getName]]
      return [list [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    BUF* - INV* {set input A}
    ICG* {set input CLK}
    default {
      error "clock net $name is driven by [$inst getName] ($master), not a buffer, inverter or clock gate"
    }
  }
  set input_term [$inst findITerm $input]
  if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
    error "clock cell [$inst getName] has no net on $input"
  }
  set path [concat [tree_path [$input_term getNet]] [list [$inst getName]]]
  dict set clock_masters [$inst getName] $master
  dict set tree_paths $name $path
  return $path
}

proc nearest_gate {path} {
  foreach cell [lreverse [lrange $path 1 end]] {
    if {[string match ICG* [dict get $::clock_masters $cell]]} {
      return $cell
    }
  }
  return ""
}

# The gate a copy was made from, so that copies of one gate can be told apart from
# different gates. A copy's name is the original's with clone_N_ in front and the
# hierarchy's dots and brackets turned into underscores.
proc gate_family {gate} {
  regsub {^clone_[0-9]+_} $gate "" gate
  string map {. _ \\ "" [ _ ] _} $gate
}

proc output_pin {cell} {
  if {[string match ICG* [dict get $::clock_masters $cell]]} {
    return $cell/GCLK
  }
  return $cell/Y
}

# FLOPS
set flops {}
dict for {name chain} $on_chain {
  set inst [$block findInst $name]
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "$name has no clock net"
  }
  set leaf [$clock_term getNet]
  set path [tree_path $leaf]
  dict set flops $name [dict create \
    leaf [$leaf getName] path $path gate [nearest_gate $path] \
    early [timed $name/CLK arrival_min_rise] late [timed $name/CLK arrival_max_rise]]
}

# LINKS
# The slack without the link's hold buffers is an estimate: the timed slack less the
# buffers' early delay, edge by edge, with the wires and the other loads left as now.
set common_credit {}
set rows {}
foreach link $links {
  lassign $link chain position launch capture cells
  set launch_flop [dict get $flops $launch]
  set capture_flop [dict get $flops $capture]
  set launch_path [dict get $launch_flop path]
  set capture_path [dict get $capture_flop path]

  # Common point
  set common 0
  while {$common < [llength $launch_path] && $common < [llength $capture_path]
         && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  set launch_depth [expr {[llength $launch_path] - $common}]
  set capture_depth [expr {[llength $capture_path] - $common}]
  if {$common == 0} {
    set common_point ""
    set credit 0.0
  } elseif {$common == 1} {
    set common_point [lindex $launch_path 0]
    set credit 0.0
  } else {
    set common_point [lindex $launch_path [expr {$common - 1}]]
    if {![dict exists $common_credit $common_point]} {
      set common_pin [output_pin $common_point]
      dict set common_credit $common_point \
        [expr {[timed $common_pin arrival_max_rise] - [timed $common_pin arrival_min_rise]}]
    }
    set credit [dict get $common_credit $common_point]
  }

  # Sharing class
  set share_leaf [expr {[dict get $launch_flop leaf] eq [dict get $capture_flop leaf]}]
  set launch_gate [dict get $launch_flop gate]
  set share_gate [expr {$launch_gate ne "" && $launch_gate eq [dict get $capture_flop gate]}]
  set class [expr {$share_leaf ? "leaf" : ($share_gate ? "gate" : "neither")}]
  set capture_gate [dict get $capture_flop gate]
  set gate_copies [expr {!$share_gate && $launch_gate ne "" && $capture_gate ne ""
                         && [gate_family $launch_gate] eq [gate_family $capture_gate]}]

  # Skew
  set launch_early [dict get $launch_flop early]
  set launch_late [dict get $launch_flop late]
  set capture_early [dict get $capture_flop early]
  set capture_late [dict get $capture_flop late]
  set skew_timed [expr {$capture_late - $launch_early}]
  set skew [expr {$skew_timed - $credit}]
  set nominal_skew [expr {($capture_late + $capture_early - $launch_late - $launch_early) / 2}]

  # Hold slack
  set slack_rise [timed $capture/SI slack_min_rise]
  set slack_fall [timed $capture/SI slack_min_fall]
  set slack [expr {min($slack_rise, $slack_fall)}]

  # Runs of hold buffers on the link, each timed from its first buffer's input to the
  # input of the stage after it, on the edge that reaches the scan input's rise or fall.
  set hold_buffers 0
  set delay_rise 0.0
  set delay_fall 0.0
  set run_start ""
  set count [llength $cells]
  for {set index 0} {$index <= $count} {incr index} {
    set name [expr {$index < $count ? [[lindex $cells $index] getName] : ""}]
    if {[string match hold* $name]} {
      incr hold_buffers
      if {$run_start eq ""} {
        set run_start $name/A
      }
      continue
    }
    if {$run_start eq ""} {
      continue
    }
    set run_end [expr {$name eq "" ? "$capture/SI" : "$name/A"}]
    set inversions 0
    foreach cell [lrange $cells $index end] {
      if {[string match INV* [[$cell getMaster] getName]]} {
        incr inversions
      }
    }
    foreach edge {rise fall} opposite {fall rise} {
      set source [expr {$inversions % 2 ? $opposite : $edge}]
      set delay_$edge [expr {[set delay_$edge] + [timed $run_end arrival_min_$source]
                             - [timed $run_start arrival_min_$source]}]
    }
    set run_start ""
  }
  set hold_delay [expr {$hold_buffers == 0 ? 0.0 : min($delay_rise, $delay_fall)}]
  set estimate [expr {min($slack_rise - $delay_rise, $slack_fall - $delay_fall)}]

  lappend rows [dict create chain $chain position $position launch $launch capture $capture \
    launch_early $launch_early launch_late $launch_late \
    capture_early $capture_early capture_late $capture_late \
    skew_timed $skew_timed credit $credit skew $skew nominal_skew $nominal_skew \
    slack $slack hold_buffers $hold_buffers other_cells [expr {$count - $hold_buffers}] hold_delay $hold_delay \
    estimate $estimate common_point $common_point \
    launch_depth $launch_depth capture_depth $capture_depth \
    launch_uncommon [join [lrange $launch_path $common end] ,] \
    capture_uncommon [join [lrange $capture_path $common end] ,] \
    launch_leaf [dict get $launch_flop leaf] capture_leaf [dict get $capture_flop leaf] \
    launch_gate $launch_gate capture_gate $capture_gate gate_copies $gate_copies \
    share_leaf $share_leaf share_gate $share_gate class $class \
    across_clocks [expr {$common == 0}]]
}

# SUMMARY PROCEDURES
proc stats {values} {
  if {[llength $values] == 0} {
    return "     -"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "min %7.1f  mean %7.1f  max %7.1f" [lindex $values 0] $mean [lindex $values end]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc histogram {values width {marks {}}} {
  set counts {}
  set marked {}
  foreach value $values mark $marks {
    set bin [expr {int(floor($value / double($width)))}]
    dict incr counts $bin
    dict incr marked $bin [expr {$mark ne "" && $mark}]
  }
  foreach bin [lsort -integer [dict keys $counts]] {
    set line [format "      %7.1f to %7.1f  %6d" [expr {$bin * $width}] [expr {($bin + 1) * $width}] \
      [dict get $counts $bin]]
    if {[llength $marks] > 0} {
      append line [format "  %6d" [dict get $marked $bin]]
    }
    puts $line
  }
}

proc column {rows key} {
  lmap row $rows {dict get $row $key}
}

# LINK SUMMARY
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts ""
puts "SCAN LINKS, corner $corner, mode $mode, $layout"
puts "Times in ps. Clock arrivals of the rising edge. Skew is the capture flop's late arrival"
puts "less the launch flop's early arrival, less the pessimism credit at the common point, as"
puts "the hold check sees it. The slack without hold buffers is an estimate."
puts [format "scan flops %d, chains %d, flop-to-flop links %d" $scan_flops $chain_count [llength $links]]
puts [format "buffers and inverters between scan_in and the first flop %d, between the last flop and scan_out %d" \
  [dict get $port_buffers in] [dict get $port_buffers out]]
puts [format "hold buffers on links %d of %d cells named hold*" \
  [tcl::mathop::+ 0 {*}[column $rows hold_buffers]] $hold_cells]
puts [format "links across clocks %d" [tcl::mathop::+ 0 {*}[column $rows across_clocks]]]

set class_names {leaf "same leaf net" gate "same clock gate, other leaf" neither "neither leaf nor gate"}
dict for {class title} $class_names {
  set members [lmap row $rows {if {[dict get $row class] ne $class} continue; set row}]
  puts ""
  puts [format "%s: %d links" [string toupper $title] [llength $members]]
  if {[llength $members] == 0} {
    continue
  }
  set hold_counts [column $members hold_buffers]
  set buffered [llength [lsearch -all -not $hold_counts 0]]
  set estimates [column $members estimate]
  set slacks [column $members slack]
  puts [format "  links with hold buffers     %6d (%.1f%%)" $buffered [expr {100.0 * $buffered / [llength $members]}]]
  puts [format "  hold buffers                %6d, mean %.2f a link, max %d" [tcl::mathop::+ {*}$hold_counts] \
    [mean $hold_counts] [tcl::mathfunc::max {*}$hold_counts]]
  puts [format "  other buffers and inverters %6d" [tcl::mathop::+ {*}[column $members other_cells]]]
  puts "  hold buffer delay           [stats [lmap row $members {if {[dict get $row hold_buffers] == 0} continue; dict get $row hold_delay}]]"
  set copies_members [lmap row $members {if {![dict get $row gate_copies]} continue; set row}]
  if {[llength $copies_members] > 0} {
    puts [format "  under two copies of one gate %5d, with hold buffers %d" [llength $copies_members] \
      [llength [lsearch -all -not [column $copies_members hold_buffers] 0]]]
  }
  puts "  hold slack now              [stats $slacks]"
  puts [format "  slack without hold buffers  %s, estimated\n    under 0 ps %6d, under 8 ps %6d" [stats $estimates] \
    [llength [lmap value $estimates {if {$value >= 0} continue; set value}]] \
    [llength [lmap value $estimates {if {$value >= 8} continue; set value}]]]
  puts "  skew as timed               [stats [column $members skew_timed]]"
  puts "  pessimism credit            [stats [column $members credit]]"
  puts "  skew                        [stats [column $members skew]]"
  puts "  skew without derates        [stats [column $members nominal_skew]]"
  puts "  skew distribution, 5 ps bins:       links  with hold buffers"
  histogram [column $members skew] 5 [lmap count $hold_counts {expr {$count > 0}}]
  puts "  uncommon depth, cells after the common point:  depth  launch  capture"
  set depths {}
  foreach row $members {
    dict incr depths [dict get $row launch_depth]
    dict incr depths [dict get $row capture_depth]
  }
  foreach depth [lsort -integer [dict keys $depths]] {
    set launch_count [llength [lsearch -all -exact [column $members launch_depth] $depth]]
    set capture_count [llength [lsearch -all -exact [column $members capture_depth] $depth]]
    puts [format "      %44d  %6d  %7d" $depth $launch_count $capture_count]
  }
  puts [format "      %44s  %6.2f  %7.2f" mean [mean [column $members launch_depth]] \
    [mean [column $members capture_depth]]]
}

# INSERTION DELAY
set register_arrival {}
puts ""
puts "INSERTION DELAY, rising edge, register clock pins"
foreach clock {core_clk hclk} {
  set early {}
  set late {}
  foreach clock_pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $clock_pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [timed $name arrival_max_rise]
    lappend late $arrival
    lappend early [timed $name arrival_min_rise]
    dict set register_arrival [$inst getName]/[file tail $name] $arrival
  }
  if {[llength $late] == 0} {
    error "no register is clocked by $clock"
  }
  puts [format "  %-8s %6d registers  late  %s" $clock [llength $late] [stats $late]]
  puts [format "  %-8s %6s            early %s" "" "" [stats $early]]
}

# CLOCK GATE LEAD
# How far ahead of its registers a gate's clock pin sits: the mean late arrival at the
# clock pins of the registers below it, through buffers and inverters, less the late
# arrival at its own clock pin. Registers behind a further gate count for that gate only.
proc gate_registers {net} {
  set found {}
  set nested 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        incr nested
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list $found $nested
}

set leads {}
set copy_leads {}
set gates 0
set copies 0
set without_registers 0
set nested_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  incr gates
  set copy [string match clone* $name]
  incr copies $copy
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "clock gate $name has no GCLK net"
  }
  lassign [gate_registers [$output getNet]] pins nested
  incr nested_gates $nested
  set arrivals {}
  foreach clock_pin $pins {
    if {![dict exists $register_arrival $clock_pin]} {
      error "$clock_pin below clock gate $name is no register clock pin of core_clk or hclk"
    }
    lappend arrivals [dict get $register_arrival $clock_pin]
  }
  if {[llength $arrivals] == 0} {
    incr without_registers
    continue
  }
  set lead [expr {[mean $arrivals] - [timed $name/CLK arrival_max_rise]}]
  if {$copy} {
    lappend copy_leads $lead
  } else {
    lappend leads $lead
  }
}
puts ""
puts "CLOCK GATE LEAD, late arrival, mean of the gate's registers less the gate's clock pin"
puts [format "  gates %d: originals %d, copies named clone* %d, gates without registers %d, gates behind gates %d" \
  $gates [expr {$gates - $copies}] $copies $without_registers $nested_gates]
puts "  originals  [stats $leads]"
puts "  copies     [stats $copy_leads]"
puts "  all        [stats [concat $leads $copy_leads]]"
puts "  distribution, 10 ps bins"
histogram [concat $leads $copy_leads] 10

# LINK TABLE
if {[info exists ::env(LINKS_TSV)] && $::env(LINKS_TSV) ne ""} {
  set columns {chain position launch capture class share_leaf share_gate gate_copies
    launch_early launch_late capture_early capture_late skew_timed credit skew nominal_skew
    slack hold_buffers other_cells hold_delay estimate
    common_point launch_depth capture_depth launch_leaf capture_leaf launch_gate capture_gate
    launch_uncommon capture_uncommon}
  set file [open $::env(LINKS_TSV) w]
  puts $file [join $columns \t]
  foreach row $rows {
    puts $file [join [lmap key $columns {
      set value [string map {\\ ""} [dict get $row $key]]
      if {[string is double -strict $value] && ![string is integer $value]} {
        set value [format %.2f $value]
      }
      set value
    }] \t]
  }
  close $file
  puts ""
  puts "links written to $::env(LINKS_TSV)"
}
