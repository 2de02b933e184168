source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/bank_fanout.tcl
load_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS HELD OFF THE TREES
# The SRAM clock pins, the beam_clk pad and the beam clock divider come off
# their nets while the trees are built, and are joined again once the
# register trees stand. The tree builder would put the SRAMs on a macro tree
# of their own, and its macro latency balancing crashes on the pad.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
set beam_clock_pad [pad_core_iterm beam_clk]
set beam_clock_net [$beam_clock_pad getNet]
$beam_clock_pad disconnect

set divider ""
set beam_mux [$block findInst [string map {/ \\/} u_core/u_clock_reset/u_beam_clock_mux/u_mux]]
foreach iterm [$beam_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      set divider [[$driver getInst] findITerm CLK]
    }
  }
}
if {$divider eq ""} {
  error "no clock divider register in front of the beam clock multiplexer"
}
set core_root [$divider getNet]
$divider disconnect
puts "held [llength $sram_clock_pins] SRAM clock pins, the beam_clk pad and the divider off the clock nets"

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too: leaf clusters hold at most
# 8 sinks, and the trunk gets buffers at a fixed distance. Dummy loads are
# left out because the tree builder finds no layout for the kit's inverter
# (CTS-0118).
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -dont_use_dummy_load

# SRAM CLOCK PINS ON THE LEAVES
# Each SRAM clock pin hangs on the nearest register leaf of its own tree, so
# it sees the latency of the registers in its channel that drive its
# address, data and enables. The leaf buffer is copied onto its parent net
# for the pin; where the parent already drives 8 loads, the copy starts
# higher up with a copy of every buffer on the way, so the depth stays.
proc register_leaf {inst} {
  set net [iterm_net $inst X]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match *lgcp* [$master getName]] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      if {[register_leaf $inst]} {
        lappend leaves $inst
      }
      lappend leaves {*}[tree_leaves [iterm_net $inst X]]
    }
  }
  return $leaves
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc buffer_path {leaf} {
  set path [list $leaf]
  while {1} {
    set driver [net_driver [iterm_net [lindex $path 0] A]]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return $path
    }
    set path [linsert $path 0 [$driver getInst]]
  }
}

set copies 0
# A block file may place the copies by a rule of its own.
if {![block_hook cts_sram_leaves]} {
  foreach entry $sram_clock_pins {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach leaf [tree_leaves $root] {
      lassign [center $leaf] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    if {[llength $ranked] == 0} {
      puts "no register leaf under [$root getName]: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] joins the root"
      $iterm connect $root
      continue
    }
    set path [buffer_path [lindex [lsort -integer -index 0 $ranked] 0 1]]
    set first [expr {[llength $path] - 1}]
    while {$first > 0 && [net_loads [iterm_net [lindex $path $first] A]] >= $cts_cluster_size} {
      incr first -1
    }
    set net [iterm_net [lindex $path $first] A]
    foreach original [lrange $path $first end] {
      lassign [center $original] x y
      if {$original eq [lindex $path end]} {
        set x $pin_x
        set y $pin_y
      }
      set copy [new_instance [[$original getMaster] getName] "clkbuf_sram_$copies" $x $y]
      connect_pin $copy A $net
      set net [odb::dbNet_create $block "clknet_sram_$copies"]
      $net setSigType CLOCK
      connect_pin $copy X $net
      incr copies
    }
    $iterm connect $net
  }
}
puts "buffers copied for the SRAM clock pins: $copies"

# LEAF OUTLIERS
# The tree builder's clusters can take in a register far outside their
# diameter (one stave register 750 um from its leaf gave 340 ps of clock
# slew). Such a register moves to the nearest leaf of its own tree that has
# room, or else onto a copy of its leaf's path placed beside it.
proc tree_root {leaf} {
  return [iterm_net [lindex [buffer_path $leaf] 0] A]
}

proc hang_on_copy {iterm leaf x y} {
  global cts_cluster_size copies block
  set path [buffer_path $leaf]
  set first [expr {[llength $path] - 1}]
  while {$first > 0 && [net_loads [iterm_net [lindex $path $first] A]] >= $cts_cluster_size} {
    incr first -1
  }
  set net [iterm_net [lindex $path $first] A]
  foreach original [lrange $path $first end] {
    lassign [center $original] copy_x copy_y
    if {$original eq [lindex $path end]} {
      set copy_x $x
      set copy_y $y
    }
    set copy [new_instance [[$original getMaster] getName] "clkbuf_copy_$copies" $copy_x $copy_y]
    connect_pin $copy A $net
    set net [odb::dbNet_create $block "clknet_copy_$copies"]
    $net setSigType CLOCK
    connect_pin $copy X $net
    incr copies
  }
  $iterm disconnect
  $iterm connect $net
}

set reach [expr {$cts_leaf_reach * $dbu}]
set outliers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![register_leaf $inst]} {
    continue
  }
  lassign [center $inst] leaf_x leaf_y
  foreach iterm [[iterm_net $inst X] getITerms] {
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match *lgcp* [$master getName]] || [$master isBlock]} {
      continue
    }
    lassign [center $sink] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
      lappend outliers [list $iterm $inst]
    }
  }
}
set moved_sinks 0
set copied_sinks 0
foreach entry $outliers {
  lassign $entry iterm leaf
  lassign [center [$iterm getInst]] x y
  set best ""
  set best_distance $reach
  foreach candidate [tree_leaves [tree_root $leaf]] {
    if {$candidate eq $leaf || [net_loads [iterm_net $candidate X]] >= $cts_cluster_size} {
      continue
    }
    lassign [center $candidate] candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [iterm_net $best X]
    incr moved_sinks
  } else {
    hang_on_copy $iterm $leaf $x $y
    incr copied_sinks
  }
}
puts "leaf outliers: [llength $outliers] registers over [format %.0f $cts_leaf_reach] um from their leaf, $moved_sinks moved to a nearer leaf, $copied_sinks on copied paths"
block_hook cts_trees_built

# WIDE BUFFERS
# On small gated trees the tree builder can give the root buffer 16 loads,
# twice the kit's fanout limit. Such a buffer is cloned at the same depth,
# and its loads are shared out by position, so no latency is added.
set clones 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[iterm_net $inst X] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set input [iterm_net $inst A]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
    set clone [new_instance [[$inst getMaster] getName] "clkbuf_clone_$clones" $x $y]
    connect_pin $clone A $input
    set net [odb::dbNet_create $block "clknet_clone_$clones"]
    $net setSigType CLOCK
    connect_pin $clone X $net
    foreach load $members {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }
}
puts "wide clock buffers cloned: $clones"

# BEAM CLOCK
# The divider takes the core clock at the root of its tree, so the divided
# clock reaches its registers about when the core clock reaches its own,
# and the crossings between the two need no long hold delay. The beam_clk
# pad takes the divided clock at the root of its tree, ahead of the output
# registers, so the data leave after the clock. The divider sits some
# 500 um off the wire from the pad to the tree roots, which left 249 ps of
# slew on its clock pin at the typical corner; a buffer beside it drives it.
lassign [center [$divider getInst]] divider_x divider_y
set divider_buffer [new_instance sg13g2_buf_8 clkbuf_divider $divider_x [expr {$divider_y + 4 * $dbu}]]
connect_pin $divider_buffer A $core_root
set divider_net [odb::dbNet_create $block clknet_divider]
$divider_net setSigType CLOCK
connect_pin $divider_buffer X $divider_net
$divider connect $divider_net
$beam_clock_pad connect $beam_clock_net
global_connect

# Wires that the joined pins lengthened get buffered.
estimate_parasitics -placement
repair_clock_nets

# PAD INPUTS
# Each scan_in pad drives its chain's first flop across the die, and the
# test_mode pad drives the clock multiplexers and scan gates all over it
# (2.1 ns of slew on the pad's output, whose limit is 1.2 ns). A buffer at
# the pad takes the wire off the pad's weak output, so repair can split it.
proc pad_buffer {port name} {
  global block dbu
  set pad_pin [pad_core_iterm $port]
  set net [$pad_pin getNet]
  set box [$pad_pin getBBox]
  set buffer [new_instance sg13g2_buf_8 "${name}_buffer" \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2 + 20 * $dbu}]]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  connect_pin $buffer A $net
  connect_pin $buffer X $buffered
}

for {set index 0} {$index < 4} {incr index} {
  pad_buffer "scan_in\[$index\]" scan_in_$index
}
pad_buffer test_mode test_mode

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
block_hook cts_trees_placed
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_built.rpt

# scan_en stays free from here on, so that the shift paths get hold repair
# as well.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins $bist_enable_pattern]

# REPAIR
# With both corners loaded the latency of the divided and forwarded clocks
# mixes them, so hold on the beam clocks' paths is left out here and
# repaired one corner at a time.
set_false_path -hold -to [get_clocks {beam_div_clk beam_fwd_clk}]
set_false_path -hold -from [get_clocks beam_div_clk]
repair_design
block_hook cts_design_repaired
detailed_placement
split_bank_fanout cts
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
split_bank_fanout cts_repair
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# REPORTS
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.rpt
write_stage_metrics cts
