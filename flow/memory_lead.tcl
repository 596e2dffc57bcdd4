# MEMORY LEAD
# The hand-off views give each clock one shortest clock tree path, and a chip that balances
# its clock to that path counts the port budgets from the earliest memory. The tree stage
# moves the context memories' gates up the tree, where they land at different depths: on
# release 1.3's first layout the context memories led the registers' mean clock arrival by
# 24 to 45 ps at FF and 38 to 71 ps at SS, and the earliest set the views' shortest path
# 8 ps too early for the input hold budgets (run signoff-6). The leads are judged on
# placement estimates, ahead of the stage's repairs, which then mend hold at the memories'
# pins once. These estimates read the leads up to 8 ps short of the routed layout's (run
# lead-1); judged on global routes instead, the hold buffers at memory pins added to those
# of the tree stage and came to 2,074 against 1,277 (run lead-2).
# A moved gate whose memory leads the registers' mean by more than memory_lead_limit, early
# at the fast corner or late at the slow one, gets a buffer ahead of its clock pin, up to
# three, until it no longer does.

# The registers' mean arrival does not move with a buffer ahead of a memory gate.
set block [ord::get_db_block]
set early_sum 0.0
set late_sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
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

set dbu [$block getDbUnitsPerMicron]
set delayed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict get $memory_clock_levels [$master getName]] == 0} {
    continue
  }
  set memory [$inst getName]
  set gate [regsub {u_macro$} $memory u_clock_gate.u_icg]
  set clock_pin [get_pins $memory/clk]
  for {set added 0} {$added <= 3} {incr added} {
    set fast_lead [expr {$register_early - [get_property $clock_pin arrival_min_rise]}]
    set slow_lead [expr {$register_late - [get_property $clock_pin arrival_max_rise]}]
    puts [format "%s leads the registers by %.1f ps at FF and %.1f ps at SS with %d buffers" \
      $memory $fast_lead $slow_lead $added]
    if {$fast_lead <= [dict get $memory_lead_limit fast] && $slow_lead <= [dict get $memory_lead_limit slow]} {
      break
    }
    if {$added == 3} {
      error "$memory leads the registers by [format %.1f/%.1f $fast_lead $slow_lead] ps with three buffers"
    }
    set location [lmap v [[$block findInst $gate] getLocation] {expr {double($v) / $dbu}}]
    insert_buffer -buffer_cell $memory_lead_buffer -load_pins [get_pins $gate/CLK] \
      -location $location -buffer_name memory_lead -net_name memory_lead
    estimate_parasitics -placement
    incr delayed
  }
}
puts "memory lead: $delayed buffers ahead of moved memory gates"
