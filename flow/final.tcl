source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
# A part may repair its routed database once more ahead of this stage.
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "post_route"}]
set_propagated_clock [all_clocks]

# VIEWS
# The database and DEF go out before extraction, which drops the router's
# patches.
global_connect
save_stage final
write_def $build_dir/final/chaffinch.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final/chaffinch.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final/chaffinch_power.v
write_sdc $build_dir/final/chaffinch.sdc

# PARASITICS
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/chaffinch.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/final/chaffinch.spef
}

# REPORTS
check_antennas -report_file $report_dir/final_antennas.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
foreach corner $flow_corners {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $corner max]}] [expr {1e9 * [sta::worst_slack_scene $corner min]}]]
}
write_stage_metrics final
