# ANTENNA REPAIR (four-lane derivative)
# A diode is a load: the kit's Liberty limits every output to 8 of them. On
# revision 1 the route stage put two diodes on a lane net that already drove
# 8 loads, and the post-route fanout repair then split that net with a buffer
# that cost the chip's worst path 0.30 ns (runs/release_1_2.rst). Here repair
# adds no load to a net that already drives 8, and none to the crossbar
# select nets:
# - at global route, jumpers (a hop to a higher metal beside the gate, which
#   adds no load) repair first, and diodes only what jumpers leave;
# - a new diode that would take its net over 8 loads, or that lands on a
#   select net, is taken out again at global route. A net that lost diodes
#   so, other than a select net, is split there: the sinks that the diodes
#   were to guard, and at least two, move behind a buffer placed among
#   them, which leaves the net room for its diodes, and a second round of
#   diodes follows on the new routes;
# - after detailed routing a diode stays only where the net still breaks
#   the rule, and such a net is listed as kept over the limit.
# reports/antenna_<stage>.txt gives the diodes placed, those taken out, the
# nets split, and every signal net that ends the stage with more than 8
# loads, with those whose excess is the macro input diodes of the global
# route stage (a rule of the base) counted apart.
set antenna_load_limit 8

proc lanes4_diodes {} {
  set diodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set diodes [$inst getName] 1
    }
  }
  return $diodes
}

proc lanes4_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The select register of each lane (data_rotation where the RTL has the
# shared register) and the repair buffers, hold delay cells and inverters
# below it, down to the multiplexers. The tree stage's hold repair can put a
# delay cell right at a select register's output, ahead of the whole tree.
proc lanes4_select_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    # Database names escape the hierarchy's slashes and brackets.
    if {[regexp {u_stave_xbar/(lane_select|data_rotation)} [string map {\\ ""} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# New diodes that break the rule: taken out at global route, kept and
# listed after detailed routing. Returns the nets that lost diodes, with the
# places where the diodes stood.
proc lanes4_guard {stage before select_nets} {
  global antenna_load_limit lanes4_guard_lines
  set block [ord::get_db_block]
  set placed 0
  set losses [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [dict exists $before [$inst getName]]} {
      continue
    }
    incr placed
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set select [expr {$net in $select_nets}]
    if {!$select && [lanes4_loads $net] <= $antenna_load_limit} {
      continue
    }
    set why [expr {$select ? "select net" : "[lanes4_loads $net] loads"}]
    if {$stage eq "global_route"} {
      lappend lanes4_guard_lines "  taken out: [$net getName] ($why)"
      if {!$select} {
        dict lappend losses [$net getName] [center $inst]
      }
      odb::dbInst_destroy $inst
    } else {
      lappend lanes4_guard_lines "  kept: [$net getName] ($why)"
    }
  }
  return [list $placed $losses]
}

# The sinks nearest the lost diodes, at least two, move behind a buffer at
# their centre.
proc lanes4_split {net_name places index} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set chosen {}
  foreach place $places {
    lassign $place px py
    set best ""
    set best_distance ""
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ni $chosen} {
      lappend chosen $best
    }
  }
  while {[llength $chosen] < 2 && [llength $chosen] < [llength $sinks] - 1} {
    lassign [center [[lindex $chosen 0] getInst]] cx cy
    set best ""
    set best_distance ""
    foreach iterm $sinks {
      if {$iterm in $chosen} {
        continue
      }
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    lappend chosen $best
  }
  set xs [lmap iterm $chosen {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $chosen {lindex [center [$iterm getInst]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [new_instance sg13g2_buf_4 "antenna_split_$index" $x $y]
  set branch [odb::dbNet_create $block "antenna_split_${index}_net"]
  foreach iterm $chosen {
    $iterm disconnect
    $iterm connect $branch
  }
  connect_pin $buffer A $net
  connect_pin $buffer X $branch
  return [llength $chosen]
}

# repair_antennas names its diodes ANTENNA_<n> from a count of those that
# exist, and crashes (in setDiodeLoc) when the name it makes is taken; a
# diode taken out leaves a gap that causes exactly that. The diodes are
# therefore numbered again without gaps before each repair and after each
# removal. A diode is never renamed in place: the detailed router's pin
# access keeps the names of the instances it has seen, and a renamed diode
# stopped a global route trial with "inst ANTENNA_222 not found in db"
# (DRT-0297). Each diode whose number changes is taken out and made again
# under its new name, at the same place and on the same net.
proc lanes4_renumber_diodes {} {
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  set moves {}
  set index 0
  foreach entry $diodes {
    lassign $entry number inst
    if {$number != $index} {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set net [list [[$iterm getMTerm] getName] [$iterm getNet]]
        }
      }
      lappend moves [list $index [$inst getMaster] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] $net]
      odb::dbInst_destroy $inst
    }
    incr index
  }
  foreach move $moves {
    lassign $move index master location orient status net
    set diode [odb::dbInst_create $block $master "ANTENNA_$index"]
    $diode setOrient $orient
    $diode setLocation {*}$location
    $diode setPlacementStatus $status
    if {$net ne "NULL"} {
      [$diode findITerm [lindex $net 0]] connect [lindex $net 1]
    }
  }
  if {[llength $moves] > 0} {
    global_connect
  }
}

# SRAM CLOCK PIN DIODES
# The base gives a diode to every macro input on a signal net wider than
# diode_span, and leaves the clock nets out, since its SRAM clock copies
# stand at their pins. Here a bank's copies stand at the channel mouths, up
# to 380 um from the pin, and on the first pass the strict deck marked
# u_bank_2's B_CLK at 212.6 on Metal4 (runs/lanes4_closure.rst). Each SRAM
# clock pin on a wider net gets a diode beside it in the same way, before
# the routes are planned. The select nets' drivers are sized again in the
# same round, on the global route's parasitics and after its repair.
proc lanes4_clock_pin_diodes {} {
  global diode_span dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span <= $diode_span} {
        continue
      }
      lappend diodes [list $iterm $net $macro_box]
    }
  }
  global_route -start_incremental
  set index 0
  foreach entry $diodes {
    lassign $entry iterm net macro_box
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + 2 * $dbu}]
    } else {
      set y [expr {[$macro_box yMin] - 2 * $dbu - [$master getHeight]}]
    }
    set diode [odb::dbInst_create $block $master "clock_pin_diode_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
  }
  puts "SRAM clock pin diodes: $index"
  lanes4_select_drivers global_route
  detailed_placement
  global_route -end_incremental -allow_congestion
}

proc antenna_repair {stage diode_cell args} {
  global report_dir antenna_load_limit lanes4_guard_lines
  set block [ord::get_db_block]
  set lanes4_guard_lines {}
  if {$stage eq "global_route"} {
    lanes4_clock_pin_diodes
  }
  lanes4_renumber_diodes
  set before [lanes4_diodes]
  if {$stage eq "global_route"} {
    repair_antennas $diode_cell {*}$args -jumper_only
    repair_antennas $diode_cell {*}$args -diode_only
  } else {
    repair_antennas $diode_cell {*}$args
  }
  set select_nets [lanes4_select_nets]
  lassign [lanes4_guard $stage $before $select_nets] placed losses
  lanes4_renumber_diodes
  set split_lines {}
  if {[dict size $losses] > 0} {
    global_route -start_incremental
    set index 0
    dict for {name places} $losses {
      set moved [lanes4_split $name $places $index]
      lappend split_lines "  split: $name, $moved sinks behind antenna_split_$index"
      incr index
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    set again [lanes4_diodes]
    repair_antennas $diode_cell {*}$args -diode_only
    lassign [lanes4_guard $stage $again $select_nets] placed_again losses_again
    lanes4_renumber_diodes
    incr placed $placed_again
  }
  set removed [llength [lsearch -all $lanes4_guard_lines "  taken out:*"]]
  set kept [llength [lsearch -all $lanes4_guard_lines "  kept:*"]]
  # The stage's first round starts the report.
  set mode [expr {[info exists ::antenna_report_started] ? "a" : "w"}]
  set ::antenna_report_started 1
  set report [open $report_dir/antenna_$stage.txt $mode]
  puts $report "round at $stage: $placed diodes placed, $removed taken out, [llength $split_lines] nets split, $kept kept over the limit"
  foreach line [concat $lanes4_guard_lines $split_lines] {
    puts $report $line
  }
  set over {}
  set macro_only 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [lanes4_loads $net] <= $antenna_load_limit} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match macro_diode_* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$others <= $antenna_load_limit} {
      incr macro_only
    } else {
      lappend over "[$net getName] [lanes4_loads $net]"
    }
  }
  puts $report "  signal nets over $antenna_load_limit loads: [expr {[llength $over] + $macro_only}], $macro_only of them only through macro input diodes"
  foreach line $over {
    puts $report "    $line"
  }
  close $report
  puts "antenna repair at $stage: $placed diodes placed, $removed taken out, [llength $split_lines] nets split, $kept kept over the limit, [llength $over] nets over $antenna_load_limit loads besides macro input diodes"
}
