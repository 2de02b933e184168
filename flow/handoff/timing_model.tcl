source [file dirname [file normalize [info script]]]/session.tcl
load_corner $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)

set model_file $::env(HANDOFF_OUT)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $model_file
set file [open $model_file]
set text [read $file]
close $file

# LIBERTY TEXT
# The pin's group with its clocked timing groups replaced.
proc replace_timing {text pin groups} {
  set first [string first "pin(\"$pin\") \{" $text]
  if {$first < 0} {
    error "the model has no pin $pin"
  }
  set last [group_end $text $first]
  set body [string range $text $first [expr {$last - 1}]]
  set kept {}
  while {[set start [string first "      timing() \{" $body]] >= 0} {
    set end [group_end $body $start]
    set group [string range $body $start [expr {$end + 1}]]
    if {![regexp {timing_type : (rising|falling)_edge;} $group]} {
      append kept $group
    }
    set body [string replace $body $start [expr {$end + 1}]]
  }
  set body "[string trimright $body]\n$kept[join $groups {}]    "
  return [string replace $text $first [expr {$last - 1}] $body]
}

proc load_table {name values} {
  global load_axis
  set index [join [lmap load $load_axis { format %.5f $load }] ", "]
  set numbers [join [lmap value $values { format %.5f $value }] ", "]
  return "        $name\(output_load) \{\n          index_1(\"$index\");\n          values(\"$numbers\");\n        \}\n"
}

# CLOCKED OUTPUTS
# write_timing_model relates an output only to a clock that enters on a
# port. It leaves the outputs that a generated clock launches without an arc,
# such as the beam port behind the divided clock, and relates the forwarded
# clock beam_clk to itself. Its figure for spi_miso also misses the routed
# path by 0.04 ns at the slow corner. Every output that a register launches
# is therefore timed here instead, over the load axis of the pads' arcs and
# from the clock port at the root of its clock.
set roots {}
proc root_clock {clock} {
  global roots
  set name [sta::get_name $clock]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set sources {}
  foreach other [all_clocks] {
    if {![$other is_generated] && ![$other is_virtual]} {
      foreach pin [$other sources] {
        dict set sources $pin $other
      }
    }
  }
  set root $clock
  set pins [$clock sources]
  # Each round steps back over one register, such as a divider.
  for {set round 0} {[$root is_generated] && $round < 4} {incr round} {
    set pins [get_fanin -to $pins -startpoints_only -trace_arcs all -flat]
    foreach pin $pins {
      if {[dict exists $sources $pin]} {
        set root [dict get $sources $pin]
        break
      }
    }
  }
  if {[$root is_generated]} {
    error "no clock port at the root of $name"
  }
  dict set roots $name $root
  return $root
}

# The edge of the root clock on which the generated clock's edge falls.
proc root_edge {clock edge root} {
  set period [$root period]
  set time [$clock time $edge]
  foreach root_edge {rise fall} {
    set offset [expr {fmod($time - [$root time $root_edge], $period)}]
    if {abs($offset) < 1e-12 || abs($offset - $period) < 1e-12 || abs($offset + $period) < 1e-12} {
      return $root_edge
    }
  }
  error "[sta::get_name $clock] $edge lies on no edge of [sta::get_name $root]"
}

# {clock edge arrival} of each late path that reaches the output with the
# transition.
proc clocked_arrivals {port transition} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark] && [sta::find_clock $name] ne "NULL"} {
      lappend found [list $name [expr {$mark eq "^" ? "rise" : "fall"}] [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# The model's delays leave out the derates, as write_timing_model does, and
# the paths from inputs are its combinational arcs.
unset_timing_derate
set_false_path -from [all_inputs -no_clocks]
sta::worst_slack_cmd max
set outputs {}
foreach port [all_outputs] {
  if {[llength [clocked_arrivals $port rise]] || [llength [clocked_arrivals $port fall]]} {
    lappend outputs $port
  }
}

if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)} $text -> axis_text]} {
  error "the model has no output arc to take the load axis from"
}
set load_axis [lmap value [split $axis_text ,] { string trim $value }]

# {port root edge transition} -> delays, {port transition} -> slews
set delays {}
set slews {}
foreach load $load_axis {
  set_load $load $outputs
  # The latency of a generated clock is kept across a change of load, so
  # the arrivals are found afresh.
  sta::delays_invalid
  sta::worst_slack_cmd max
  foreach port $outputs {
    foreach transition {rise fall} {
      dict lappend slews [list $port $transition] [get_property $port slew_max_$transition]
      set latest {}
      foreach arrival [clocked_arrivals $port $transition] {
        lassign $arrival name edge seconds
        set clock [sta::find_clock $name]
        set root [root_clock $clock]
        set key [list [get_full_name [lindex [$root sources] 0]] [root_edge $clock $edge $root]]
        set delay [nanoseconds [expr {$seconds - [$clock time $edge]}]]
        if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
          dict set latest $key $delay
        }
      }
      dict for {key delay} $latest {
        dict lappend delays [list [get_name $port] {*}$key $transition] $delay
      }
    }
  }
}

foreach port $outputs {
  set name [get_name $port]
  set groups {}
  set launches {}
  foreach key [dict keys $delays] {
    if {[lindex $key 0] eq $name} {
      lappend launches [lrange $key 1 2]
    }
  }
  foreach launch [lsort -unique $launches] {
    lassign $launch root edge
    set group "      timing() \{\n        related_pin : \"$root\";\n        timing_type : [dict get {rise rising fall falling} $edge]_edge;\n"
    foreach transition {rise fall} {
      set key [list $name $root $edge $transition]
      if {[dict exists $delays $key]} {
        append group [load_table cell_$transition [dict get $delays $key]]
        append group [load_table ${transition}_transition [dict get $slews [list $port $transition]]]
      }
    }
    lappend groups "$group      \}\n"
    puts "$name: arc from $root [dict get {rise rising fall falling} $edge]_edge measured over [join $load_axis {, }] pF"
  }
  set text [replace_timing $text $name $groups]
}

set template "  lu_table_template(output_load) \{\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $load_axis {, }]\");\n  \}\n"
set first [string first "  lu_table_template(" $text]
set text [string range $text 0 [expr {$first - 1}]]$template[string range $text $first end]

# SUPPLY PINS
# write_timing_model lists the supply ports as signal inputs. They become
# supply pins at the voltage of the pad pins that they feed.
set voltages {}
foreach lib $corner_libs($corner) {
  set file [open $lib]
  foreach {-> name volts} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)} [read $file]] {
    dict set voltages [string tolower $name] $volts
  }
  close $file
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set volts ""
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [string tolower [[$iterm getMTerm] getName]]
    if {[[[$iterm getInst] getMaster] isPad] && [dict exists $voltages $pin]} {
      set volts [dict get $voltages $pin]
      break
    }
  }
  if {$volts eq ""} {
    error "no pad pin gives the voltage of $name"
  }
  append voltage_maps "  voltage_map ($name, $volts);\n"
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set first [string first "    pin(\"$name\") \{" $text]
  set text [string replace $text $first [group_end $text $first] \
    "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $kind;\n    \}"]
}
set first [string first "  nom_process" $text]
set text [string range $text 0 [expr {$first - 1}]]$voltage_maps\n[string range $text $first end]

set file [open $model_file w]
puts -nonewline $file $text
close $file
