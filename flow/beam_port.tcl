source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

# FORWARDED CLOCK
# The beam outputs are timed against beam_clk, a clock generated on an output
# port. With both corners loaded its latency mixes them, so their hold is
# repaired here with one corner loaded, as sign-off times it. The minimum
# output delay of -0.5 ns asks for data that trail beam_clk at the pads.
set corner $::env(BEAM_CORNER)
set stage $::env(BEAM_STAGE)
set flow_corners [list $corner]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set beam_outputs [get_ports {beam_data* beam_valid beam_frame}]
report_checks -path_delay min -to $beam_outputs -format full_clock_expanded \
  > $report_dir/${stage}_beam_${corner}_before.rpt

# DELAY CELLS AT THE PADS
# repair_timing leaves the nets into the pads alone, so each output that
# misses its hold gets delay cells in front of its pad, one a round.
proc hold_slack {port} {
  set path [find_timing_paths -to $port -path_delay min]
  global beam_slack_scale
  return [expr {$beam_slack_scale * [get_property $path slack]}]
}

set block [ord::get_db_block]
set delay_cells 0
for {set round 0} {$round < 8} {incr round} {
  set late {}
  foreach port $beam_outputs {
    if {[hold_slack $port] < $beam_hold_margin} {
      lappend late [get_full_name $port]
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach name $late {
    set pad_pin [pad_core_iterm $name]
    set net [$pad_pin getNet]
    set box [$pad_pin getBBox]
    set cell [new_instance sg13g2_dlygate4sd3_1 "beam_delay_${corner}_$delay_cells" [$box xMin] [$box yMin]]
    set delayed [odb::dbNet_create $block "beam_delay_${corner}_${delay_cells}_out"]
    $pad_pin disconnect
    $pad_pin connect $delayed
    connect_pin $cell A $net
    connect_pin $cell X $delayed
    incr delay_cells
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "delay cells at the beam pads ($corner): $delay_cells"

# REPAIR
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_checks -path_delay min -to $beam_outputs -format full_clock_expanded \
  > $report_dir/${stage}_beam_${corner}.rpt
puts [format "%s: setup %.3f ns, hold %.3f ns" $corner \
  [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
  [expr {1e9 * [sta::worst_slack_scene $corner min]}]]

save_stage $stage
