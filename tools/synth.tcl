lassign $argv out_dir threads top design        ;# from the project root
if {$top eq ""} { set top pwe }
if {$design eq ""} { set design design.json }
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# Slow corner only. The first library sets the units (ps, fF); the macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# Flops are limited to those with a scan twin, since the layout swaps DFFHQN for SDFH.
# SLVT flops are barred to keep the SLVT share for logic. No clock gates are inferred:
# those of the RTL have their test enable on scan_en, and an inferred one would not.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
  *DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set source [open $design]
regexp {"files":\s*\[([^\]]*)\]} [read $source] -> names
close $source
set files [lmap name [regexp -all -inline {"[^"]+"} $names] { string trim $name {"} }]
read_rtl -top $top {*}$files

# REGISTERS
# Registers keep their names, polarity and count, so that the RTL check pairs them.
# Choices whose arms agree are built as gates where a run from power-up would
# otherwise show x that the RTL does not, as in a four-state gate simulation.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pwe_func.sdc

# Port budgets count from the registers' mean clock arrival, so the depth of the
# clock tree must not be charged to the ports. A zero latency says so.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# NETLIST
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# The flow reads one constraint file, so the sourced files are folded into a copy.
set copy [open $out_dir/$top.sdc w]
set source [open constraints/pwe_func.sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
    set part [open constraints/$name]
    puts $copy [read $part]
    close $part
  } else {
    puts $copy $line
  }
}
close $source
close $copy
