# STAGES
# From one net, the next chain stage is found through buffers and inverters, counting the
# inversions and keeping the cells passed on the way: a scan flop's SI pin or an output port.
proc next_stages {net} {
  set found {}
  set queue [list $net 0 {}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted cells]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted $cells]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted [concat $cells [list $inst]]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}] [concat $cells [list $inst]]
      }
    }
  }
  return $found
}
