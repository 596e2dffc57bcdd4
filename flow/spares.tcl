source flow/settings.tcl

read_db $layout_dir/4_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# FREE ROW SPANS
# Spares go only where no fixed cell stands. Taps and end caps are the fixed cells of the
# rows at this stage; the memories have no rows under them or their halos.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_spans {row_entry} {
  lassign $row_entry row x_low y_low x_high
  set spans {}
  set start $x_low
  set blocked {}
  if {[info exists ::taken($y_low)]} {
    set blocked [lsort -integer -index 0 $::taken($y_low)]
  }
  foreach span $blocked {
    lassign $span left right
    if {$right <= $x_low || $left >= $x_high} {
      continue
    }
    if {$left > $start} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x_high} {
    lappend spans [list $start $x_high]
  }
  return $spans
}

# The legal place nearest to a point for a group of cells of the given width, as
# {row x y distance}, or an empty list.
proc nearest_place {x y width} {
  set best {}
  set best_distance inf
  set site [expr {round($::site_width * $::dbu)}]
  set height [expr {round($::row_height * $::dbu)}]
  foreach entry [lsort -real -index 0 [lmap entry $::rows {
    list [expr {abs([lindex $entry 2] + $height / 2.0 - $y)}] $entry
  }]] {
    lassign $entry dy row_entry
    if {$dy >= $best_distance} {
      break
    }
    lassign $row_entry row x_low y_low
    foreach span [free_spans $row_entry] {
      lassign $span left right
      set first [expr {$x_low + (($left - $x_low + $site - 1) / $site) * $site}]
      set last [expr {$x_low + (($right - $width - $x_low) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set ideal [expr {$x_low + round(($x - $width / 2.0 - $x_low) / $site) * $site}]
      set place_x [expr {min(max($ideal, $first), $last)}]
      set distance [expr {hypot($place_x + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $place_x $y_low $distance]
      }
    }
  }
  return $best
}

proc place_group {insts place} {
  lassign $place row x y
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set box_left [[lindex $insts 0] getBBox]
  lappend ::taken($y) [list [$box_left xMin] $x]
}

# CLUSTER SITES
# Sample points every 5 um along every tenth row stand for the cells that placement and the
# later stages may put anywhere in the rows.
set samples {}
set row_step [expr {round(10 * $row_height * $dbu)}]
set sample_step [expr {round(5.0 * $dbu)}]
foreach entry $rows {
  lassign $entry row x_low y_low x_high
  if {($y_low - [[$block getCoreArea] yMin]) % $row_step != 0} {
    continue
  }
  for {set x [expr {$x_low + $sample_step / 2}]} {$x < $x_high} {incr x $sample_step} {
    lappend samples [list $x [expr {$y_low + round($row_height * $dbu / 2)}]]
  }
}

set cluster_width 0
foreach {role master} $spare_cells {
  incr cluster_width [[$db findMaster $master] getWidth]
}

# Clusters start on a square lattice whose cells are covered from their centres, and a
# lattice point inside a memory is dropped. Every sample then beyond the cover from the
# nearest cluster, or with fewer clusters than a patch needs within its reach, gets a
# cluster at the legal place nearest to it.
set cover [expr {$spare_cover * $dbu}]
set patch_reach [expr {($spare_patch_reach - ($spare_reach - $spare_cover)) * $dbu}]
set core [$block getCoreArea]
set pitch [expr {$spare_cover * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lattice_rows [expr {int(ceil([$core dy] / $pitch))}]
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $lattice_rows}]

set sites {}
for {set j 0} {$j < $lattice_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $cell_width}]
    set y [expr {[$core yMin] + ($j + 0.5) * $cell_height}]
    set place [nearest_place $x $y $cluster_width]
    if {[llength $place] == 0 || [lindex $place 3] > $pitch / 2.0} {
      continue
    }
    lappend sites $place
    lappend taken([lindex $place 2]) [list [lindex $place 1] [expr {[lindex $place 1] + $cluster_width}]]
  }
}
set lattice_sites [llength $sites]

proc site_centre {place} {
  list [expr {[lindex $place 1] + $::cluster_width / 2.0}] [expr {[lindex $place 2] + $::row_height * $::dbu / 2.0}]
}

set added 1
while {$added} {
  set added 0
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    set within 0
    foreach place $sites {
      lassign [site_centre $place] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      set nearest [expr {min($nearest, $distance)}]
      if {$distance <= $patch_reach} {
        incr within
      }
    }
    if {$nearest > $cover || $within < $spare_patch_clusters} {
      set place [nearest_place $x $y $cluster_width]
      if {[llength $place] == 0} {
        error "no free place for a spare cluster near [um $x] [um $y]"
      }
      lappend sites $place
      lappend taken([lindex $place 2]) [list [lindex $place 1] [expr {[lindex $place 1] + $cluster_width}]]
      set added 1
      break
    }
  }
}

# CLUSTERS
# The lattice's spans were only reserved above; they are freed here and taken again as
# each cluster is placed.
foreach place $sites {
  set y [lindex $place 2]
  set taken($y) [lsearch -all -inline -not -exact $taken($y) [list [lindex $place 1] [expr {[lindex $place 1] + $cluster_width}]]]
}

set digits [expr {[llength $sites] > 100 ? 3 : 2}]
set number 0
set report {}
foreach place $sites {
  set prefix [format "%s%0*d" $spare_prefix $digits $number]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  $tie_net setSigType SIGNAL
  set insts {}
  foreach {role master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      $iterm connect $tie_net
    }
    if {$role eq "tie_low"} {
      [$inst findITerm L] connect $tie_net
    }
    lappend insts $inst
  }
  $tie_net setDoNotTouch 1
  place_group $insts $place
  lassign [site_centre $place] cx cy
  lappend report [format "%s  %9.3f %9.3f  %s" $prefix [um $cx] [um $cy] [[lindex $place 0] getName]]
  incr number
}

# REVISION TIES
# Each bit of the revision keeps the tie cell of its own that synthesis kept, placed where
# global placement put it, with a spare tie of the other value beside it. A change in the
# metal layers alone moves the bit's net from one to the other.
set revision_count 0
foreach inst [$block getInsts] {
  if {![string match $revision_ties [$inst getName]]} {
    continue
  }
  if {![regexp {g_revision\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    error "revision tie [$inst getName] has no bit number"
  }
  set master [[$inst getMaster] getName]
  set other [dict get {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} $master]
  set partner [odb::dbInst_create $block [$db findMaster $other] [format "%srevision_%02d" $spare_prefix $bit]]
  set box [$inst getBBox]
  set width [expr {[[$inst getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  set place [nearest_place [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $width]
  if {[llength $place] == 0} {
    error "no free place for revision bit $bit"
  }
  place_group [list $inst $partner] $place
  lappend report [format "%-20s %9.3f %9.3f  %s, spare %s" [format "revision bit %d" $bit] \
    [um [lindex $place 1]] [um [lindex $place 2]] $master $other]
  incr revision_count
}
if {$revision_count != 32} {
  error "found $revision_count revision ties, not 32"
}

# REPORT
set worst 0.0
set least_within inf
foreach sample $samples {
  lassign $sample x y
  set nearest inf
  set within 0
  foreach place $sites {
    lassign [site_centre $place] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $patch_reach} {
      incr within
    }
  }
  set worst [expr {max($worst, $nearest)}]
  set least_within [expr {min($least_within, $within)}]
}

set file [open $report_dir/4_spares.rpt w]
puts $file [format "%d clusters of %d cells, %d from the lattice, on %d sample points" \
  [llength $sites] [expr {[llength $spare_cells] / 2}] $lattice_sites [llength $samples]]
puts $file [format "farthest sample from its nearest cluster %.1f um, least clusters within %.0f um %d" \
  [um $worst] [um $patch_reach] $least_within]
puts $file [join $report \n]
close $file
puts [join [lrange [split [read [set file [open $report_dir/4_spares.rpt]]] \n] 0 1] \n]
close $file

write_db $layout_dir/4_spares.odb
write_def $layout_dir/4_spares.def
