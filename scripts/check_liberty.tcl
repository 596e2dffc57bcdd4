source flow/settings.tcl
source scripts/own_check.tcl

set sdc_file $::env(SDC_FUNC)
set netlist_file $::env(HANDOFF_NETLIST)
set signoff_dir $::env(SIGNOFF_DIR)
# One view a session, since sign-off's figures are timed at the view's corner
set lib_files [list $::env(LIBERTY_VIEW)]
set tolerance 0.5                   ;# ps by which an arc may be better than sign-off's figure
set failures 0

# BUDGETS
# The functional constraints are run with stand-ins for the timing commands, which keep
# the clocks, port delays, uncertainties, loads and exceptions that the check needs.
interp create sdc
sdc eval {
  set clocks {}
  set delays {}
  set constant {}
  set hold_free {}
  set max_delay_from {}
  set uncertainty {setup 0.0 hold 0.0}
  set output_load 0.0
  set clock_slew_limit ""

  proc unknown {args} {}
  proc get_ports {patterns} {lmap pattern $patterns {list port $pattern}}
  proc get_clocks {names} {lmap name $names {list clock $name}}
  proc all_clocks {} {lmap name [dict keys $::clocks] {list clock $name}}
  proc all_inputs {} {list {port *}}
  proc all_outputs {} {list {port *}}
  proc get_property {objects property} {
    dict get $::clocks [lindex $objects 0 1] $property
  }
  proc at_mean_arrival {clock} {list -clock $clock}

  proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    dict set ::clocks $name [dict create period $period port [lindex $args end 0 1]]
  }

  proc port_delay {direction args} {
    set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
    set bound [expr {"-min" in $args ? "min" : "max"}]
    lassign [lrange $args end-1 end] value objects
    foreach object $objects {
      dict set ::delays [lindex $object 1] $bound [list $direction $clock $value]
    }
  }
  proc set_input_delay {args} {port_delay input {*}$args}
  proc set_output_delay {args} {port_delay output {*}$args}

  proc set_case_analysis {value objects} {
    foreach object $objects {
      lappend ::constant [lindex $object 1]
    }
  }
  proc set_false_path {args} {
    set from [lsearch $args -from]
    if {"-hold" in $args && $from >= 0} {
      foreach object [lindex $args [expr {$from + 1}]] {
        if {[lindex $object 0] eq "port"} {
          lappend ::hold_free [lindex $object 1]
        }
      }
    }
  }
  proc set_max_delay {args} {
    set from [lsearch $args -from]
    if {$from >= 0} {
      foreach object [lindex $args [expr {$from + 1}]] {
        if {[lindex $object 0] eq "port"} {
          lappend ::max_delay_from [lindex $object 1]
        }
      }
    }
  }
  proc set_clock_uncertainty {args} {
    foreach bound {setup hold} {
      if {"-$bound" in $args} {
        dict set ::uncertainty $bound [lindex $args end-1]
      }
    }
  }
  proc set_load {value objects} {set ::output_load $value}
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set ::clock_slew_limit [lindex $args end-1]
    }
  }

  # The sign-off helper that places the budgets at the mean clock arrival is not needed
  # here: the check adds the model's own insertion delay instead.
  rename source tcl_source
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      uplevel 1 [list tcl_source $file]
    }
  }
}
sdc eval [list set ::clock_tree_built 1]
sdc eval [list source $sdc_file]
foreach name {clocks delays constant hold_free max_delay_from uncertainty output_load clock_slew_limit} {
  set $name [sdc eval [list set ::$name]]
}
interp delete sdc

set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
verdict budgets_read [expr {[dict size $clocks] > 0 && [dict size $delays] > 0
  && [string is double -strict $clock_slew_limit]}] \
  "[dict size $clocks] clocks and [dict size $delays] port groups from $sdc_file,\
  uncertainty $setup_uncertainty/$hold_uncertainty ps, load $output_load fF,\
  transitions up to [expr {$clock_slew_limit eq "" ? "none" : $clock_slew_limit}] ps"

# Arcs are judged for pin transitions up to the clock's slew limit and the load of the
# constraints on every output.
set slew_limit $clock_slew_limit

proc budget {port} {
  set found {}
  dict for {pattern bounds} $::delays {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found [dict merge $found $bounds]
    }
  }
  return $found
}

proc matches_any {port patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return 1
    }
  }
  return 0
}

# UNREAD PORTS
# An input that the netlist leaves unconnected has no arc, and needs none.
set file [open $netlist_file]
set netlist [read $file]
close $file
set connected {}
foreach {match net} [regexp -all -inline {\.\w+\s*\(\s*([^()\s,]+)\s*\)} $netlist] {
  dict set connected $net 1
}
foreach {match right} [regexp -all -inline {assign\s+[^=]+=\s*([^;]+);} $netlist] {
  foreach net [regexp -all -inline {[^\s{},~&|^!]+} $right] {
    dict set connected $net 1
  }
}

# The ports of the flat netlist, bit by bit
set ports {}
foreach {match direction msb lsb names} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $netlist] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
unset netlist
verdict netlist_ports [expr {[llength $ports] > 0}] "[llength $ports] port bits in $netlist_file"

# LIBERTY READER
# A group is {type arguments attributes children}; attribute values keep their tokens.
proc read_liberty_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set ::tokens [regexp -all -inline {"[^"]*"|[{}():;,]|[^\s{}():;,"]+} $text]
  set ::at 0
  set groups [parse_body]
  if {$::at != [llength $::tokens]} {
    error "unexpected '[lindex $::tokens $::at]' at token $::at"
  }
  return $groups
}

proc next_token {} {
  if {$::at >= [llength $::tokens]} {
    error "file ends inside a group"
  }
  set token [lindex $::tokens $::at]
  incr ::at
  return $token
}

proc parse_body {} {
  set attributes {}
  set children {}
  while {$::at < [llength $::tokens] && [lindex $::tokens $::at] ne "\}"} {
    set name [next_token]
    set mark [next_token]
    if {$mark eq ":"} {
      set value {}
      while {[set token [next_token]] ne ";"} {
        lappend value [string trim $token \"]
      }
      lappend attributes $name $value
    } elseif {$mark eq "("} {
      set arguments {}
      while {[set token [next_token]] ne ")"} {
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
      }
      if {[lindex $::tokens $::at] eq "\{"} {
        incr ::at
        lassign [parse_body] inner_attributes inner_children
        if {[next_token] ne "\}"} {
          error "group $name not closed"
        }
        lappend children [list $name $arguments $inner_attributes $inner_children]
      } else {
        if {[lindex $::tokens $::at] eq ";"} {
          incr ::at
        }
        lappend attributes $name $arguments
      }
    } else {
      error "unexpected '$mark' after $name at token $::at"
    }
  }
  list $attributes $children
}

proc children {group type} {
  lmap child [lindex $group 3] {
    if {[lindex $child 0] ne $type} continue
    set child
  }
}

proc attribute {group name {default ""}} {
  set found $default
  foreach {key value} [lindex $group 2] {
    if {$key eq $name} {
      set found [join $value " "]
    }
  }
  return $found
}

proc numbers {text} {
  set values [split [string map {" " ""} $text] ,]
  foreach value $values {
    if {![string is double -strict $value]} {
      error "not a number: '$value'"
    }
  }
  return $values
}

# A table is {variables axes values}, the values row by row along the first axis.
proc table {group} {
  set template [lindex $group 1 0]
  set variables {}
  set axes {}
  if {$template ne "scalar"} {
    if {![dict exists $::templates $template]} {
      error "unknown template $template"
    }
    lassign [dict get $::templates $template] variables axes
  }
  foreach axis {1 2} {
    set given [attribute $group index_$axis]
    if {$given ne ""} {
      lset axes [expr {$axis - 1}] [numbers $given]
    }
  }
  set values {}
  foreach row [lmap {key value} [lindex $group 2] {expr {$key eq "values" ? $value : [continue]}}] {
    foreach part $row {
      lappend values {*}[numbers $part]
    }
  }
  set size 1
  foreach axis $axes {
    set size [expr {$size * [llength $axis]}]
  }
  if {[llength $values] != $size || [llength $axes] != [llength $variables]} {
    error "$template table of [llength $values] values for axes of [lmap axis $axes {llength $axis}]"
  }
  list $variables $axes $values
}

# Linear between index points and beyond the last one, as timing tools read a table.
proc segment {axis x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  list $i [expr {$i + 1}] [expr {($x - $x0) / ($x1 - $x0)}]
}

proc lookup {table point} {
  lassign $table variables axes values
  if {[llength $axes] == 0} {
    return [lindex $values 0]
  }
  set coordinate {}
  foreach variable $variables axis $axes {
    lappend coordinate [segment $axis [dict get $point $variable]]
  }
  if {[llength $axes] == 1} {
    lassign [lindex $coordinate 0] i j f
    return [expr {[lindex $values $i] * (1 - $f) + [lindex $values $j] * $f}]
  }
  lassign [lindex $coordinate 0] i0 i1 f
  lassign [lindex $coordinate 1] j0 j1 g
  set columns [llength [lindex $axes 1]]
  set a [lindex $values [expr {$i0 * $columns + $j0}]]
  set b [lindex $values [expr {$i0 * $columns + $j1}]]
  set c [lindex $values [expr {$i1 * $columns + $j0}]]
  set d [lindex $values [expr {$i1 * $columns + $j1}]]
  expr {($a * (1 - $g) + $b * $g) * (1 - $f) + ($c * (1 - $g) + $d * $g) * $f}
}

# Transitions from 0 to the limit: the table's own points inside that range and its ends.
proc transitions {tables} {
  set points [list 0.0 $::slew_limit]
  foreach table $tables {
    foreach axis [lindex $table 1] {
      foreach x $axis {
        if {$x > 0 && $x < $::slew_limit} {
          lappend points $x
        }
      }
    }
  }
  lsort -real -unique $points
}

proc timing_groups {pin} {
  set found {}
  foreach timing [children $pin timing] {
    lappend found [dict create related [attribute $timing related_pin] type [attribute $timing timing_type] \
      early [expr {[attribute $timing sdf_cond] ne ""}] group $timing]
  }
  return $found
}

proc pick {timings related type {early ""}} {
  lmap timing $timings {
    if {[dict get $timing related] ne $related || [dict get $timing type] ne $type
        || ($early ne "" && [dict get $timing early] != $early)} continue
    dict get $timing group
  }
}

proc tables_of {groups names} {
  set found {}
  foreach group $groups {
    foreach name $names {
      foreach child [children $group $name] {
        lappend found [table $child]
      }
    }
  }
  return $found
}

# The worst of the rise and fall tables over the transitions, with the clock's insertion
# delay added at the same clock transition.
proc worst {tables insertion sign point_base worst_of} {
  set best ""
  foreach clock_slew [transitions [concat $tables [list $insertion]]] {
    set tree [lookup $insertion [dict create input_net_transition $clock_slew]]
    foreach data_slew [transitions $tables] {
      set point [dict merge $point_base [dict create related_pin_transition $clock_slew \
        constrained_pin_transition $data_slew input_net_transition [expr {$point_base eq "" ? $data_slew : $clock_slew}]]]
      foreach table $tables {
        set value [expr {[lookup $table $point] + $sign * $tree}]
        if {$best eq "" || ($worst_of eq "max" ? $value > $best : $value < $best)} {
          set best $value
        }
      }
    }
  }
  return $best
}

# SIGN-OFF TIMING
# Sign-off's reports give a port's slack against its reference register, with the driving
# cell and that register's clock reconvergence credit in it, which no arc of a view holds.
# So every port is timed again as its arcs measure it, on the sign-off run's netlist,
# parasitics and constraints of the view's corner, with port delays of zero on the port's
# clock and without driving cells and uncertainties.
set processes {slow SS typical TT fast FF}

proc read_signoff_session {view_corner netlist_file spef sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all {\\\n} $text " " text

  # Exceptions from a port go too: the view's arcs of such a port are plain setup arcs.
  set kept [lmap line [split $text \n] {
    if {[regexp {^\s*set_(input_delay|output_delay|driving_cell|clock_uncertainty)\s} $line]
        || [regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s.*-from \[get_ports} $line]} continue
    set line
  }]
  set channel [file tempfile copy]
  puts $channel [join $kept \n]
  close $channel

  foreach lib [corner_libraries $view_corner] {
    read_liberty $lib
  }
  read_verilog $netlist_file
  link_design $::design
  # Sign-off writes its constraints in ns.
  set_cmd_units -time ns
  sta::redirect_string_begin
  set status [catch {read_sdc $copy} problem]
  set messages [sta::redirect_string_end]
  set_cmd_units -time ps
  file delete $copy
  if {$status} {
    error "$sdc: $problem"
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      error "$sdc: [string trim $line]"
    }
  }
  dict for {name fields} $::clocks {
    set period [get_property [get_clocks $name] period]
    if {abs($period - [dict get $fields period]) > 0.001} {
      error "$sdc: $name has a period of $period ps against [dict get $fields period] ps in $::sdc_file"
    }
  }
  read_spef $spef
}

# A view and a sign-off run are of the same layout where their extractions agree but for
# the date line.
proc same_extraction {first second} {
  set one [open $first]
  set other [open $second]
  set same 1
  while {$same} {
    set more [next_line $one line]
    set same [expr {[next_line $other other_line] == $more && $line eq $other_line}]
    if {!$more} {
      break
    }
  }
  close $one
  close $other
  return $same
}

proc next_line {file name} {
  upvar 1 $name line
  while {[gets $file line] >= 0} {
    if {![string match {[*]DATE*} $line]} {
      return 1
    }
  }
  set line ""
  return 0
}

# The worst path end of the given check among the paths that the options select, or ""
proc worst_end {side role args} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    if {[$end check_role] eq $role} {
      return $end
    }
  }
  return ""
}

# An arc's value for a sharp edge at either pin, the worst of its rise and fall tables
proc sharp_edge {tables point worst_of} {
  set sharp [dict merge {related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0} $point]
  tcl::mathfunc::$worst_of {*}[lmap table $tables {lookup $table $sharp}]
}

# CORNERS
foreach lib_file $lib_files {
  set corner [file rootname [file tail $lib_file]]
  if {[catch {read_liberty_file $lib_file} parsed]} {
    verdict ${corner}_parsed 0 "$lib_file: $parsed"
    continue
  }
  set library [lindex [lindex $parsed 1] 0]
  set time_unit [attribute $library time_unit]
  set load_unit [attribute $library capacitive_load_unit]
  set templates {}
  foreach template [children $library lu_table_template] {
    set variables {}
    set axes {}
    foreach axis {1 2} {
      set variable [attribute $template variable_$axis]
      if {$variable ne ""} {
        lappend variables $variable
        lappend axes [numbers [attribute $template index_$axis]]
      }
    }
    dict set templates [lindex $template 1 0] [list $variables $axes]
  }
  set cells [children $library cell]
  verdict ${corner}_parsed [expr {[llength $cells] == 1 && $time_unit eq "1ps" && $load_unit eq "1 fF"}] \
    "$lib_file: library [lindex $library 1], cells [lmap cell $cells {lindex $cell 1 0}],\
    time unit $time_unit, load unit $load_unit"
  if {[llength $cells] != 1 || $time_unit ne "1ps" || $load_unit ne "1 fF"} {
    continue
  }
  set cell [lindex $cells 0]
  set pins {}
  foreach pin [children $cell pin] {
    dict set pins [lindex $pin 1 0] $pin
  }
  foreach bus [children $cell bus] {
    foreach pin [children $bus pin] {
      dict set pins [lindex $pin 1 0] $pin
    }
  }

  set extra [lmap pin [dict keys $pins] {expr {$pin in $ports ? [continue] : $pin}}]
  set absent [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
  verdict ${corner}_ports [expr {[llength $extra] == 0 && [llength $absent] == 0}] \
    "[dict size $pins] pins against [llength $ports] netlist ports; missing: [lrange $absent 0 9];\
    unknown: [lrange $extra 0 9]"

  # Clocks: insertion delay, period
  set insertion {}
  set clock_faults {}
  dict for {clock fields} $clocks {
    set port [dict get $fields port]
    if {![dict exists $pins $port] || [attribute [dict get $pins $port] clock] ne "true"} {
      lappend clock_faults "$port is no clock pin"
      continue
    }
    set timings [timing_groups [dict get $pins $port]]
    if {[catch {
      foreach bound {min max} {
        set groups [lmap timing $timings {
          if {[dict get $timing type] ne "${bound}_clock_tree_path"} continue
          dict get $timing group
        }]
        set found [tables_of $groups cell_rise]
        if {[llength $found] != 1} {
          error "[llength $found] ${bound}_clock_tree_path tables"
        }
        dict set insertion $clock $bound [lindex $found 0]
      }
      set period_tables [tables_of [pick $timings $port minimum_period] rise_constraint]
      if {[llength $period_tables] != 1} {
        error "no minimum_period"
      }
      set minimum [lookup [lindex $period_tables 0] {}]
    } problem]} {
      lappend clock_faults "$port: $problem"
      continue
    }
    set period [dict get $fields period]
    set early [lookup [dict get $insertion $clock min] [dict create input_net_transition 0.0]]
    set late [lookup [dict get $insertion $clock max] [dict create input_net_transition 0.0]]
    puts [format "INFO %s_insertion_%s: %.1f to %.1f ps at a sharp clock edge, internal minimum period %.1f of %.1f ps" \
      $corner $clock $early $late $minimum $period]
    if {$minimum > $period} {
      lappend clock_faults [format "%s needs %.1f ps of %.1f" $clock $minimum $period]
    }
  }
  verdict ${corner}_clocks [expr {[llength $clock_faults] == 0}] \
    "[dict keys $clocks] with insertion delays and internal periods; wrong: $clock_faults"
  if {[llength $clock_faults] > 0} {
    continue
  }

  # Ports
  set missing {}
  set over {}
  set unparsed {}
  set unread {}
  set other_clock {}
  set checked 0
  set least {}
  dict for {port pin} $pins {
    set direction [attribute $pin direction]
    if {[dict exists $clocks $port]} {
      continue
    }
    set bounds [budget $port]
    if {[dict size $bounds] == 0} {
      lappend missing "$port has no budget in the constraints"
      continue
    }
    set timings [timing_groups $pin]
    if {[matches_any $port $constant]} {
      if {[llength $timings] > 0} {
        lappend missing "$port is constant in this mode but has arcs"
      }
      continue
    }
    if {$direction eq "input" && ![dict exists $connected $port]} {
      lappend unread $port
      if {[llength $timings] > 0} {
        lappend missing "$port is unconnected but has arcs"
      }
      continue
    }
    lassign [dict get $bounds max] kind clock external
    set late [dict get $insertion $clock max]
    set early [dict get $insertion $clock min]
    set period [dict get $clocks $clock period]
    set limit [expr {$period - $external - $setup_uncertainty}]
    if {[catch {
      set foreign [lsort -unique [lmap timing $timings {
        set related [dict get $timing related]
        if {$related eq $clock || ![dict exists $clocks $related]} continue
        set related
      }]]
      if {[llength $foreign] > 0} {
        lappend other_clock "$port to [join $foreign ,]"
      }
      set arcs {}
      if {$direction eq "input"} {
        set setup [tables_of [pick $timings $clock setup_rising] {rise_constraint fall_constraint}]
        lappend arcs setup [expr {[llength $setup] ? [worst $setup $late 1 {} max] - $limit : ""}]
        if {![matches_any $port $hold_free] && [dict exists $bounds min]} {
          set hold [tables_of [pick $timings $clock hold_rising] {rise_constraint fall_constraint}]
          set low [lindex [dict get $bounds min] 2]
          lappend arcs hold [expr {[llength $hold] ? [worst $hold $early -1 {} max] - $low + $hold_uncertainty : ""}]
        }
      } else {
        set load [expr {$output_load + [attribute $pin capacitance 0]}]
        set base [dict create total_output_net_capacitance $load]
        set out_late [tables_of [pick $timings $clock rising_edge 0] {cell_rise cell_fall}]
        set out_early [tables_of [pick $timings $clock rising_edge 1] {cell_rise cell_fall}]
        lappend arcs clock_to_out [expr {[llength $out_late] ? [worst $out_late $early -1 $base max] - $limit : ""}]
        if {[dict exists $bounds min]} {
          set low [lindex [dict get $bounds min] 2]
          lappend arcs output_hold [expr {[llength $out_early]
            ? -([worst $out_early $late -1 $base min] + $low - $hold_uncertainty) : ""}]
        }
        # Paths through the block from a port of the same clock
        foreach timing $timings {
          if {[dict get $timing type] ne "combinational" || [dict get $timing early]} continue
          set from [dict get $timing related]
          set from_bounds [budget $from]
          if {![dict exists $from_bounds max] || [lindex [dict get $from_bounds max] 1] ne $clock} {
            lappend arcs "through from $from" ""
            continue
          }
          set through [tables_of [list [dict get $timing group]] {cell_rise cell_fall}]
          set flat [dict create input_net_transition 0.0 total_output_net_capacitance $load]
          set value -1e9
          foreach slew [transitions $through] {
            foreach table $through {
              set value [expr {max($value, [lookup $table [dict replace $flat input_net_transition $slew]])}]
            }
          }
          lappend arcs "through from $from" \
            [expr {[lindex [dict get $from_bounds max] 2] + $value + $external + $setup_uncertainty - $period}]
        }
      }
    } problem]} {
      lappend unparsed "$port: $problem"
      continue
    }
    foreach {arc excess} $arcs {
      if {$excess eq ""} {
        lappend missing "$port has no $arc arc on $clock"
        continue
      }
      incr checked
      set kind [lindex $arc 0]
      if {![dict exists $least $kind] || -$excess < [lindex [dict get $least $kind] 0]} {
        dict set least $kind [list [expr {-$excess}] "$port $arc"]
      }
      if {$excess > 0} {
        lappend over [format "%s %s %.1f ps over" $port $arc $excess]
      }
    }
  }
  verdict ${corner}_arcs_read [expr {[llength $unparsed] == 0}] "tables not understood: [lrange $unparsed 0 4]"
  verdict ${corner}_arcs_present [expr {[llength $missing] == 0}] \
    "unconnected inputs, which need no arc: [llength $unread]; missing or unexpected:\
    [lrange $missing 0 9]"
  set margins [lmap {kind found} $least {format "%s %.1f ps (%s)" $kind {*}$found}]
  verdict ${corner}_budgets [expr {[llength $over] == 0 && $checked > 0}] \
    "$checked arcs judged, least margins: [join $margins {, }]; over: [lrange $over 0 9]"
  if {[llength $other_clock] > 0} {
    puts "INFO ${corner}_other_clock: arcs to a clock other than the port's own, not judged: $other_clock"
  }

  # Sign-off
  set view_corner [string range $corner [string length ${design}_] end]
  set process [expr {[dict exists $processes $view_corner] ? [dict get $processes $view_corner] : "none"}]
  set signoff_netlist $signoff_dir/layout/final.v
  set signoff_spef $signoff_dir/parasitics/$process.spef
  set signoff_sdc $signoff_dir/timing/func/$process/effective.sdc
  set view_spef [file join [file dirname $lib_file] $corner.spef]
  set absent [lmap path [list $signoff_netlist $signoff_spef $signoff_sdc $view_spef] {
    expr {[file exists $path] ? [continue] : $path}
  }]
  set same [expr {[llength $absent] == 0 && [same_extraction $view_spef $signoff_spef]}]
  verdict ${corner}_signoff_files $same "sign-off run $signoff_dir at $process: [expr {[llength $absent] > 0
    ? "missing $absent" : $same ? "extraction the same as $view_spef" : "extraction differs from $view_spef"}]"
  if {!$same} {
    continue
  }
  if {[catch {read_signoff_session $view_corner $signoff_netlist $signoff_spef $signoff_sdc} problem]} {
    verdict ${corner}_signoff_read 0 $problem
    continue
  }

  set port_clocks {}
  dict for {port pin} $pins {
    set bounds [budget $port]
    if {[dict exists $clocks $port] || [matches_any $port $constant] || ![dict exists $bounds max]} {
      continue
    }
    set clock [lindex [dict get $bounds max] 1]
    dict set port_clocks $port $clock
    if {[attribute $pin direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  # Each arc against the same path at sign-off. The margin is what the arc gives away to
  # sign-off's figure: a setup, hold or late delay larger, an early delay smaller.
  set compared {}
  set better {}
  set unfigured {}
  set registers {}
  dict for {port clock} $port_clocks {
    set pin [dict get $pins $port]
    set period [dict get $clocks $clock period]
    set load [dict create total_output_net_capacitance [expr {$output_load + [attribute $pin capacitance 0]}]]
    foreach timing [timing_groups $pin] {
      dict with timing {}
      if {$type eq "combinational" && [dict exists $port_clocks $related] && [dict get $port_clocks $related] eq $clock} {
        set kind [expr {$early ? "through_early" : "through_late"}]
        set paths [list -from [get_ports $related] -to [get_ports $port]]
      } elseif {$related ne $clock} {
        continue
      } elseif {$type in {setup_rising hold_rising}} {
        set kind [lindex [split $type _] 0]
        set paths [list -from [get_ports $port] -to [get_clocks $clock]]
      } elseif {$type eq "rising_edge"} {
        set kind [expr {$early ? "early" : "late"}]
        set paths [list -from [get_clocks $clock] -to [get_ports $port]]
      } else {
        continue
      }
      if {$kind in {setup hold}} {
        set value [sharp_edge [tables_of [list $group] {rise_constraint fall_constraint}] {} max]
      } else {
        set value [sharp_edge [tables_of [list $group] {cell_rise cell_fall}] $load \
          [expr {[string match *early $kind] ? "min" : "max"}]]
      }
      set side [expr {$kind in {hold early through_early} ? "min" : "max"}]
      set role [dict get {setup setup hold hold late {output setup} early {output hold}
        through_late {output setup} through_early {output hold}} $kind]
      set end [worst_end $side $role {*}$paths]

      # A path that passes the block from an input can be worse than those from the
      # registers, which alone make the clock-to-output arc.
      if {$end ne "" && $type eq "rising_edge"
          && [string first / [get_full_name [get_property $end startpoint]]] < 0} {
        if {![dict exists $registers $clock]} {
          dict set registers $clock [all_registers -clock $clock -clock_pins]
        }
        set end [worst_end $side $role -from [dict get $registers $clock] -to [get_ports $port]]
      }
      # With port delays of zero and no uncertainty, a setup or late figure is the period
      # less the slack, a hold figure the slack negated and an early one the slack itself.
      set figure ""
      if {$end ne ""} {
        set slack [get_property $end slack]
        set figure [expr {$side eq "min" ? ($kind eq "hold" ? -$slack : $slack) : $period - $slack}]
      }
      set name "$port $kind[expr {$type eq "combinational" ? " from $related" : ""}]"
      if {$figure eq ""} {
        lappend unfigured $name
        continue
      }
      set margin [expr {[string match *early $kind] ? $figure - $value : $value - $figure}]
      lappend compared [list $kind $margin $name]
      puts [format "arc %-10s %-34s view %8.1f sign-off %8.1f margin %+6.1f" $corner $name $value $figure $margin]
      if {$margin < -$tolerance} {
        lappend better [list $margin [format "%s %.1f ps" $name $margin]]
      }
    }
  }
  verdict ${corner}_signoff_figures [expr {[llength $unfigured] == 0 && [llength $compared] > 0}] \
    "[llength $compared] arcs timed at sign-off's $process; without a path there: [lrange $unfigured 0 9]"
  foreach kind {setup hold late early through_late through_early} {
    set rows [lsort -real -index 1 [lmap row $compared {expr {[lindex $row 0] eq $kind ? $row : [continue]}}]]
    if {[llength $rows] > 0} {
      puts [format "INFO %s_%s_margin: %d arcs, margin against sign-off %+.1f ps (%s) to %+.1f ps (%s)" \
        $corner $kind [llength $rows] {*}[lrange [lindex $rows 0] 1 2] {*}[lrange [lindex $rows end] 1 2]]
    }
  }
  set better [lmap row [lsort -real -index 0 $better] {lindex $row 1}]
  verdict ${corner}_against_signoff [expr {[llength $better] == 0 && [llength $compared] > 0}] \
    "[llength $compared] arcs against sign-off's timing, tolerance $tolerance ps;\
    [llength $better] better for the chip: [lrange $better 0 9]"
}

if {$failures > 0} {
  puts "FAIL check_liberty: $failures checks failed"
  exit 1
}
puts "PASS check_liberty"
