source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

source [file join [file dirname [info script]] own_check.tcl]

proc um {value} {
  expr {double($value) / $::dbu}
}

# FLOW SETTINGS
verdict settings_utilization [expr {$core_utilization == 0.56}] "core sized at $core_utilization"
verdict settings_aspect [expr {$core_aspect == 1.7}] "width over height $core_aspect"
verdict settings_layers [expr {[lindex [split $signal_layers -] 1] eq "M7" \
  && [lindex [split $clock_layers -] 1] eq "M7"}] "signals $signal_layers, clocks $clock_layers"
verdict settings_pin_layers [expr {$south_pin_layers eq {M5 M7} && $west_pin_layers eq {M4 M6}}] \
  "south $south_pin_layers, west $west_pin_layers"
verdict settings_grid [expr {$grid_pin_layer eq "M9"}] "grid pins on $grid_pin_layer"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - 1.7) < 0.1 && $core_width > $core_height}] \
  [format "core %.3f x %.3f um, %.3f to 1, long edge south" $core_width $core_height $aspect]
if {[llength $core_frozen] == 2} {
  verdict outline_frozen [expr {abs($core_width - [lindex $core_frozen 0]) < 0.06 \
    && abs($core_height - [lindex $core_frozen 1]) < 0.28}] "frozen at $core_frozen"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    # Fill of a routed layout takes no part in the utilization
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= 0.50 && $utilization <= 0.62}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), limit 50%% to 62%% after repair" \
    [expr {100 * $utilization}] $cell_area $macro_area]

# MACROS
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set grid [expr {round($macro_grid * $dbu)}]
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend misplaced [$inst getName]
  }
}
verdict macros_placed [expr {[llength $macros] == 36 && [llength $misplaced] == 0}] \
  "[llength $macros] macros fixed on the [set macro_grid] um grid inside the core; off: $misplaced"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict macros_apart [expr {[llength $overlaps] == 0}] "overlapping: $overlaps"

# Every macro pin is on the west edge in R0, so MY faces east and R0 faces west.
proc faces_east {inst} {
  expr {[$inst getOrient] eq "MY"}
}

proc centre_x {inst} {
  set box [$inst getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc masters {name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Banks: the numbering gives the place, and each faces the other bank of its pair.
set banks {}
foreach inst [masters fakeram7_256x256] {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  dict set banks $bank $inst
}
set bank_faults {}
dict for {bank inst} $banks {
  set partner [dict get $banks [expr {$bank ^ 1}]]
  set neighbour_row [dict get $banks [expr {$bank ^ 4}]]
  set other_pair [dict get $banks [expr {$bank ^ 2}]]
  set west [expr {[centre_x $inst] < $centre}]
  set half [expr {($bank >> 3) & 1}]
  set row [expr {($bank >> 2) & 1}]
  set outer [expr {($bank >> 1) & 1}]
  set far [expr {$bank & 1}]
  set distance [expr {abs([centre_x $inst] - $centre)}]
  if {$west != !$half
      || ([centre_y $inst] > [centre_y $neighbour_row]) != $row
      || ($distance > abs([centre_x $other_pair] - $centre)) != $outer
      || ($distance > abs([centre_x $partner] - $centre)) != $far
      || [faces_east $inst] != ([centre_x $partner] > [centre_x $inst])} {
    lappend bank_faults $bank
  }
}
verdict bank_placement [expr {[dict size $banks] == 16 && [llength $bank_faults] == 0}] \
  "16 banks by half, row, pair and side, facing their pair channel; wrong: $bank_faults"

# Context memories: each faces another memory of its own engine across the pair channel,
# and the lower half of the engines stands west of the spine.
set context_faults {}
set context [masters fakeram_256x128]
set engines {}
foreach inst $context {
  regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine
  dict set engines $engine 1
}
set engine_count [dict size $engines]
foreach inst $context {
  regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine
  set faced 0
  foreach other $context {
    regexp {g_engine\\?\[(\d+)\\?\]} [$other getName] -> other_engine
    set gap [expr {[centre_x $other] - [centre_x $inst]}]
    if {$other ne $inst && $other_engine == $engine && [faces_east $inst] == ($gap > 0)
        && [faces_east $other] == ($gap < 0) && abs($gap) < 40.0} {
      set faced 1
    }
  }
  if {!$faced || ([centre_x $inst] < $centre) != ($engine < $engine_count / 2)} {
    lappend context_faults [$inst getName]
  }
}
verdict context_placement [expr {[llength $context] == 16 && [llength $context_faults] == 0}] \
  "$engine_count engines, the lower half west, memories in facing pairs; wrong: $context_faults"

# Spine memories face each other; descriptor queues face the spine.
set spine_faults {}
foreach inst [masters fakeram7_2048x39] {
  set west [expr {[centre_x $inst] < $centre}]
  if {abs([centre_x $inst] - $centre) > $spine_width / 2 || [faces_east $inst] != $west} {
    lappend spine_faults [$inst getName]
  }
}
foreach inst [masters fakeram_256x64] {
  if {[faces_east $inst] != ([centre_x $inst] < $centre)} {
    lappend spine_faults [$inst getName]
  }
}
verdict spine_placement [expr {[llength $spine_faults] == 0}] \
  "free list and links facing across the spine, queues facing it; wrong: $spine_faults"

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr channels
}
set intruders 0
set example ""
foreach inst $cells {
  set box [$inst getBBox]
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {$channels >= 2 && $intruders == 0}] \
  "no cell within $macro_halo um of a macro or in the $channels channel blockages; $intruders inside $example"

# PINS
set sides {}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set placed 1
      if {[$box yMin] <= [$die yMin]} {
        set side south
        set allowed $south_pin_layers
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
        set allowed $west_pin_layers
      } else {
        set side other
        set allowed {}
      }
      dict lappend sides $side [list $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      if {$layer ni $allowed} {
        lappend pin_faults "$name on $side edge, $layer"
      }
    }
  }
  if {!$placed} {
    lappend pin_faults "$name unplaced"
  }
}
verdict pin_sides [expr {[llength $pin_faults] == 0 && ![dict exists $sides other]}] \
  "south on $south_pin_layers, west on $west_pin_layers, none north or east; wrong: [lrange $pin_faults 0 9]"

# South order and place against the pin list
set expected {}
set list [open $pin_list]
while {[gets $list line] >= 0} {
  if {![string match #* $line] && ![string match order,* $line]} {
    lassign [split $line ,] order port bus layer offset
    lappend expected [list $port [expr {$centre + $offset}]]
  }
}
close $list
set south [lsort -real -index 1 [dict get $sides south]]
set order_faults {}
foreach pin $south want $expected {
  lassign $pin name x
  lassign $want want_name want_x
  if {$name ne $want_name || abs($x - $want_x) > 0.05} {
    lappend order_faults [format "%s at %.3f for %s at %.3f" $name $x $want_name $want_x]
  }
}
verdict south_order [expr {[llength $south] == [llength $expected] && [llength $order_faults] == 0}] \
  "[llength $south] south pins against [llength $expected] in $pin_list; first misses: [lrange $order_faults 0 2]"

# SCAN CHAINS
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
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  set clock_ports($net) $port
  return $port
}

set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
# The next stage of a chain is found through the buffers and inverters that repair put on
# the scan nets.
source [file join [file dirname [info script]] scan_trace.tcl]

set chain 0
set stitched 0
set chain_faults {}
foreach {port count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends 0
    while {$length <= $flops} {
      set next [next_stages $net]
      if {[lsearch -exact -index 1 [lsearch -all -inline -index 0 $next port] "scan_out\[$chain\]"] >= 0} {
        set ends 1
        break
      }
      set found [lsearch -all -inline -index 0 $next flop]
      if {[llength $found] != 1} {
        break
      }
      set last [lindex $found 0 1]
      if {[clock_port [[$last findITerm CLK] getNet]] ne $port} {
        lappend chain_faults "chain $chain leaves $port at [$last getName]"
      }
      set net [[$last findITerm QN] getNet]
      incr length
    }
    if {!$ends || $length == 0} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match $sync_first_stage [$last getName]]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    incr stitched $length
    incr chain
  }
}
verdict scan_chains [expr {$stitched == $flops && [llength $chain_faults] == 0}] \
  "$chain chains hold $stitched of $flops scan flops; [lrange $chain_faults 0 3]"

if {$failures > 0} {
  puts "FAIL check_floorplan: $failures checks failed"
  exit 1
}
puts "PASS check_floorplan"
