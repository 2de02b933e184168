source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
set ::clock_tree_built 1
set corner $::env(POST_ROUTE_CORNER)
read_db $build_dir/$::env(POST_ROUTE_FROM)/chaffinch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/post_route

# SCENES
# Every mode with hold checks is loaded, one scene each at this session's
# corner, so that each repair is timed in all of them before it is kept.
# The corners go in sessions of their own: with two scenes of one mode, the
# divided clocks' latency mixes the corners.
set constraint_dir [file dirname $::env(SDC)]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
foreach mode $post_route_modes {
  read_sdc -mode $mode $constraint_dir/$mode.sdc
}
foreach mode $post_route_modes {
  define_scene $mode -mode $mode -liberty $corner_libs($corner)
}
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# PARASITICS
# From the extraction of the database as read, made in a session before.
foreach mode $post_route_modes {
  read_spef -corner $mode $::env(POST_ROUTE_SPEF)
}

proc report_scenes {tag} {
  global report_dir post_route_modes corner
  set tag ${corner}_$tag
  set summary [open $report_dir/post_route_$tag.txt w]
  foreach mode $post_route_modes {
    puts $summary [format "%-8s %-5s setup %7.3f ns  hold %7.3f ns" $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $mode max]}] [expr {1e9 * [sta::worst_slack_scene $mode min]}]]
  }
  close $summary
  puts [exec cat $report_dir/post_route_$tag.txt]
  report_checks -path_delay min -group_path_count 10 > $report_dir/post_route_${tag}_hold.rpt
  report_checks -path_delay max -group_path_count 5 > $report_dir/post_route_${tag}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/post_route_${tag}_electrical.rpt
}

report_scenes before

# NETLIST BEFORE REPAIR
# Nets whose pins change, or whose cells are resized, are routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures [net_signatures]

# REPAIR
# Fill comes out so that new cells find room; cells that were there before
# are locked, so only new and resized ones move.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# BANK READ DATA
# The read registers stand outside the bank channels, up to 250 um from the
# DOUT pins, which loaded a pin with 81 fF against the macros' 64 fF, and the
# resizer leaves the nets that a macro drives alone. Such a pin gets a
# buffer beside it, inside the channel.
set dout_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![string match *DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set far 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
        lassign [center [$load getInst]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $dout_reach * $dbu} {
          set far 1
        }
      }
    }
    if {!$far} {
      continue
    }
    set side [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y ? -1 : 1}]
    set buffer [new_instance $dout_buffer_cell "dout_buffer_${corner}_$dout_buffers" $x [expr {$y + $side * 4 * $dbu}]]
    set buffered [odb::dbNet_create $block "dout_buffered_${corner}_$dout_buffers"]
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    connect_pin $buffer A $net
    connect_pin $buffer X $buffered
    incr dout_buffers
  }
}
puts "DOUT pins buffered at $corner: $dout_buffers"

repair_design
repair_timing -setup -hold -hold_margin $post_route_hold_margin
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters $name]
      && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "post-route repair at $corner: $changed nets to route again"
global_route -end_incremental -allow_congestion

# ROUTE
set route_args [list -output_drc $report_dir/post_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $report_dir/post_route_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage post_route
