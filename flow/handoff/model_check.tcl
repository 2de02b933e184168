source [file dirname [file normalize [info script]]]/session.tcl
set model_file $::env(HANDOFF_MODEL)
set tolerance 0.010                 ;# ns
load_corner $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)

# The model leaves out the derates and the clock uncertainty, so the routed
# paths are timed without them too.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# MODEL ARCS
set file [open $model_file]
set text [read $file]
close $file

# The values of one table of the pin's timing group, as {index values}.
proc model_table {pin related type table} {
  global text model_file
  set first [string first "pin(\"$pin\") \{" $text]
  if {$first < 0} {
    error "$model_file has no pin $pin"
  }
  set body [string range $text $first [group_end $text $first]]
  while {[set start [string first "timing() \{" $body]] >= 0} {
    set group [string range $body $start [group_end $body $start]]
    set body [string range $body [expr {$start + [string length $group]}] end]
    if {[regexp "related_pin : \"$related\";" $group] && [regexp "timing_type : $type;" $group]
        && [regexp "$table\\(\\w+\\) \\{(\[^\}\]*)\\}" $group -> values]} {
      set index {}
      regexp {index_1\("([^"]*)"\)} $values -> index
      regexp {values\("([^"]*)"\)} $values -> numbers
      return [list [lmap value [split $index ,] { string trim $value }] [lmap value [split $numbers ,] { string trim $value }]]
    }
  }
  error "$model_file has no $table of $related to $pin ($type)"
}

# Linear in the load, as the tables are read.
proc at_load {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $load} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ROUTED PATHS
# A search frees the paths of the one before, so each is read out at once.
proc arrivals {path} {
  set points [get_property $path points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

# Setup of an input captured on the clock's rising edge, launched from the
# rising edge before: data delay - clock latency + setup time.
proc input_setup {port clock} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  set slack [get_property $path slack]
  lassign [arrivals $path] start
  set capture [expr {[nanoseconds [$clock time rise]] + [get_property $clock period]}]
  return [expr {$capture - $start - $slack}]
}

# Hold on the same edge: clock latency - data delay + hold time.
proc input_hold {port clock} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
  set slack [get_property $path slack]
  lassign [arrivals $path] start
  return [expr {$start - [nanoseconds [$clock time rise]] - $slack}]
}

# The latest arrival at an output after the edge of the clock that
# launched it, at the SDC's board load.
proc output_delay {port} {
  set json [captured report_checks -from [all_registers -clock_pins] -to [get_ports $port] -path_delay max -format json]
  regexp {"source_clock": "([^"]+)"} $json -> clock
  regexp {"source_clock_edge": "(rise|fall)"} $json -> edge
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $port] -path_delay max] 0]
  lassign [arrivals $path] start end
  return [expr {$end - [nanoseconds [[sta::find_clock $clock] time $edge]]}]
}

# COMPARISON
set stave_clock [sta::find_clock stave_clk]
set checks {}
foreach port [lsort -dictionary [lmap port [get_ports {stave_data* stave_valid stave_frame}] { get_name $port }]] {
  set setup [tcl::mathfunc::max {*}[lmap table {rise_constraint fall_constraint} {
    lindex [model_table $port stave_clk setup_rising $table] 1 0
  }]]
  lappend checks [list $port "setup to stave_clk rise" $setup [input_setup $port $stave_clock]]
  set hold [tcl::mathfunc::max {*}[lmap table {rise_constraint fall_constraint} {
    lindex [model_table $port stave_clk hold_rising $table] 1 0
  }]]
  lappend checks [list $port "hold to stave_clk rise" $hold [input_hold $port $stave_clock]]
}

set outputs {}
foreach port [lsort -dictionary [lmap port [get_ports {beam_data* beam_valid beam_frame}] { get_name $port }]] {
  lappend outputs $port core_clk rising_edge
}
lappend outputs spi_miso spi_sck falling_edge
foreach {port related type} $outputs {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  set delay [tcl::mathfunc::max {*}[lmap table {cell_rise cell_fall} {
    at_load [model_table $port $related $type $table] $load
  }]]
  lappend checks [list $port [format "from %s %s at %.1f pF" $related [string map {_edge ""} $type] $load] \
    $delay [output_delay $port]]
}

puts [format "Model %s against the routed database at the %s corner, in ns" [file tail $model_file] $corner]
puts [format "%-14s %-28s %9s %9s %9s" port arc model routed difference]
set failures 0
foreach check $checks {
  lassign $check port arc model routed
  set difference [expr {$model - $routed}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  FAIL"
    incr failures
  }
  puts [format "%-14s %-28s %9.3f %9.3f %+9.3f%s" $port $arc $model $routed $difference $verdict]
}
if {$failures} {
  puts "FAIL: $failures arcs differ from the routed timing by more than $tolerance ns"
  exit 1
}
puts "All [llength $checks] arcs agree with the routed timing within $tolerance ns"
