source [file dirname [file normalize [info script]]]/session.tcl
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
load_corner $::env(HANDOFF_SDC) $spef

set report_file $::env(HANDOFF_OUT)
set paths_file $::env(HANDOFF_PATHS)
set report [open $report_file w]
puts $report "Timing of $database in mode $mode at the $corner corner, parasitics from $spef"
puts $report "Liberty: [join $corner_libs($corner) {, }]"
puts $report "Slacks and latencies in ns, with on-chip variation and propagated clocks.\n"

proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
}

# SLACK BY CLOCK
# The worst path into each clock's endpoints, and the total negative slack.
set worst {}
foreach {side label} {max setup min hold} {
  puts $report [format "%-6s %-14s %9s  %s" $label "clock" slack "startpoint -> endpoint"]
  # A search frees the paths of the one before, so each is read out at once.
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set slack [get_property [lindex $paths 0] slack]
  foreach path $paths {
    puts $report [format "%-6s %-14s %9.3f  %s -> %s" $label [clock_name [get_property $path endpoint_clock]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set violators [lmap path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path slack
  }]
  set total [tcl::mathop::+ 0.0 {*}$violators]
  dict set worst $label [list $slack $total [llength $violators]]
  puts $report [format "%-6s worst %.3f, total negative %.3f over %d endpoints\n" $label $slack $total [llength $violators]]
}

# PORT BUDGETS
# The worst setup and hold path of every port of the stave, beam, SPI and
# scan interfaces, against the clock of its budget.
set port_groups {
  stave {stave_data* stave_valid stave_frame}
  beam {beam_data* beam_valid beam_frame}
  spi {spi_cs_n spi_mosi spi_miso}
  scan {scan_in* scan_out*}
}
set paths_report [open $paths_file w]
puts $paths_report "Port paths and clock latencies of $report_file\n"
close $paths_report

puts $report [format "%-6s %-14s %-4s %-14s %9s %9s" group port dir clock setup hold]
set port_worst {setup {} hold {}}
dict for {group patterns} $port_groups {
  foreach port [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set clock ""
    set slacks {}
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths $way [get_ports $port] -path_delay $side]
      if {![llength $paths]} {
        lappend slacks "-"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend slacks [format %.3f $slack]
      set clock [clock_name [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
      set previous [dict get $port_worst $label]
      if {![llength $previous] || $slack < [lindex $previous 0]} {
        dict set port_worst $label [list $slack $port]
      }
      report_checks $way [get_ports $port] -path_delay $side -format full_clock_expanded -digits 3 >> $paths_file
    }
    puts $report [format "%-6s %-14s %-4s %-14s %9s %9s" $group $port [string range $direction 0 2] \
      [expr {$clock eq "" ? "no path" : $clock}] {*}$slacks]
  }
}
puts $report ""

# CLOCK TREES
# Insertion is the late arrival of each sink's active edge after the clock's
# own edge at its source. The registers that divide a clock for a generated
# one sit at the root of their tree on purpose and are listed apart.
set root_sinks {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach pin [get_fanin -to [$clock sources] -startpoints_only -trace_arcs all -flat] {
      if {![$pin is_top_level_port]} {
        dict set root_sinks [get_full_name $pin] [sta::get_name $clock]
      }
    }
  }
}

set sinks [all_registers -edge_triggered -clock_pins]
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]] {
  if {[string match *CLK [get_full_name $pin]] && [llength [get_nets -quiet -of_objects $pin]]} {
    lappend sinks $pin
  }
}

set latencies {}
foreach pin $sinks {
  if {[dict exists $root_sinks [get_full_name $pin]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [nanoseconds [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {![dict exists $late $clock] || $latency > [dict get $late $clock]} {
        dict set late $clock $latency
      }
    }
  }
  $paths finish
  dict for {clock latency} $late {
    dict lappend latencies $clock $latency
  }
}

puts $report [format "%-14s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
set skews {}
foreach clock [lsort [dict keys $latencies]] {
  set values [dict get $latencies $clock]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend skews [format "%s %.3f" $clock [expr {$maximum - $minimum}]]
  puts $report [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}
dict for {pin clock} $root_sinks {
  puts $report "At the root of its tree, dividing $clock: $pin"
}
puts $report ""
puts $report [captured report_clock_skew -setup -digits 3]
puts $report [captured report_clock_skew -hold -digits 3]
report_clock_latency -digits 3 >> $paths_file

# WORST PATHS
puts $report "Worst setup paths\n"
puts $report [captured report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3]
puts $report "Worst hold paths\n"
puts $report [captured report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3]
close $report

# SUMMARY LINE
set line [list $mode $corner]
foreach label {setup hold} {
  lassign [dict get $worst $label] slack total count
  lappend line [format %.3f $slack] [format %.3f $total] $count
  lassign [dict get $port_worst $label] slack port
  lappend line [format "%.3f %s" $slack $port]
}
lappend line [join $skews ", "]
set summary [open $::env(HANDOFF_SUMMARY) w]
puts $summary [join $line \t]
close $summary
