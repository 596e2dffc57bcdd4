source flow/settings.tcl

set stage $::env(STAGE)
read_db $layout_dir/$stage.odb
read_corner_libraries slow
set ::clock_tree_built 1
read_corner_parasitics slow $layout_dir/$stage.spef
read_sdc $sdc_func
read_corner_parasitics slow $layout_dir/$stage.spef

# A shorter period may be given to see the check fail.
if {[info exists ::env(BANK_PERIOD)] && $::env(BANK_PERIOD) ne ""} {
  create_clock -name core_clk -period $::env(BANK_PERIOD) [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
}
set period [get_property [get_clocks core_clk] period]
set period_si [sta::time_ui_sta $period]

set failures {}
set record_failures {}
proc fail {message {list failures}} {
  lappend ::$list $message
}

# READ REGISTERS AND GATES
# Registers are found by their RTL names, without the suffix that synthesis adds to a
# register's instance name.
set found {}
foreach cell [get_cells -regexp {(u_builder\.rd_|u_wxbar\.bank_|u_rxbar\.|g_bank).*}] {
  dict lappend found [regsub {\$.*$} [get_full_name $cell] ""] $cell
}

proc cells {names} {
  set result {}
  foreach name $names {
    if {![dict exists $::found $name]} {
      error "no cell $name in the layout netlist"
    }
    lappend result {*}[dict get $::found $name]
  }
  return $result
}

proc pins {cells pattern} {
  set result [get_pins -of_objects $cells -filter "name =~ $pattern"]
  if {[llength $result] == 0} {
    error "no pin $pattern on [get_full_name [lindex $cells 0]]"
  }
  return $result
}

proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set request_registers [cells [list u_builder.rd_req {*}[bits u_builder.rd_bank 4] {*}[bits u_builder.rd_row 8]]]

# The registers that drive a bank memory's enable, write enable and address
proc command_registers {bank} {
  cells [list "u_wxbar.bank_ce\[$bank\]" "u_wxbar.bank_we\[$bank\]" \
    {*}[lrange [bits u_wxbar.bank_addr 128] [expr {8 * $bank}] [expr {8 * $bank + 7}]]]
}

# The clock tree stage clones gates, so the gates that clock a stage are found by walking
# back from its registers' clock pins through the tree's buffers to the first gate.
proc gate_enables {cells clock_pin} {
  set enables {}
  set walked {}
  set pins [pins $cells $clock_pin]
  while {[llength $pins] > 0} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $walked [get_full_name $net]]} {
        continue
      }
      dict set walked [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
          lappend enables {*}[pins $cell ENA]
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set pins $next
  }
  if {[llength $enables] == 0} {
    error "no clock gate on the clock path of [get_full_name [lindex $cells 0]]"
  }
  return $enables
}

# STAGE TIMING
# Each start register is timed alone to every end of the stage that it reaches through
# the netlist, at setup and at hold. Every such pair must have a constrained path, so an
# exception, a disabled arc or a constant that removes one fails here, and every path
# found must be a plain register or gate check one cycle long. Stages shared by banks
# are timed once.
set stages {}
set pairs_timed 0
set cone_starts {}
set cone_ends {}

proc plain_check {path delay} {
  if {[$path is_unconstrained]} {
    return "unconstrained"
  }
  if {[$path is_path_delay]} {
    return "timed by a set_max_delay or set_min_delay"
  }
  if {!([$path is_check] || [$path is_gated_clock])} {
    return "timed as [$path check_role], not as a register or gate check"
  }
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} {
      return "its $end is not core_clk"
    }
  }
  # The required time less the capture clock's own delay and the check's margin leaves the
  # capture edge, the uncertainty and the pessimism removal, which stay far under a quarter
  # of a period. A multicycle path moves the edge by whole periods.
  set edge [sta::ClockEdge_time [$path target_clk_edge]]
  if {$delay eq "max"} {
    set rest [expr {[$path data_required_time] - $edge - $::period_si - [$path target_clk_delay] + [$path margin]}]
  } else {
    set rest [expr {[$path data_required_time] - $edge - [$path target_clk_delay] - [$path margin]}]
  }
  if {abs($rest) > $::period_si / 4} {
    return [format "captured %+d cycles from a plain check's edge, as by a multicycle path" \
      [expr {round($rest / $::period_si)}]]
  }
  return ""
}

proc time_stage {key starts ends {every_start 1}} {
  if {[dict exists $::stages $key]} {
    return
  }
  lappend ::cone_starts {*}$starts
  lappend ::cone_ends {*}$ends
  set wanted {}
  foreach pin $ends {
    dict set wanted [get_full_name $pin] $pin
  }
  set reached {}
  set worst ""
  foreach start $starts {
    set start_name [get_full_name $start]
    set targets {}
    set outputs [get_pins -of_objects $start -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $wanted $name]} {
        dict set targets $name [dict get $wanted $name]
        dict set reached $name 1
      }
    }
    if {[dict size $targets] == 0} {
      if {$every_start} {
        fail "$key: $start_name reaches no end of the stage in the netlist"
      }
      continue
    }
    foreach delay {max min} {
      set timed {}
      set paths [find_timing_paths -path_delay $delay -from $start -to [dict values $targets] \
        -group_path_count [dict size $targets] -endpoint_path_count 1]
      foreach path $paths {
        set end_name [get_full_name [get_property $path endpoint]]
        dict set timed $end_name 1
        set reason [plain_check $path $delay]
        if {$reason ne ""} {
          fail "$key: $start_name -> $end_name at [expr {$delay eq "max" ? "setup" : "hold"}] is $reason"
          continue
        }
        if {$delay eq "max"} {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] $end_name]
          }
        }
      }
      foreach name [dict keys $targets] {
        if {![dict exists $timed $name]} {
          fail "$key: no [expr {$delay eq "max" ? "setup" : "hold"}] path from $start_name to $name, though the netlist connects them"
        }
      }
      incr ::pairs_timed [dict size $timed]
    }
  }
  foreach name [dict keys $wanted] {
    if {![dict exists $reached $name]} {
      fail "$key: no start of the stage reaches $name in the netlist"
    }
  }
  if {$worst eq ""} {
    fail "$key: no constrained path"
  } else {
    puts [format "%-14s %4d starts %4d ends, worst %.1f ps %s -> %s" $key [llength $starts] [dict size $wanted] {*}$worst]
  }
  dict set ::stages $key $worst
}

# The request registers into themselves, as rd_accept drops the request, and into every
# clock gate enable that they reach: the write crossbar's half data gates and the
# builder's landing gates with their clones. Each is timed once for all banks.
set request_names {}
foreach pin [pins $request_registers D] {
  dict set request_names [get_full_name $pin] 1
}
set accept_ends {}
set gate_ends {}
foreach pin [get_fanout -from [get_pins -of_objects $request_registers -filter "direction == output"] -flat \
    -endpoints_only -trace_arcs all] {
  if {[dict exists $request_names [get_full_name $pin]]} {
    lappend accept_ends $pin
  } elseif {[get_name $pin] eq "ENA"} {
    lappend gate_ends $pin
  }
}
if {[llength $accept_ends] != [dict size $request_names]} {
  fail "accept: rd_accept reaches [llength $accept_ends] of the [dict size $request_names] request registers in the netlist"
}
time_stage accept $request_registers $accept_ends
time_stage request_gate $request_registers $gate_ends 0

set columns {request command select memory_gate memory pair_gate pair row_gate row data_gate}
set keys {}
for {set bank 0} {$bank < 16} {incr bank} {
  set pair [expr {$bank >> 1}]
  set row [expr {$bank >> 2}]
  set macro [cells "g_bank\[$bank\].u_bank.u_sram.u_macro"]
  set read_taken [cells "g_bank\[$bank\].u_bank.read_taken"]
  set enable [cells "u_wxbar.bank_ce\[$bank\]"]
  set select [cells "u_wxbar.bank_rd_sel\[$bank\]"]
  set capture [cells "u_rxbar.pair_capture\[$pair\]"]
  set pair_loaded [cells "u_rxbar.pair_loaded\[$pair\]"]
  set row_loaded [cells "u_rxbar.row_loaded\[$row\]"]
  set pair_data [cells [bits "u_rxbar.g_pair\[$pair\].data" 256]]
  set row_data [cells [bits "u_rxbar.g_row\[$row\].data" 256]]
  set builder_data [cells [bits u_rxbar.rd_data 256]]

  time_stage "request $bank" $request_registers [pins [concat [command_registers $bank] $select] D]
  time_stage "command $bank" [command_registers $bank] \
    [concat [pins $macro ce_in] [pins $macro we_in] [pins $macro addr_in*]]
  time_stage "select $bank" $select [pins [concat $read_taken $capture] D]
  time_stage "memory_gate $bank" $enable [gate_enables $macro clk]
  time_stage "memory $bank" [concat $macro $read_taken] [pins $pair_data D]
  time_stage "pair_gate $pair" $capture [concat [gate_enables $pair_data CLK] [pins $pair_loaded D]]
  time_stage "pair $pair" [concat $pair_data $pair_loaded] [pins $row_data D]
  time_stage "row_gate $pair" $pair_loaded [concat [gate_enables $row_data CLK] [pins $row_loaded D]]
  time_stage "row $row" [concat $row_data $row_loaded] [pins $builder_data D]
  time_stage "data_gate $row" $row_loaded [gate_enables $builder_data CLK]
  dict set keys $bank [list "request $bank" "command $bank" "select $bank" "memory_gate $bank" \
    "memory $bank" "pair_gate $pair" "pair $pair" "row_gate $pair" "row $row" "data_gate $row"]
}

# EXCEPTIONS IN THE TIMER
# The constraints as the timer holds them, whatever file or loop set them, are written out
# and read back with each exception, disabled arc and case analysis recorded. One whose
# objects touch the read's cone (what the read's registers reach that reaches its ends),
# or that names core_clk or no object at all, fails.
set start_outputs [get_pins -of_objects $cone_starts -filter "direction == output"]
set cone_pins {}
set fanout {}
foreach pin [get_fanout -from $start_outputs -flat -trace_arcs all] {
  dict set fanout [get_full_name $pin] 1
}
foreach pin [get_fanin -to $cone_ends -flat -trace_arcs all] {
  set name [get_full_name $pin]
  if {[dict exists $fanout $name]} {
    dict set cone_pins $name $pin
  }
}
foreach pin [concat $start_outputs $cone_ends] {
  dict set cone_pins [get_full_name $pin] $pin
}
set stage_cells {}
foreach cell [concat $cone_starts [get_cells -of_objects $cone_ends]] {
  dict set stage_cells [get_full_name $cell] 1
}
set cone_cells $stage_cells
set cone_nets {}
set cone_masters {}
foreach pin [dict values $cone_pins] {
  set cell [get_cells -of_objects $pin]
  dict set cone_cells [get_full_name $cell] 1
  dict set cone_masters [get_property $cell ref_name] 1
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set cone_nets [get_full_name $net] 1
  }
}

proc on_read {object} {
  switch [sta::object_type $object] {
    Clock { return [expr {[get_name $object] eq "core_clk"}] }
    Pin {
      return [expr {[dict exists $::cone_pins [get_full_name $object]]
        || [dict exists $::stage_cells [get_full_name [get_cells -of_objects $object]]]}]
    }
    Instance { return [dict exists $::cone_cells [get_full_name $object]] }
    Net { return [dict exists $::cone_nets [get_full_name $object]] }
    LibertyCell { return [dict exists $::cone_masters [get_name $object]] }
    LibertyPort { return [dict exists $::cone_masters [get_name [get_property $object lib_cell]]] }
    default { return 0 }
  }
}

proc any_on_read {objects} {
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_} $object] && [on_read $object]} {
      return 1
    }
  }
  return 0
}

set recorded {}
set read_back 0
proc record {command args} {
  lappend ::recorded [list $command {*}$args]
}
proc count_command {args} {
  incr ::read_back
}

set constraints $report_dir/bank_read_slack.sdc
write_sdc -no_timestamp $constraints
set reader [interp create -safe]
interp alias $reader unknown {} count_command
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers} {
  interp alias $reader $command {} $command
}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_clock_gating_check set_sense set_clock_sense}
foreach command $exception_commands {
  interp alias $reader $command {} record $command
}
set file [open $constraints]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
  fail "the constraints as the timer holds them could not be read back from $constraints: $message" record_failures
}
interp delete $reader
incr read_back [llength $recorded]
if {$read_back == 0} {
  fail "no constraint read back from $constraints" record_failures
}

set exceptions_on_read 0
foreach entry $recorded {
  set command [lindex $entry 0]
  set arguments [lrange $entry 1 end]
  set fields {}
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge field]} {
      incr index
      dict lappend fields $field [lindex $arguments $index]
    } elseif {[regexp {^-(pins|clocks|objects)$} $argument]} {
      incr index
      lappend objects {*}[lindex $arguments $index]
    } elseif {![string match -* $argument]} {
      lappend objects {*}$argument
    }
  }
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
    set applies 1
    foreach field {from to} {
      if {[dict exists $fields $field] && ![any_on_read [concat {*}[dict get $fields $field]]]} {
        set applies 0
      }
    }
    if {[dict exists $fields through]} {
      foreach through [dict get $fields through] {
        if {![any_on_read $through]} {
          set applies 0
        }
      }
    }
  } elseif {$command eq "set_clock_gating_check"} {
    set applies [expr {[llength [lsearch -all -inline -regexp $objects {^_[0-9a-f]+_p_}]] == 0 || [any_on_read $objects]}]
  } else {
    set applies [any_on_read $objects]
  }
  if {$applies} {
    incr exceptions_on_read
    set names {}
    foreach object [concat {*}[concat {*}[dict values $fields]] $objects] {
      if {![regexp {^_[0-9a-f]+_p_} $object]} {
        continue
      }
      lappend names [expr {[sta::object_type $object] in {Clock LibertyCell LibertyPort}
        ? [get_name $object] : [get_full_name $object]}]
    }
    fail "$command [join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? " and [expr {[llength $names] - 4}] more" : ""}] touches the read path" record_failures
  }
}

# A case analysis or a tie that holds a pin of the cone removes paths, wherever it is set.
set constants 0
foreach {name pin} $cone_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    incr constants
    if {$constants <= 10} {
      fail "$name on the read path is held at $value" record_failures
    }
  }
}
if {$constants > 10} {
  fail "[expr {$constants - 10}] more pins on the read path are held constant" record_failures
}

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/bank_read_slack.rpt w]
puts $report "Setup slack of the bank read path at the slow corner, core clock [format %.0f $period] ps, in ps"
puts $report ""
puts $report [format "%-4s  %-4s %-3s %-5s %-4s  %-18s  %s" bank half row pair side "x, y (um)" \
  [join [lmap column [concat $columns worst] {format %12s $column}] " "]]
set negative 0
set overall ""
for {set bank 0} {$bank < 16} {incr bank} {
  set values {}
  set worst ""
  foreach key [dict get $keys $bank] column $columns {
    set found_path [dict get $stages $key]
    if {$found_path eq ""} {
      lappend values none
      set worst none
      continue
    }
    set slack [lindex $found_path 0]
    lappend values [format %.1f $slack]
    if {$worst ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    if {$overall eq "" || $slack < [lindex $overall 0]} {
      set overall [list $slack $bank $column {*}[lrange $found_path 1 2]]
    }
  }
  if {$worst ne "none" && $worst < 0} {
    incr negative
  }
  lappend values [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]

  set box [[$block findInst [get_full_name [cells "g_bank\[$bank\].u_bank.u_sram.u_macro"]]] getBBox]
  puts $report [format "%-4d  %-4s %-3d %-5s %-4s  %8.3f, %8.3f  %s" \
    $bank [expr {$bank & 8 ? "east" : "west"}] [expr {($bank >> 2) & 1}] \
    [expr {$bank & 2 ? "outer" : "inner"}] [expr {$bank & 1 ? "far" : "near"}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [join [lmap value $values {format %12s $value}] " "]]
}
puts $report ""
if {$overall ne ""} {
  puts $report [format "worst %.1f ps, bank %d, stage %s: %s -> %s" {*}$overall]
}
foreach key {accept request_gate} label {"request registers to themselves" "request registers to gate enables"} {
  set found_path [dict get $stages $key]
  if {$found_path eq ""} {
    puts $report "$label: none"
    continue
  }
  puts $report [format "%s: %.1f ps, %s -> %s" $label {*}$found_path]
  if {[lindex $found_path 0] < 0} {
    fail "$label: negative setup slack"
  }
}
puts $report "paths: $pairs_timed start and end pairs timed at setup and hold, each a plain check one cycle long"
puts $report "exceptions: $exceptions_on_read of [llength $recorded] exceptions, disabled arcs and case analyses touch\
  the read's [dict size $cone_pins] pins; $constants of those pins held constant"
puts $report ""
puts $report "Edges count from the request registered in the builder (0) to the data in u_rxbar.rd_data (5)."
puts $report "request (0-1): u_builder.rd_req, rd_bank, rd_row to the bank's bank_ce, bank_we, bank_rd_sel, bank_addr"
puts $report "command (1-2): bank_ce, bank_we, bank_addr to the memory's ce_in, we_in, addr_in"
puts $report "select (1-2): bank_rd_sel to the bank's read_taken and its pair's pair_capture"
puts $report "memory_gate (1-2): bank_ce to the enable of the memory's own clock gate"
puts $report "memory (2-3): the memory's read data and read_taken to the pair register"
puts $report "pair_gate (2-3): pair_capture to the pair gate's enable and pair_loaded"
puts $report "pair (3-4): the pair register and pair_loaded to the row register"
puts $report "row_gate (3-4): pair_loaded to the row gate's enable and row_loaded"
puts $report "row (4-5): the row register and row_loaded to the builder data register u_rxbar.rd_data"
puts $report "data_gate (4-5): row_loaded to the builder data gate's enable"
puts $report "A gate is found on its registers' clock paths, so the tree's clones of it are timed with it."
puts $report "The request registers' own loop through rd_accept and the gate enables they reach (the write"
puts $report "crossbar's half data gates, the builder's landing gates) are timed for all banks at once."
close $report
puts [exec cat $report_dir/bank_read_slack.rpt]

if {$negative > 0} {
  fail "$negative banks have a read path with negative setup slack"
}
set faults [expr {[llength $failures] + [llength $record_failures]}]
if {$faults > 0} {
  foreach message [lrange $failures 0 199] {
    puts "FAIL: $message"
  }
  if {[llength $failures] > 200} {
    puts "FAIL: [expr {[llength $failures] - 200}] more timing faults, not listed"
  }
  foreach message $record_failures {
    puts "FAIL: $message"
  }
  puts "FAIL: $faults faults in the bank read path, [llength $failures] in its timing and\
    [llength $record_failures] in the timer's constraints"
  exit 1
}
puts "PASS: every stage and gate enable of every bank's read meets setup, with no exception on the read"
