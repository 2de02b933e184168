source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The beam outputs' hold was repaired one corner at a time after the tree;
# with both corners loaded the forwarded clock's latency mixes them.
set_false_path -hold -to [get_ports {beam_data* beam_valid beam_frame}]

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access and the channels, so they get the
# larger adjustments.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $build_dir/route/chaffinch_global.odb
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/global_route_hold.rpt
write_stage_metrics global_route

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

# FILL
# Plain fill cells only: decap cells break the rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

save_stage route

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/route_hold.rpt
write_stage_metrics route
