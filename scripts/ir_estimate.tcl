source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set net_name $::env(IR_NET)
set out_dir $::env(IR_DIR)
set power_table $::env(IR_POWER)
set bump_table [expr {[info exists ::env(IR_BUMPS)] ? $::env(IR_BUMPS) : "signoff/pwe_common.toml"}]
set supply 0.7                      ;# V, typical corner
set drop_limit 3.0                  ;# percent of the supply
file mkdir $out_dir

read_db $layout_dir/$stage.odb
read_corner_libraries typical
read_sdc $sdc_func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]

# RESISTANCES
# The kit's sheet and via resistances; the technology LEF has none above M7.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER {set_pdnsim_net_voltage -net [$other getName] -voltage $supply}
    GROUND {set_pdnsim_net_voltage -net [$other getName] -voltage 0}
  }
}

# INSTANCE POWER
# From the last power analysis where one exists; instances it does not name, and every
# instance without one, take the typical corner's default activity. Each memory draws the
# specification's own figure on top of its Liberty power, as in the sign-off analysis.
set macro_watts {fakeram7_256x256 0.003 fakeram7_2048x39 0.003 fakeram_256x128 0.0015 fakeram_256x64 0.0015}
set matched 0
if {[file exists $power_table]} {
  set file [open $power_table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      if {[dict exists $macro_watts $master]} {
        set total [expr {$total + [dict get $macro_watts $master]}]
      }
      set_pdnsim_inst_power -inst [$inst getName] -power $total
      incr matched
    }
  }
  close $file
}
puts "instance power: $matched instances from $power_table"

# BUMP FEED POINTS
# The grid's M9 block pins become plain wires, and the net is fed only at the bumps' feed
# points. A feed point off the net's own M9 wires stops the run.
set file [open $bump_table]
set points {}
set in_net 0
foreach line [split [read $file] \n] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> name]} {
    set in_net [expr {$name eq $net_name}]
  } elseif {$in_net && [regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    lappend points [list $layer $x $y]
  }
}
close $file
if {[llength $points] == 0} {
  puts "FAIL ir_$net_name: no feed points in $bump_table"
  exit 1
}

set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
set half [expr {round([dict get $strap_m9 width] * $dbu / 2)}]
foreach point $points {
  lassign $point layer_name x y
  set layer [$tech findLayer $layer_name]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set on_wire 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $px - $half && $px + $half <= [$box xMax]
          && [$box yMin] <= $py - $half && $py + $half <= [$box yMax]} {
        set on_wire 1
      }
    }
  }
  if {!$on_wire} {
    puts "FAIL ir_$net_name: feed point $layer_name ($x, $y) is not on a $net_name wire"
    exit 1
  }
  odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
}
$pin setPlacementStatus FIRM
puts "feed points: [llength $points] on $net_name"

# ANALYSIS
set voltage_file $out_dir/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltage_file

# WORST PIN
set file [open $voltage_file]
gets $file
set worst_drop 0
set worst_pin ""
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
  if {$drop > $worst_drop} {
    set worst_drop $drop
    set worst_pin [format "%s (%.2f, %.2f)" $inst $x $y]
  }
}
close $file
set percent [expr {100.0 * $worst_drop / $supply}]
set verdict [expr {$percent <= $drop_limit ? "PASS" : "FAIL"}]
puts [format "%s ir_%s: %.2f %% (at most %.1f), %.1f mV at %s" \
  $verdict $net_name $percent $drop_limit [expr {1000 * $worst_drop}] $worst_pin]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
