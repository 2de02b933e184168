# CROSSBAR SELECT PATHS (four-lane derivative)
# The worst setup path at the slow corner in func mode from each of the
# crossbar's per-lane select registers (u_stave_xbar lane_select), and the
# worst of them in full with slews, loads and fanouts. The slow corner's
# Liberty alone is loaded, with propagated clocks and on-chip variation as
# in the flow's stages. Parasitics: the SPEF in SELECT_SPEF when it is set
# (sign-off's slow-corner extraction of the final database), else the
# global routes stored in the database (a global route stage's database).
#
#   SELECT_DB=build/lanes4/flow/final/chaffinch.odb SELECT_SPEF=... \
#   FLOW_BUILD=<scratch folder> BLOCK_SETUP=flow/lanes4/setup.tcl \
#   SDC=constraints/func.sdc PAD_ORDER=flow/pad_order.tcl \
#   CLOCK_GATE_MODULES="beam_lane correlator mbist beam_tx" NUM_THREADS=1 \
#   openroad -exit scripts/select_report.tcl
#
# It fails when the database has no select register or no path from one.
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set flow_corners slow
read_db $::env(SELECT_DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {[info exists ::env(SELECT_SPEF)] && $::env(SELECT_SPEF) ne ""} {
  read_spef $::env(SELECT_SPEF)
  set source "SPEF $::env(SELECT_SPEF)"
} else {
  estimate_parasitics -global_routing
  set source "global routes in the database"
}

set registers [get_cells -quiet {*u_stave_xbar/lane_select*}]
if {![llength $registers]} {
  puts "SELECT REPORT FAIL: no select register in $::env(SELECT_DB)"
  exit 1
}
puts "Crossbar select paths of $::env(SELECT_DB), func, slow corner, parasitics from $source"
puts [format "%-44s %9s  %s" register slack endpoint]
set worst {}
foreach register [lsort -dictionary [lmap cell $registers { get_full_name $cell }]] {
  set paths [find_timing_paths -from [get_cells $register] -path_delay max]
  if {![llength $paths]} {
    puts "SELECT REPORT FAIL: no setup path from $register"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-44s %9.3f  %s" $register $slack [get_full_name [get_property $path endpoint]]]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack $register]
  }
}
lassign $worst slack register
puts [format "worst select path: %.3f ns from %s" $slack $register]
report_checks -from [get_cells $register] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3
