source [file dirname [file normalize [info script]]]/session.tcl
set mode $::env(HANDOFF_MODE)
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

# {pin related type} of every timing group, with the group's text.
set model_groups {}
foreach match [regexp -all -indices -inline {\spin\("[^"]+"\) \{} $text] {
  set first [expr {[lindex $match 0] + 1}]
  set body [string range $text $first [group_end $text $first]]
  regexp {pin\("([^"]+)"\)} $body -> pin
  while {[set start [string first "timing() \{" $body]] >= 0} {
    set group [string range $body $start [group_end $body $start]]
    set body [string range $body [expr {$start + [string length $group]}] end]
    set related ""
    set type combinational
    regexp {related_pin : "([^"]+)";} $group -> related
    regexp {timing_type : (\w+);} $group -> type
    dict lappend model_groups [list $pin $related $type] $group
  }
}

# The named tables that the pin's timing group holds, each as {index values}.
proc model_tables {pin related type tables} {
  global model_groups model_file
  if {![dict exists $model_groups [list $pin $related $type]]} {
    error "[file tail $model_file] has no $type arc of $pin to $related"
  }
  set found {}
  foreach group [dict get $model_groups [list $pin $related $type]] {
    foreach table $tables {
      if {[regexp "$table\\(\\w+\\) \\{(\[^\}\]*)\\}" $group -> values]} {
        set index {}
        regexp {index_1\("([^"]*)"\)} $values -> index
        regexp {values\("([^"]*)"\)} $values -> numbers
        dict set found $table [list [lmap value [split $index ,] { string trim $value }] [lmap value [split $numbers ,] { string trim $value }]]
      }
    }
  }
  if {![dict size $found]} {
    error "[file tail $model_file] has no [join $tables { or }] in the $type arc of $pin to $related"
  }
  return [dict values $found]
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

proc model_constraint {pin related type} {
  return [tcl::mathfunc::max {*}[lmap table [model_tables $pin $related $type {rise_constraint fall_constraint}] {
    lindex $table 1 0
  }]]
}

proc model_delay {pin related type tables load} {
  return [tcl::mathfunc::max {*}[lmap table [model_tables $pin $related $type $tables] {
    at_load $table $load
  }]]
}

# ROUTED PATHS
# A search frees the paths of the one before, so each is read out at once.
proc arrivals {path} {
  set points [get_property $path points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "no timed path $args"
  }
  return $path
}

# Setup of an input launched on the clock's rising edge and captured on the
# next edge given: data delay - clock latency + setup time.
proc input_setup {port clock edge} {
  set path [worst_path -from [get_ports $port] -${edge}_to $clock -path_delay max]
  set slack [get_property $path slack]
  lassign [arrivals $path] start
  set capture [nanoseconds [$clock time $edge]]
  if {$edge eq "rise"} {
    set capture [expr {$capture + [get_property $clock period]}]
  }
  return [expr {$capture - $start - $slack}]
}

# Hold on the rising edge that launched it: clock latency - data delay +
# hold time.
proc input_hold {port clock} {
  set path [worst_path -from [get_ports $port] -rise_to $clock -path_delay min]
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
  set path [worst_path -from [all_registers -clock_pins] -to [get_ports $port] -path_delay max]
  lassign [arrivals $path] start end
  return [expr {$end - [nanoseconds [[sta::find_clock $clock] time $edge]]}]
}

# A forwarded clock ends no path, so its arrival at the pad is read from the
# search, after the edge of the clock that it carries.
proc clock_output_delay {port transition} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    error "no clock arrives at $port"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [nanoseconds [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

# PORTS BY MODE
# Inputs as {port clock capture_edge checks}, outputs as {port related type}
# and forwarded clocks as {port related type transition}.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

set inputs {}
set outputs {}
set clock_outputs {}
switch $mode {
  func {
    foreach port [port_names {stave_data* stave_valid stave_frame}] {
      lappend inputs [list $port stave_clk rise {setup hold}]
    }
    foreach port [port_names {beam_data* beam_valid beam_frame}] {
      lappend outputs [list $port core_clk rising_edge]
    }
    lappend outputs {spi_miso spi_sck falling_edge}
  }
  shift {
    foreach port [port_names {scan_in* stave_data* stave_valid stave_frame spi_mosi}] {
      lappend inputs [list $port core_clk rise {setup hold}]
    }
    lappend inputs {rst_n core_clk rise setup} {rst_n core_clk fall setup} {ping_trigger core_clk rise setup}
    foreach port [port_names {scan_out* beam_data* beam_valid beam_frame bist_done}] {
      lappend outputs [list $port core_clk rising_edge]
    }
    lappend outputs {spi_miso core_clk falling_edge}
    lappend clock_outputs {beam_clk core_clk rising_edge rise} {beam_clk core_clk falling_edge fall}

    # rst_n, ping_trigger and bist_done are bounded by set_max_delay
    # -ignore_clock_latency, whose slack leaves the clock latency out. The
    # model relates them to core_clk like the tester ports, so they are timed
    # against a zero port delay on core_clk instead of the bound.
    unset_path_exceptions -setup -from [get_ports {rst_n ping_trigger}]
    set_input_delay -clock core_clk 0 [get_ports {rst_n ping_trigger}]
    unset_path_exceptions -setup -to [get_ports bist_done]
    set_output_delay -clock core_clk 0 [get_ports bist_done]
  }
  default {
    error "no port set for the $mode models"
  }
}

# COMPARISON
# An arc that the model or the routed database lacks is kept with the reason.
set checks {}
set missing {}
set compared {}
proc compare {port arc key model routed} {
  global checks missing compared
  lappend compared $key
  if {[catch {list [uplevel 1 $model] [uplevel 1 $routed]} values]} {
    lappend missing [list $port $arc $values]
  } else {
    lappend checks [list $port $arc {*}$values]
  }
}

foreach input $inputs {
  lassign $input port clock edge kinds
  set clock_object [sta::find_clock $clock]
  set edge_name [dict get {rise rising fall falling} $edge]
  foreach kind $kinds {
    set type ${kind}_$edge_name
    if {$kind eq "setup"} {
      set routed {input_setup $port $clock_object $edge}
    } else {
      set routed {input_hold $port $clock_object}
    }
    compare $port "$kind to $clock $edge" [list $port $clock $type] {model_constraint $port $clock $type} $routed
  }
}

foreach output $outputs {
  lassign $output port related type
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  compare $port [format "from %s %s at %.1f pF" $related [string map {_edge ""} $type] $load] [list $port $related $type] \
    {model_delay $port $related $type {cell_rise cell_fall} $load} {output_delay $port}
}

foreach output $clock_outputs {
  lassign $output port related type transition
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  compare $port [format "clock from %s %s at %.1f pF" $related [string map {_edge ""} $type] $load] [list $port $related $type] \
    {model_delay $port $related $type cell_$transition $load} {clock_output_delay $port $transition}
}

puts [format "Model %s against the routed database at the %s corner, in ns" [file tail $model_file] $corner]
puts [format "%-14s %-38s %9s %9s %9s" port arc model routed difference]
set failures 0
set worst 0.0
foreach check $checks {
  lassign $check port arc model routed
  set difference [expr {$model - $routed}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  FAIL"
    incr failures
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  puts [format "%-14s %-38s %9.3f %9.3f %+9.3f%s" $port $arc $model $routed $difference $verdict]
}
foreach arc $missing {
  lassign $arc port name reason
  puts [format "%-14s %-38s MISSING: %s" $port $name $reason]
}

# UNCOMPARED ARCS AND PORTS
# Arcs outside the mode's port set are listed. The clock insertion arcs are
# always among them, because every setup, hold and output arc already
# carries the latency.
foreach key [dict keys $model_groups] {
  if {$key ni $compared} {
    lassign $key pin related type
    puts "Not compared: $type arc of $pin[expr {$related eq "" ? "" : " to $related"}]"
  }
}

# A port without a model arc must have no timed path either.
set modelled {}
dict for {key groups} $model_groups {
  lassign $key pin related
  lappend modelled $pin $related
}
set untimed {}
set timed {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[get_property $port direction] in {power ground} || $name in $modelled} {
    continue
  }
  if {[llength [find_timing_paths -from $port -path_delay min_max]] || [llength [find_timing_paths -to $port -path_delay min_max]]} {
    lappend timed $name
  } else {
    lappend untimed $name
  }
}
puts "Ports without arcs or timed paths: [join [lsort -dictionary $untimed] {, }]"
if {[llength $timed]} {
  puts "Ports with timed paths but no arc: [join [lsort -dictionary $timed] {, }]"
}

set arc_count [expr {[llength $checks] + [llength $missing]}]
if {$failures} {
  puts "FAIL: $failures arcs differ from the routed timing by more than $tolerance ns"
}
if {[llength $missing]} {
  puts "FAIL: [llength $missing] of the $arc_count expected arcs are missing"
}
if {[llength $timed]} {
  puts "FAIL: [llength $timed] ports have timed paths but no arc in the model"
}
if {$failures || [llength $missing] || [llength $timed]} {
  exit 1
}
puts [format "All %d arcs agree with the routed timing within %s ns, worst difference %+.3f ns" [llength $checks] $tolerance $worst]
