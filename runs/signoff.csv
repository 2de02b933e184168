name,figure,value
chaffinch,bench_bist_cycles,7702
chaffinch,bench_lanes,3
chaffinch,bench_snapshot_cycles,10916
chaffinch,cell_area_um2,620242
chaffinch,core_area_um2,3.26445e+06
chaffinch,die_area_um2,6.4009e+06
chaffinch,excepted_endpoints,17972
chaffinch,exceptions,26
chaffinch,hold_slack_ns,0.024202
chaffinch,max_delays_ns,8.695
chaffinch,multicycles,3
chaffinch,period_ns,8.695
chaffinch,power_mw,35.7856
chaffinch,setup_slack_ns,0.759728
chaffinch,snapshot_lane_cycles,32748
chaffinch,synth_cells,39026
chaffinch,timed_endpoints,53916
chaffinch,wire_length_um,2.31615e+06
chaffinch_eco1,bench_bist_cycles,7702
chaffinch_eco1,bench_lanes,3
chaffinch_eco1,bench_snapshot_cycles,10916
chaffinch_eco1,cell_area_um2,624614
chaffinch_eco1,core_area_um2,3.26445e+06
chaffinch_eco1,die_area_um2,6.4009e+06
chaffinch_eco1,excepted_endpoints,18128
chaffinch_eco1,exceptions,26
chaffinch_eco1,hold_slack_ns,0.024349
chaffinch_eco1,max_delays_ns,8.695
chaffinch_eco1,multicycles,3
chaffinch_eco1,period_ns,8.695
chaffinch_eco1,power_mw,35.9723
chaffinch_eco1,setup_slack_ns,0.759931
chaffinch_eco1,snapshot_lane_cycles,32748
chaffinch_eco1,synth_cells,39137
chaffinch_eco1,timed_endpoints,54376
chaffinch_eco1,wire_length_um,2.34849e+06
chaffinch_lanes4,bench_bist_cycles,7702
chaffinch_lanes4,bench_lanes,4
chaffinch_lanes4,bench_snapshot_cycles,8192
chaffinch_lanes4,cell_area_um2,719987
chaffinch_lanes4,core_area_um2,3.5009e+06
chaffinch_lanes4,die_area_um2,6.72884e+06
chaffinch_lanes4,excepted_endpoints,20156
chaffinch_lanes4,exceptions,30
chaffinch_lanes4,hold_slack_ns,0.057772
chaffinch_lanes4,max_delays_ns,8.695
chaffinch_lanes4,multicycles,3
chaffinch_lanes4,period_ns,8.695
chaffinch_lanes4,power_mw,39.8174
chaffinch_lanes4,setup_slack_ns,0.016712
chaffinch_lanes4,snapshot_lane_cycles,32768
chaffinch_lanes4,synth_cells,47404
chaffinch_lanes4,timed_endpoints,65187
chaffinch_lanes4,wire_length_um,2.60773e+06
chaffinch_rev2,bench_bist_cycles,7702
chaffinch_rev2,bench_lanes,3
chaffinch_rev2,bench_snapshot_cycles,10916
chaffinch_rev2,cell_area_um2,622363
chaffinch_rev2,core_area_um2,3.26445e+06
chaffinch_rev2,die_area_um2,6.4009e+06
chaffinch_rev2,excepted_endpoints,18284
chaffinch_rev2,exceptions,30
chaffinch_rev2,hold_slack_ns,0.053474
chaffinch_rev2,max_delays_ns,8.695
chaffinch_rev2,multicycles,3
chaffinch_rev2,period_ns,8.695
chaffinch_rev2,power_mw,35.4563
chaffinch_rev2,setup_slack_ns,0.046009
chaffinch_rev2,snapshot_lane_cycles,32748
chaffinch_rev2,synth_cells,39447
chaffinch_rev2,timed_endpoints,58970
chaffinch_rev2,wire_length_um,2.29959e+06
