source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

# PATCH
# The change is a script under eco/ that edits the database with odb and
# resizer commands and appends every net whose pins it changed to eco_nets.
# Cells that were there before stay where they are.
remove_fillers
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set eco_nets {}
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

save_stage eco
write_stage_metrics eco
