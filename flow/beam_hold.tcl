source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

# BEAM OUTPUT HOLD ON THE ROUTED DATABASE
# The delay-cell rounds at the beam pads run at the tree stage, and the
# post-route repair leaves the forwarded clock's outputs alone. Routing can
# take an output back under its hold, so each beam output under
# beam_hold_margin at the fast corner, timed on the extraction of the
# post-route database, gets one more delay cell in front of its pad. The
# rest of the layout stays locked, and only the new nets are routed.
set flow_corners fast
set ::clock_tree_built 1
read_db $build_dir/post_route/chaffinch.odb
read_libraries
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $::env(BEAM_HOLD_SPEF)
set block [ord::get_db_block]
file mkdir $build_dir/beam_hold

set beam_outputs [get_ports {beam_data* beam_valid beam_frame}]
report_checks -path_delay min -to $beam_outputs -format full_clock_expanded \
  > $report_dir/beam_hold_before.rpt

set late {}
foreach port $beam_outputs {
  set slack [get_property [find_timing_paths -to $port -path_delay min] slack]
  puts [format "%-14s hold %7.3f ns" [get_full_name $port] $slack]
  if {$slack < $beam_hold_margin} {
    lappend late [get_full_name $port]
  }
}
if {![llength $late]} {
  puts "beam outputs at fast: none under $beam_hold_margin ns, database kept"
  file copy -force $build_dir/post_route/chaffinch.odb $build_dir/beam_hold/chaffinch.odb
  exit
}

# ECO
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set changed {}
set delay_cells 0
foreach name $late {
  set pad_pin [pad_core_iterm $name]
  set net [$pad_pin getNet]
  set box [$pad_pin getBBox]
  set cell [new_instance sg13g2_dlygate4sd1_1 "beam_hold_$delay_cells" [$box xMin] [$box yMin]]
  set delayed [odb::dbNet_create $block "beam_hold_${delay_cells}_out"]
  $pad_pin disconnect
  $pad_pin connect $delayed
  connect_pin $cell A $net
  connect_pin $cell X $delayed
  lappend changed $net
  incr delay_cells
}
puts "beam outputs under $beam_hold_margin ns at fast: [llength $late], one delay cell each"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# ROUTE
set route_args [list -output_drc $report_dir/beam_hold_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  antenna_repair beam_hold sg13g2_antennanp
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $report_dir/beam_hold_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage beam_hold
