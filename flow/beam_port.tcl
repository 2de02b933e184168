source [file dirname [info script]]/setup.tcl

# FORWARDED CLOCK
# The beam outputs are timed against beam_clk, a clock generated on an output
# port. With both corners loaded its latency mixes them, so their hold is
# repaired here with one corner loaded, as sign-off times it. The minimum
# output delay of -0.5 ns makes the repair delay the data until they trail
# beam_clk at the pads.
set flow_corners [list $::env(BEAM_CORNER)]
set ::clock_tree_built 1
load_stage $::env(BEAM_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set beam_outputs [get_ports {beam_data* beam_valid beam_frame}]
report_checks -path_delay min -to $beam_outputs -format full_clock_expanded \
  > $report_dir/$::env(BEAM_STAGE)_beam_$::env(BEAM_CORNER)_before.rpt
repair_timing -hold -hold_margin $beam_hold_margin
detailed_placement
check_placement -verbose
global_connect
report_checks -path_delay min -to $beam_outputs -format full_clock_expanded \
  > $report_dir/$::env(BEAM_STAGE)_beam_$::env(BEAM_CORNER).rpt
puts [format "%s: setup %.3f ns, hold %.3f ns" $::env(BEAM_CORNER) \
  [expr {1e9 * [sta::worst_slack_scene $::env(BEAM_CORNER) max]}] \
  [expr {1e9 * [sta::worst_slack_scene $::env(BEAM_CORNER) min]}]]

save_stage $::env(BEAM_STAGE)
