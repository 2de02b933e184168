set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set top chaffinch
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# FLOORPLAN
# The core side is frozen at 52% utilization with the SRAMs, from the cell
# area measured at global route on the first routed pass:
# sqrt((600,869 + 1,096,222 um2 of macros) / 0.52).
set utilization 0.52
set core_side 1806.7
set core_to_pads 40.0
set pad_height 180.0
set bond_pad_size 70.0
set seal_ring_space 70.0
set pin_channel 80.0
set pinless_gap 40.0
set write_strip 80.0
set gcell_size 7.2                  ;# global routing tile, 15 tracks of 0.48 um
set pin_edge_offset_min 0.4         ;# bank pin edge past a tile boundary
set pin_edge_offset_max 2.0

# POWER RING
# Space between the VDD and VSS rings (10 um wide, TopMetal1 and TopMetal2).
# The base keeps 3 um so that its database stays release 1.2's. Its
# TopMetal2 rings run the top and bottom sides 3 um apart, which breaks the
# kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um over
# a parallel run of more than 50 um); the parts set 5.0 um.
set pdn_ring_spacing 3.0

# PLACE
set place_density 0.62
set timing_driven 1
set bank_fanout_buffer sg13g2_buf_4
set bank_mouth 30.0                 ;# pins this near a channel's end count as outside it

# CTS
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_leaf_reach 150.0            ;# farthest register from its leaf buffer
set hold_margin 0.1                  ;# routing took 0.06 ns of hold from the global route
set beam_hold_margin 0.1            ;# room for the routed wires to the beam pads
# get_property gives a path's slack in ns, and release 1.2's delay-cell
# rounds at the beam pads scaled it by 1e9 once more, so they stopped at
# zero slack rather than at beam_hold_margin. The base keeps that scale so
# that its database stays release 1.2's.
set beam_slack_scale 1e9

# ROUTE
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POST-ROUTE REPAIR
set post_route_modes {func bist shift capture}
set post_route_hold_margin 0.05     ;# extraction as sign-off's
set dout_reach 60.0                  ;# farthest load of an SRAM read pin
set dout_buffer_cell sg13g2_buf_2
set sram_slew_guard 0.8             ;# share of an SRAM input's max_transition
set guard_buffer_cell sg13g2_buf_8
# The resizer times the nets it builds after routing without wire: it gets no
# weak buffer, and no delay cell for fanout repair, which took five
# sg13g2_dlygate4sd3_1 in a row on the reset pad's net (3.5 ns).
set post_route_timing_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set post_route_design_dont_use [concat $post_route_timing_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
# Ohms per cut, the technology LEF's figures, set before extraction as sign-off does
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# CORNERS
set flow_corners {slow fast}
proc read_libraries {} {
  global flow_corners corner_libs
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# PARASITICS
# Per-layer figures from the platform's correlation; Metal1 carries almost no
# signal wire, so its capacitance is a small positive stand-in.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# STAGES
# Each stage reads the database of the one before, with Liberty, SDC and
# parasitics, and writes its own under build/flow/<stage>/.
# Warnings from reading the SDC are kept, so that CI can fail on a constraint
# that matches nothing.
proc read_constraints {} {
  global report_dir
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  set log [open $report_dir/sdc_messages_[file rootname [file tail $::env(SDC)]].txt w]
  puts -nonewline $log $messages
  close $log
}

# The function mode holds the BIST enable at 0; repair must still see it.
set bist_enable_pattern u_core/u_mbist_ctrl/bist_enable*/Q

proc load_stage {stage} {
  global build_dir min_routing_layer max_routing_layer
  read_db $build_dir/$stage/chaffinch.odb
  read_libraries
  read_constraints
  set_parasitics
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/chaffinch.odb
}

# METRICS
# Cell counts leave out pads, macros, fill and decap, and take in the antenna
# diodes. The synthesized count is
# the netlist's, before ABC's buffers were taken out at the floorplan.
proc count_cells {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL} && ![string match sg13g2_fill_* [$master getName]]
        && ![string match sg13g2_decap_* [$master getName]]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

proc read_metrics {stage} {
  global report_dir
  set metrics {}
  set file [open $report_dir/${stage}_metrics.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set metrics {*}$line
    }
  }
  close $file
  return $metrics
}

proc write_stage_metrics {stage} {
  global report_dir
  set floorplan [read_metrics floorplan]
  lassign [count_cells] cells cell_area
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area [dict get $floorplan macro_area_um2]
  set logic_cells [expr {[dict get $floorplan synth_cells] - [dict get $floorplan abc_buffers_removed]}]
  set worst_slack [expr {1e9 * [sta::worst_slack_scene slow max]}]

  set metrics [open $report_dir/${stage}_metrics.txt w]
  puts $metrics [format "setup_worst_slack_ns %.3f" $worst_slack]
  puts $metrics [format "setup_wns_ns %.3f" [expr {min(0.0, $worst_slack)}]]
  puts $metrics [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd slow max]}]]
  puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $metrics [format "cell_area_um2 %.0f" $cell_area]
  puts $metrics "synth_cells [dict get $floorplan synth_cells]"
  puts $metrics "synth_cells_without_abc_buffers $logic_cells"
  puts $metrics "${stage}_cells $cells"
  puts $metrics "added_cells [expr {$cells - $logic_cells}]"
  close $metrics
}

# ANTENNA REPAIR
# Every stage repairs antennas through this procedure; a block file may put
# a rule of its own around the repair.
proc antenna_repair {stage args} {
  repair_antennas {*}$args
}

# BLOCK FILES
# A derivative's make rules name its own setup in BLOCK_SETUP. It is read
# last, so that its settings replace these, and its block_hook answers the
# points where a stage script asks for the block's own step (1 when the block
# took the step, 0 when the stage's own code is to run).
proc block_hook {name} {
  return 0
}
if {[info exists ::env(BLOCK_SETUP)] && $::env(BLOCK_SETUP) ne ""} {
  source $::env(BLOCK_SETUP)
}
