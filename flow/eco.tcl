source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
set ::clock_tree_built 1

# START
read_db $::env(ECO_FROM)
read_libraries
read_constraints
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/eco

lassign [count_cells] start_cells start_area

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures [net_signatures]

# PATCH
# The change script adds cells and connections by query; cells that were
# there before are locked, so only new ones are legalized.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE
set changed 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route"
global_route -end_incremental -allow_congestion

# ROUTE
set route_args [list -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $report_dir/eco_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

lassign [count_cells] cells area
set summary [open $report_dir/eco_summary.txt w]
puts $summary "cells_before $start_cells"
puts $summary "cells_after $cells"
puts $summary "nets_changed $changed"
puts $summary "antenna_rounds $antenna_rounds"
close $summary
save_stage eco
