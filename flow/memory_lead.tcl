# MEMORY LEAD
# The hand-off views give each clock one shortest clock tree path, and a chip that balances
# its clock to it counts the port budgets from the earliest memory. The moved context gates
# land at different depths, and on run signoff-6 the earliest context memory led the
# registers' mean clock arrival by 45 ps at FF, which put the views' input hold up to 8 ps
# short of the budgets. A moved gate whose memory leads by more than memory_lead_limit, early
# at the fast corner or late at the slow one, gets a buffer ahead of its clock pin, up to
# three. The leads are judged on placement estimates, ahead of the stage's hold repair, though
# the routed layout reads them up to 7 ps larger at FF and 10 ps at SS (run lead-3). Global
# routes drift as far, and judged there the memories' data pins were repaired for hold twice
# (run lead-2).

# The core clock registers' mean arrival does not move with a buffer ahead of a memory gate.
# Early arrivals at the fast corner and late ones at the slow corner are the two that a
# session with both corners gives.
set block [ord::get_db_block]
set early_sum 0.0
set late_sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    continue
  }
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_early [expr {$early_sum / $count}]
set register_late [expr {$late_sum / $count}]
puts [format "registers' mean clock arrival: %.1f ps early at FF, %.1f ps late at SS, %d registers" \
  $register_early $register_late $count]

# A buffer on a tree net also delays the other memories on it, so every moved memory is
# judged again after each pass.
set dbu [$block getDbUnitsPerMicron]
set buffers [dict create]
for {set pass 1} {true} {incr pass} {
  set added 0
  foreach gate $moved_gates {
    set memory [regsub {u_clock_gate\.u_icg$} $gate u_macro]
    set clock_pin [get_pins $memory/clk]
    set fast_lead [expr {$register_early - [get_property $clock_pin arrival_min_rise]}]
    set slow_lead [expr {$register_late - [get_property $clock_pin arrival_max_rise]}]
    set placed [expr {[dict exists $buffers $memory] ? [dict get $buffers $memory] : 0}]
    puts [format "pass %d: %s leads the registers by %.1f ps at FF and %.1f ps at SS with %d buffers" \
      $pass $memory $fast_lead $slow_lead $placed]
    if {$fast_lead <= [dict get $memory_lead_limit fast] && $slow_lead <= [dict get $memory_lead_limit slow]} {
      continue
    }
    if {$placed == 3} {
      error "$memory leads the registers by [format %.1f/%.1f $fast_lead $slow_lead] ps with three buffers"
    }
    set location [lmap v [[$block findInst $gate] getLocation] {expr {double($v) / $dbu}}]
    insert_buffer -buffer_cell $memory_lead_buffer -load_pins [get_pins $gate/CLK] \
      -location $location -buffer_name memory_lead -net_name memory_lead
    estimate_parasitics -placement
    dict incr buffers $memory
    incr added
  }
  if {$added == 0} {
    break
  }
}
puts "memory lead: [tcl::mathop::+ 0 {*}[dict values $buffers]] buffers ahead of [dict size $buffers] moved memory gates"
