# SCAN ENABLE PATHS
# scan_en is timed in capture (constraints/parts/capture.sdc) as a tester
# input that changes 0 to 16 ns after the rising edge of core_clk at its
# pin. This prints the worst setup and hold slack from it at one corner
# (SCAN_CORNER, slow or fast), split into scan flops and clock gates, with
# the worst path in full. Parasitics come from the SPEF in SCAN_SPEF.
#
#   SCAN_DB=build/rev2/flow/final/chaffinch.odb SCAN_CORNER=fast \
#   SCAN_SPEF=build/signoff/chaffinch_rev2/parasitics/fast_1p32V_m40C.spef \
#   FLOW_BUILD=<scratch folder> SDC=constraints/parts/capture.sdc PAD_ORDER=flow/pad_order.tcl \
#   CLOCK_GATE_MODULES="beam_lane correlator mbist beam_tx" NUM_THREADS=1 \
#   openroad -exit scripts/scan_enable_report.tcl
#
# It fails when scan_en has no timed path to a scan flop or a clock gate.
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set corner $::env(SCAN_CORNER)
set flow_corners $corner
read_db $::env(SCAN_DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SCAN_SPEF)

puts "scan_en in capture on $::env(SCAN_DB), $corner corner, SPEF $::env(SCAN_SPEF)"
foreach side {max min} label {setup hold} {
  set worst {}
  set count {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    set kind [expr {[string match *lgcp* [get_property [get_cells -of_objects $endpoint] ref_name]] ? "clock gates" : "scan flops"}]
    dict incr count $kind
    set slack [get_property $path slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $endpoint]]
    }
  }
  foreach kind {"scan flops" "clock gates"} {
    if {![dict exists $worst $kind]} {
      puts "SCAN ENABLE REPORT FAIL: no $label path from scan_en to the $kind"
      exit 1
    }
    lassign [dict get $worst $kind] slack endpoint
    puts [format "%-12s %-5s %5d endpoints, worst %7.3f ns at %s" $kind $label [dict get $count $kind] $slack $endpoint]
  }
}
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 3
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 3
