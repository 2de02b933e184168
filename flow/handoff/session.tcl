source [file dirname [file normalize [info script]]]/../kit.tcl
set_thread_count $::env(NUM_THREADS)

set database $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)

# One corner's Liberty, the routed database, a mode's constraints with the
# clocks propagated, and the corner's parasitics, with the analysis settings
# of sign-off's timing sessions. The SPEF goes in after the SDC because the
# SDC's loads would not reach the reduced nets of an earlier read.
proc load_corner {sdc {spef ""}} {
  global corner_libs corner database
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  if {$spef ne ""} {
    read_spef $spef
  }
}

# The text that a report command prints, as a string.
proc captured {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc nanoseconds {seconds} {
  return [expr {1e9 * $seconds}]
}

# The end of the Liberty group that opens at first, at its closing brace.
proc group_end {text first} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $first]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "unbalanced group at $first"
}
