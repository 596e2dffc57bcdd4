# DESIGN AND KIT
set design pwe
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# Corners: SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C. The macros have one view, which
# serves every corner.
proc corner_libraries {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend libs $::platform/lib/NLDM/$master.lib
  }
  return $libs
}
set slow_libs [corner_libraries slow]

# A folder may be given whose copies of the sequential libraries replace the kit's. The
# kit's clock gates carry a condition on their clock arc that the timer reads as no clock
# edge while the test enable is high, so in scan shift every register behind a gate is
# unclocked; sign-off reads the libraries without that condition.
proc read_slow_libraries {{sequential_dir ""}} {
  foreach lib $::slow_libs {
    if {$sequential_dir ne "" && [string match *_SEQ_* [file tail $lib]]} {
      set lib $sequential_dir/[file tail $lib]
    }
    read_liberty $lib
  }
}

# Setup is repaired at the slow corner and hold at both, in one session.
proc read_corner_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Every corner is given the extraction by name, so that no corner is left on estimates.
proc read_corner_parasitics {corners spef} {
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# FLOORPLAN
set core_utilization 0.56           ;# cells and macros together
set core_aspect 1.7                 ;# width over height, long edge south
set core_frozen {525.042 309.150}    ;# {width height} in um, fixed at RTL freeze from the synthesized area
set core_margin 2.16                ;# die edge to core, four rows
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set macro_grid 0.048                ;# M4 and M5 pitch, so macro pins fall on tracks
set macro_halo 2.0                  ;# rows cut this far around every macro
set macro_back_gap 0.48             ;# between macros standing back to back, for M4 spacing
set south_band 24.0                 ;# intake pin registers and builder output stage
set spine_width 70.0
set engine_pair_channel_least 12.0  ;# the engine row's spare width is shared among its channels
set bank_pair_channel 20.0          ;# between the two facing banks of a pair
set bank_pair_gap 20.0              ;# between the inner and outer pair of a row
set bank_row_channel 15.0           ;# cell-free, between the two bank rows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_list flow/pins.csv
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.1}  ;# capacity held back in global routing
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# each threshold voltage needs its own
set physical_cells {TAPCELL* FILLER* DECAP*}  ;# no logic, left out of the final netlist

# POWER GRID
set rail_width 0.018
set grid_pin_layer M9
# The engine row's channels between context memories are 13.7 um wide. At a 10.8 um M5
# pitch each took one strap of a net, and its rails ran 10 um to a leaf clock buffer at
# the channel's end. The M6 pitch and the memories' M5 pitch feed the small memories'
# 5.6 mW. At a 6.25 um M8 and M9 pitch every 16 um bump covers two or three M9 straps of
# its net, wherever the bump lattice falls. M8 and M9 stay at 1.6 um, under the 1.805 um
# that needs two cuts a via and the 2 um widest wire.
set strap_m5 {width 0.12 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 pitch 21.6 offset 5.4}
set strap_m8 {width 1.6 pitch 6.25 offset 3.125}
set strap_m9 {width 1.6 pitch 6.25 offset 3.125}
set macro_strap_m5 {width 0.12 pitch 2.7 offset 1.35}

# SCAN
set scan_enable scan_en
set scan_chains {core_clk 16 hclk 2}  ;# clock port and chain count, chains numbered in this order
set chain_strips 4                  ;# east and west runs of a chain through its band
set scan_tie_cell TIELOx1_ASAP7_75t_R
set sync_first_stage {*sync*first*}  ;# never the last flop of a chain

# PLACEMENT
set place_density $core_utilization
set held_port_cones {}               ;# {port depth ...}: logic held beside an input's pin through global placement

# SPARE CELLS
# A cluster's cells stand side by side in one row, in this order, with every input on the
# cluster's tie-low cell and every output open. The tree stage moves the flop's clock to
# the nearest leaf of spare_clock's tree.
set spare_prefix spare_
set spare_clock core_clk
set spare_cells {
  tie_low  TIELOx1_ASAP7_75t_R
  inv_0    INVx2_ASAP7_75t_R
  inv_1    INVx2_ASAP7_75t_R
  buf      BUFx4f_ASAP7_75t_R
  nand_0   NAND2x1_ASAP7_75t_R
  nand_1   NAND2x1_ASAP7_75t_R
  nor_0    NOR2x1_ASAP7_75t_R
  nor_1    NOR2x1_ASAP7_75t_R
  aoi      AOI21x1_ASAP7_75t_R
  oai      OAI21x1_ASAP7_75t_R
  xor      XOR2x1_ASAP7_75t_R
  flop     SDFHx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
}
set spare_reach 50                  ;# um, from any cell to the centre of its nearest cluster
set spare_cover 45                  ;# um, the reach the stage places for, since cells move after it
set spare_patch_reach 100           ;# um
set spare_patch_clusters 2          ;# clusters within the patch reach, 20 gates and 2 flops
set revision_ties {*g_revision*u_revision_tie*}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# From the tree on, scan flops and clock gates may be resized, but not to the DC clock
# gates, whose enable setup (114 ps against 64 ps) cost an enable path from pkt_ready 30 ps.
set sizing_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICGx*DC_*}
# The kit's delay cells fall under the fractional drives that are barred. Hold repair may
# use them: on one layout they took the hold cells from 2,157 to 1,559 um2 at about the
# same count (run area-3).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc set_sizing_cells {} {
  set_dont_use $::sizing_dont_use
  unset_dont_use [get_lib_cells $::hold_cells]
}

# TIMING
set sdc_func $::env(SDC_FUNC)

# The functional constraints hold scan_en low. The flow frees it again, so that the shift
# paths of the chains get hold repair and the clock gates' test enable is timed. Its own
# paths then take about the shift clock's budget (7 ns after a 3 ns input delay) rather
# than one core clock cycle, since scan_en only changes in scan shift.
set scan_enable_cycles 10
# The router's extraction reads hold at the memories' data pins up to 7.2 ps better than
# sign-off (run correlation-1). Their clock pins get 3 ps more hold uncertainty in the flow
# than the constraints' 8 ps, so that with the 5 ps hold margin 8 ps stays in hand there.
set macro_hold_uncertainty 11       ;# ps

proc read_flow_constraints {} {
  read_sdc $::sdc_func
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
  set_clock_uncertainty -hold $::macro_hold_uncertainty $macro_clocks
  set scan_enable [get_ports $::scan_enable]
  unset_case_analysis $scan_enable
  set_multicycle_path -setup $::scan_enable_cycles -from $scan_enable
  set_multicycle_path -hold [expr {$::scan_enable_cycles - 1}] -from $scan_enable
}

# CLOCK TREE
# Clock wires are estimated on M5, which the tree's trunks use, instead of the platform's
# mean over all layers (51 against 19 ohm/um). SLVT buffers of x8 and up took the
# insertion delay from about 510 to 425 ps and the setup TNS before repair from -18.4 to
# -13.2 ns, against LVT buffers of x4 to x12; the derates act on the whole insertion delay.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 25               ;# ps, under the 30 ps that port registers may stray from the mean
set spare_clock_slew inf            ;# ps on placement estimates at a spare flop's clock net, over which it looks further
set spare_clock_candidates 8        ;# nearest register nets tried for a spare flop's clock
set memory_clock_levels {fakeram_256x128 2 fakeram7_256x256 0 fakeram7_2048x39 0 fakeram_256x64 0}  ;# tree levels that a memory's clock gate is moved up
set memory_clock_buffer BUFx16f_ASAP7_75t_SL  ;# shared by the moved gates of one engine
set memory_group_reach 30           ;# um between gates that share a buffer
# How far a moved memory gate's memory may lead the registers' mean clock arrival on
# placement estimates, in ps, early at the fast corner and late at the slow one
# (flow/memory_lead.tcl).
set memory_lead_limit {fast 27 slow 57}
set memory_lead_buffer BUFx8_ASAP7_75t_SL
set setup_margin 10                 ;# ps
set route_least_setup_slack -50     ;# ps on global routes, below which detailed routing is not started
set hold_margin 5                   ;# ps, flat timing at the top reads hold a few ps worse

# ECO
# The ECO stage repairs until the flow's own extraction shows these slacks. On the layout of
# run grid-2, against sign-off run signoff-2, the flow read setup at most 7.1 ps better than
# sign-off (65 ends within 60 ps at the slow corner) and hold at most 7.2 ps better (4588 ends
# within 20 ps at the fast corner). The router's extraction makes nearly all of it, worst at
# the memories' write data pins. The rest, up to 1.8 ps on port paths, is the reference
# register of the port budgets, which a session with two corners picks differently.
# Release 1.2 aims at 10 ps of setup at sign-off. Run area-12 read 7.7 ps in the flow and
# 9.1 ps at sign-off, on pkt_ready into the packet bus clock gate, and 12 ps here cost no
# area (run area-18).
set eco_setup_margin 12             ;# ps
set eco_hold_margin 5               ;# ps
set eco_clock_slew 57               ;# ps at SS, clock pins, against the SDC's 60
set eco_clock_split_reach inf       ;# um from its driver, beyond which a clock pin over eco_clock_slew gets its own buffer

# SETTINGS OF AN ECO LAYOUT
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}
