source flow/settings.tcl
source scripts/own_check.tcl

# The abstract and slow timing view, read as a chip top reads them: with the kit's
# technology and cell views and nothing else from this repository. A small top drives one
# port of each budget through a kit buffer and times it.
set key views_read
set views $::env(HANDOFF_DIR)
set failures {}

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
if {![file exists $views/pwe.lef] || ![file exists $views/pwe_slow.lib]} {
  puts "FAIL $key: the abstract or the slow timing view is missing in $views"
  exit 1
}
read_lef $views/pwe.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $views/pwe_slow.lib

# TOP
set top $views/views_read_top.v
set file [open $top w]
puts $file {module chip (input clk, input fclk, input valid_in, input ready_in, output ready_out,
  output data_out, output rdata_out);
  wire valid, ready;
  BUFx4_ASAP7_75t_R u_valid (.A(valid_in), .Y(valid));
  BUFx4_ASAP7_75t_R u_ready (.A(ready_in), .Y(ready));
  pwe u_pwe (.core_clk(clk), .hclk(fclk), .cell_valid(valid), .pkt_ready(ready),
    .cell_ready(ready_out), .pkt_data({data_out, 255'bz}), .ahb_hrdata({rdata_out, 31'bz}));
endmodule}
close $file
read_verilog $top
link_design chip

# ABSTRACT
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend failures "no master $design in the abstract"
} else {
  set pins [llength [$master getMTerms]]
  set supplies [llength [lsearch -all -inline -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
  puts "abstract: $pins pins, $supplies supply pins, [llength [$master getObstructions]] obstruction shapes"
  if {$supplies != 2} {
    lappend failures "$supplies supply pins in the abstract"
  }
}

# TIMING
create_clock -name core_clk -period 678 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports fclk]
set_input_delay 270 -clock core_clk [get_ports valid_in]
set_input_delay 340 -clock core_clk [get_ports ready_in]
set_output_delay 305 -clock core_clk [get_ports {ready_out data_out}]
set_output_delay 900 -clock hclk [get_ports rdata_out]
set_load 4 [all_outputs]
foreach {kind from_to port} {input -from valid_in input -from ready_in output -to ready_out
    output -to data_out output -to rdata_out} {
  foreach side {max min} {
    set paths [find_timing_paths $from_to [get_ports $port] -path_delay $side]
    if {[llength $paths] == 0} {
      lappend failures "no $side path $from_to $port"
      continue
    }
    puts [format "%-10s %-3s slack %8.1f ps at %s" $port $side [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}

own_verdict $key $failures "the abstract and slow view read with the kit's views alone, every port timed" tb/pending
