source flow/settings.tcl

read_db $layout_dir/4_spares.odb
read_slow_libraries
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer, so the logic behind it sees one load and one
# driver whatever the outside does.
buffer_ports -inputs -outputs

# An input that nothing reads keeps no buffer, which would only leave an endpoint that no
# constraint can reach.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set output_net [$output getNet]
    if {$output_net eq "NULL" || ([llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
    }
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_tie_fanout
repair_design

# SETUP REPAIR
# Setup at SS with ideal clocks; hold waits for the clock tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/4_place_$net.rpt
}

write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
