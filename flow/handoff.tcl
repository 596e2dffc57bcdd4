source flow/settings.tcl

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_db $layout_dir/final.odb
read_corner_libraries $corner

# CONSTRAINTS AND PARASITICS
# The copy of the functional constraints has no driving cell on the ports, which would
# count the slow library's buffer into every arc of the view. The extraction is the
# hand-off one, read before the constraints and again after them, as sign-off reads it.
set ::clock_tree_built 1
read_spef $handoff_dir/pwe_$corner.spef
read_sdc $handoff_dir/view_constraints/pwe_func.sdc
read_spef $handoff_dir/pwe_$corner.spef

# TIMING VIEW
write_timing_model -library_name pwe_$corner -cell_name $design $handoff_dir/pwe_$corner.lib

# DELAY DERATES
# The model's setup, hold and period checks carry the on-chip variation derates of the
# constraints, but its delays are written without them whatever the options, so clock to
# output and the paths through the block come out 5% short late and 5% long early against
# sign-off. Their cell_rise and cell_fall values are scaled here by the constraints'
# design-wide derates, the early groups (those with an sdf_cond) by the early one and the
# others by the late one; the model writes the sdf_cond ahead of the tables. Transitions,
# checks and the clock tree paths, which give the nominal insertion delay, stay as written.
set channel [file tempfile written]
close $channel
write_sdc $written
set file [open $written]
set constraints [read $file]
close $file
file delete $written
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $constraints -> factor]} {
    error "the constraints set no design-wide $side derate"
  }
  dict set derates $side $factor
}

proc scale_numbers {line factor} {
  set scaled ""
  while {[regexp -indices {[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} $line span]} {
    lassign $span first last
    append scaled [string range $line 0 $first-1] [format %.2f [expr {[string range $line $first $last] * $factor}]]
    set line [string range $line $last+1 end]
  }
  append scaled $line
}

set view $handoff_dir/pwe_$corner.lib
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set type ""
set side late
set factor ""
set derated [lmap line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*timing\(\) \{} {
      set type ""
      set side late
    }
    {^\s*timing_type : (\w+);} {
      set type [lindex $match 1]
    }
    {^\s*sdf_cond :} {
      set side early
    }
    {^\s*cell_(rise|fall)\(} {
      if {$type in {rising_edge combinational}} {
        set factor [dict get $derates $side]
      }
    }
    {^\s*\}$} {
      set factor ""
    }
    {^\s*(values\()?"} {
      if {$factor ne ""} {
        set line [scale_numbers $line $factor]
      }
    }
  }
  set line
}]
set file [open $view w]
puts $file [join $derated \n]
close $file

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, M8 and M9 included.
# Their 1.6 um straps stand 1.525 um apart, less than the two 1.0 um spacings that a long
# wire beside a wide strap needs, so the grid leaves the top no track there either.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/pwe.lef
}
