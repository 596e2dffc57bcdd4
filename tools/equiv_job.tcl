lassign $argv netlist stages work threads golden design search     ;# from the project root
if {$threads eq ""} { set threads 4 }
if {$design eq ""} { set design design.json }
set platform $::env(PLATFORM_DIR)
set top pwe

# The checker refuses paths through links and inputs in its own folder, so the work
# folder is resolved to its real place and the inputs go one folder below it.
file mkdir $work
set work [file dirname [file normalize [file join $work .here]]]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

# LIBRARIES
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}

# REFERENCE
# The scan outputs are not compared: the RTL ties them low and the layout stitches them.
set source [open $design]
regexp {"files":\s*\[([^\]]*)\]} [read $source] -> names
close $source
set files [lmap name [regexp -all -inline {"[^"]+"} $names] { string trim $name {"} }]
set lib_words {}
foreach lib $libs { lappend lib_words --lib $lib }
if {$golden eq ""} {
  exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
    --findings $inputs/ref.found -o $inputs/ref.v {*}$files 2> $work/ref.log
}

# CANDIDATE
# A copy of the netlist without the scan_out port, whose drivers stay on a plain wire, and
# without the layout's idle spare cells: those whose outputs are open, and the tie cells
# that hold only those. A spare that a patch put to use stays and is compared.
proc drop_idle_spares {text} {
  set blocks [regexp -all -inline -indices -line {^\s*\w+\s+spare_\w+\s*\((?:[^;]|\n)*?\);\n} $text]
  set idle {}
  set ties {}
  foreach block $blocks {
    set body [string range $text {*}$block]
    set outputs [regexp -all -inline {\.(?:Y|QN)\(\s*([^()\s]+)\s*\)} $body]
    if {[regexp {\.(?:H|L)\(\s*([^()\s]+)\s*\)} $body -> tie_net]} {
      lappend ties $block $tie_net
    } elseif {[llength $outputs] == 0} {
      lappend idle $block
    }
  }
  foreach {block tie_net} $ties {
    set readers [regexp -all "\\(\\s*[regsub -all {\W} $tie_net {\\&}]\\s*\\)" $text]
    foreach other $idle {
      incr readers -[regexp -all "\\(\\s*[regsub -all {\W} $tie_net {\\&}]\\s*\\)" [string range $text {*}$other]]
    }
    if {$readers == 1} {
      lappend idle $block
    }
  }
  set kept {}
  set start 0
  foreach block [lsort -integer -index 0 $idle] {
    append kept [string range $text $start [expr {[lindex $block 0] - 1}]]
    set start [expr {[lindex $block 1] + 1}]
  }
  append kept [string range $text $start end]
  return $kept
}

proc copy_without_scan_out {netlist copy_name} {
  set source [open $netlist]
  set text [drop_idle_spares [read $source]]
  close $source
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  regsub {,\s*scan_out\s*\)} $header ")" header
  set text $header[string range $text $header_end+1 end]
  regsub {output\s+\[17:0\]\s+scan_out;} $text {wire [17:0] scan_out;} text
  set copy [open $copy_name w]
  puts -nonewline $copy $text
  close $copy
}
copy_without_scan_out $netlist $inputs/net.v

# A layout netlist is compared with the synthesized netlist, which the RTL job has proved
# equal to the RTL. Registers keep their names through the layout, so they are paired one
# to one, and the layout's scan flops may hold the complement of the synthesized flop.
if {$golden ne ""} {
  copy_without_scan_out $golden $inputs/golden.v
}

if {$stages ne ""} {
  file copy $stages $inputs/stages
}

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
if {$golden ne ""} {
  puts $job "  - \['in/golden.v'\]"
  puts $job "  - \['in/net.v'\]"
} else {
  puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
# A search for the points that differ pairs every register one to one, in the same
# polarity, and lists each point that differs or stays open.
if {$golden ne ""} {
  puts $job "registers: paired"
  if {$search eq "points"} {
    puts $job "search: points"
  } else {
    puts $job "polarity: either"
  }
  puts $job "controls: plain"
  puts $job "cloned_gates: allow"
} else {
  # Values that the RTL leaves open may take any value in the netlist.
  set golden_x free
  set findings [open $inputs/ref.found]
  foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
  }
  close $findings
  puts $job "mode: replace"
  puts $job "golden_x: $golden_x"
}
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'hclk'\]"
puts $job "constants: {scan_en: 0}"
# Two unrelated clocks: glitches and crossings are left to the crossing check.
puts $job "control_rule: off"
if {$stages ne "" && $golden eq ""} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
puts $work
