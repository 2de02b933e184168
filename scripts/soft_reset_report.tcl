# SOFT RESET PATHS (revision 2 and the four-lane part with fixes/rtl.patch)
# The stave soft reset reaches the stave side from the last stage of its
# synchronizer on the stave clock, and the core soft reset reaches the beam
# side of beam_tx from the csr register on the core clock. Both act as
# synchronous clears, so their paths are ordinary register paths. This
# prints the worst setup and hold slack of each group in func mode at one
# corner (SOFT_CORNER, slow or fast), the worst to the bank write registers
# and to the beam outputs, and the worst paths in full. Parasitics come from
# the SPEF in SOFT_SPEF (sign-off's extraction of that corner).
#
#   SOFT_DB=build/rev2/flow/final/chaffinch.odb SOFT_CORNER=fast \
#   SOFT_SPEF=build/signoff/chaffinch_rev2/parasitics/fast_1p32V_m40C.spef \
#   FLOW_BUILD=<scratch folder> SDC=constraints/parts/func.sdc PAD_ORDER=flow/pad_order.tcl \
#   CLOCK_GATE_MODULES="beam_lane correlator mbist beam_tx" NUM_THREADS=1 \
#   openroad -exit scripts/soft_reset_report.tcl
#
# It fails when a source register or a path from it is missing.
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set corner $::env(SOFT_CORNER)
set flow_corners $corner
read_db $::env(SOFT_DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SOFT_SPEF)

proc worst {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set groups {
  "stave soft reset" {u_core/u_clock_reset/u_stave_soft_sync/second_stage*} {u_core/u_stave_rx/*}
    {u_core/u_stave_rx/write_*}
  "core soft reset, beam side" {u_core/u_csr/core_soft_reset*}
    {u_core/u_beam_tx/word_toggle* u_core/u_beam_tx/last_word* u_core/u_beam_tx/byte_index* u_core/u_beam_tx/shift* u_core/u_beam_tx/beam_*}
    {u_core/u_beam_tx/beam_*}
}
puts "Soft reset paths of $::env(SOFT_DB), func, $corner corner, SPEF $::env(SOFT_SPEF)"
set failed 0
foreach {name source_pattern target_pattern port_pattern} $groups {
  set sources [get_cells -quiet $source_pattern]
  set targets [get_cells -quiet $target_pattern]
  set ports [get_cells -quiet $port_pattern]
  if {[llength $sources] != 1 || ![llength $targets] || ![llength $ports]} {
    puts "SOFT RESET REPORT FAIL: $name: [llength $sources] source registers, [llength $targets] targets, [llength $ports] output registers"
    set failed 1
    continue
  }
  set source [get_full_name $sources]
  foreach side {max min} label {setup hold} {
    set all [worst $sources $targets $side]
    set outputs [worst $sources $ports $side]
    if {$all eq "" || $outputs eq ""} {
      puts "SOFT RESET REPORT FAIL: $name: no $label path from $source"
      set failed 1
      continue
    }
    puts [format "%-28s %-5s worst %7.3f ns to %s; to %s worst %7.3f ns (%s)" $name $label \
      [lindex $all 0] [lindex $all 1] $port_pattern [lindex $outputs 0] [lindex $outputs 1]]
  }
  report_checks -from $sources -to $targets -path_delay min -format full_clock_expanded -digits 3
  report_checks -from $sources -to $targets -path_delay max -format full_clock_expanded -digits 3
}
if {$failed} {
  exit 1
}
