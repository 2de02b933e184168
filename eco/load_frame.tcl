# ECO 1: LOAD_FRAME at 0x000B and ID revision 2
# Adds the new registers as scan flops beside csr, the sequencer and the
# core side of beam_tx, and the mapped gates of eco/load_frame_patch.v.

# INSTANCES BY NAME
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}

proc find_one {pattern} {
  global by_name
  set found [dict keys $by_name [string map {[ \\[ ] \\]} $pattern]]
  if {[llength $found] != 1} {
    error "ECO: $pattern names [llength $found] instances"
  }
  return [dict get $by_name [lindex $found 0]]
}

proc find_all {pattern} {
  global by_name
  set found {}
  foreach name [dict keys $by_name [string map {[ \\[ ] \\]} $pattern]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc distance {inst x y} {
  lassign [center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# EXISTING SIGNALS
# The patch reads registers of the release by their Q pins, and the next
# state of snapshot_count and read_data by their D pins. The csr state is
# one-hot after synthesis, with EXECUTE in bit 2, and beam_tx's active was
# merged into beam_valid, which has the same next state.
set patch_nets [dict create]
foreach {port pattern pin} {
  stream_half       u_core/u_beam_sequencer/stream_half$*  Q
  stream_load       u_core/u_beam_sequencer/stream_load$*  Q
  transmit_state[0] u_core/u_beam_tx/state[0]$*            Q
  transmit_state[1] u_core/u_beam_tx/state[1]$*            Q
  transmit_active   u_core/u_beam_tx/beam_valid$*          Q
  transmit_queued   u_core/u_beam_tx/queued$*              Q
  transmit_sent     u_core/u_beam_tx/sent$*                Q
  snapshot_ready    u_core/u_correlator/snapshot_ready$*   Q
  snapshot_half     u_core/u_correlator/result_address[7]$* Q
  access_execute    u_core/u_csr/state[2]$*                Q
  access_write      u_core/u_csr/access_write$*            Q
} {
  dict set patch_nets $port [iterm_net [find_one $pattern] $pin]
}
for {set bit 0} {$bit < 15} {incr bit} {
  dict set patch_nets "access_address\[$bit\]" [iterm_net [find_one "u_core/u_csr/access_address\[$bit\]\$*"] Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set patch_nets "snapshot_count_next\[$bit\]" [iterm_net [find_one "u_core/u_csr/snapshot_count\[$bit\]\$*"] D]
}

# READ DATA
# Each read_data register takes its D from the patch, which passes the
# released value through except for ID and LOAD_FRAME.
set patch_loads [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [find_one "u_core/u_csr/read_data\[$bit\]\$*"]
  dict set patch_nets "read_data_old\[$bit\]" [iterm_net $register D]
  dict set patch_loads "read_data_next\[$bit\]" [$register findITerm D]
}
dict for {port net} $patch_nets {
  if {$net eq "NULL"} {
    error "ECO: patch input $port has no net"
  }
}

# NEW REGISTERS
# Those of the resynthesized netlist that the release lacks. Each has an
# anchor, the register it stands beside, and the scan chain that passes
# there; the split keeps the four chains within 1% of each other.
set handle [open $::env(ECO_SYNTH)]
set new_registers {}
foreach {match name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\(\S+\$_DFF\w*)\s} [read $handle]] {
  if {![dict exists $by_name $name]} {
    lappend new_registers $name
  }
}
close $handle

proc register_plan {name} {
  if {[regexp {/half_load\[} $name]} {
    return {u_core/u_beam_sequencer/stream_half$* 1 half_load}
  } elseif {[regexp {u_beam_tx/(queued|frame|sent)_load} $name]} {
    return {u_core/u_beam_tx/queued$* 0 frame_tag}
  } elseif {[regexp {load_frame_number\[(\d+)\]} $name match bit]} {
    return [list "u_core/u_csr/snapshot_count\[$bit\]\$*" [expr {$bit <= 10 ? 2 : 1}] number]
  } elseif {[regexp {load_frame_count\[(\d+)\]} $name match bit]} {
    return [list {u_core/u_beam_tx/word_toggle$*} [expr {$bit <= 11 ? 3 : 0}] count]
  }
  error "ECO: no place planned for the new register $name"
}

# Leaf buffers of the core register tree that drive fewer than eight loads
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk_core_regs [$net getName]]} {
    lappend leaves $net
  }
}

proc free_leaf {x y} {
  global leaves
  set best ""
  foreach net $leaves {
    if {[input_loads $net] >= 8} {
      continue
    }
    set d [distance [[net_driver $net] getInst] $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no core leaf buffer with a free load"
  }
  return $best
}

# The reset and scan enable come from the nearest net of their kind that
# still drives fewer than eight loads, within 150 um, else from the nearest
# one, whose fanout the repair round then buffers. The counters and the
# beam port's core side reset with the datapath.
set datapath_registers [concat \
  [find_all {u_core/u_csr/*_count[*]$*}] \
  [find_all {u_core/u_beam_tx/state[*]$*}] \
  [find_all {u_core/u_beam_tx/queued*$*}] \
  [find_all {u_core/u_beam_tx/sent$*}] \
  [find_all {u_core/u_beam_sequencer/stream_*$*}]]
set scan_registers [find_all {u_core/*$_DFF*}]
set shared_reach 150.0

proc shared_net {registers pin x y} {
  global dbu shared_reach
  set sorted {}
  foreach inst $registers {
    lappend sorted [list $inst [distance $inst $x $y]]
  }
  set sorted [lsort -real -index 1 $sorted]
  foreach entry $sorted {
    set net [iterm_net [lindex $entry 0] $pin]
    if {[lindex $entry 1] > $shared_reach * $dbu} {
      break
    }
    if {$net ne "NULL" && [input_loads $net] < 8} {
      return $net
    }
  }
  return [iterm_net [lindex $sorted 0 0] $pin]
}

set register_master [[find_one {u_core/u_csr/snapshot_count[0]$*}] getMaster]
set groups [dict create]
set placed 0
foreach name [lsort -dictionary $new_registers] {
  lassign [register_plan $name] anchor chain kind
  lassign [center [find_one $anchor]] x y
  set group $chain,$kind
  set slot 0
  if {[dict exists $groups $group]} {
    set slot [llength [dict get $groups $group]]
  }
  set x [expr {$x + (1 + $slot % 3) * 6 * $dbu}]
  set y [expr {$y + ($slot / 3 - 1) * 3.78 * $dbu}]
  set inst [new_instance [$register_master getName] [string map {/ \\/ [ \\[ ] \\]} $name] $x $y]
  connect_pin $inst CLK [free_leaf $x $y]
  connect_pin $inst RESET_B [shared_net $datapath_registers RESET_B $x $y]
  connect_pin $inst SCE [shared_net $scan_registers SCE $x $y]
  set port [regsub {\$.*$} [lindex [split $name /] end] {}]
  set output [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} $port]"]
  connect_pin $inst Q $output
  dict set patch_nets $port $output
  dict set patch_loads "[regsub {(\[|$)} $port {_next\1}]" [$inst findITerm D]
  dict lappend groups $group $inst
  dict set by_name $name $inst
  incr placed
}
puts "ECO: [llength $new_registers] new registers, $placed placed"

# SCAN CHAINS
# A group goes in ahead of the nearest chain member whose scan input comes
# from a register on its own tree; a lockup latch stands at each change of
# tree, as in the base stitching. A latch is a clock load too, so it takes
# a clock net that still drives fewer than eight.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [iterm_net $inst A]
  }
  return NULL
}

proc chain_members {index} {
  set members {}
  set net [pad_input_net "scan_in\[$index\]"]
  while {1} {
    set next ""
    set todo [list $net]
    set seen {}
    while {$next eq "" && [llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net in $seen} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
          break
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
          lappend todo [iterm_net $inst X]
        } elseif {[string match sg13g2_dllrq* $cell]} {
          lappend todo [iterm_net $inst Q]
        }
      }
    }
    if {$next eq ""} {
      return $members
    }
    lappend members $next
    set net [iterm_net $next Q]
  }
}

set chains {}
for {set index 0} {$index < 4} {incr index} {
  lappend chains [chain_members $index]
}
puts "ECO: chains before [lmap members $chains {llength $members}]"

set lockups 0
proc lockup_latch {input clock_net x y} {
  global lockup_latch_cell tie_high lockups block
  set name "eco1_scan_lockup_$lockups"
  set latch [new_instance $lockup_latch_cell $name $x $y]
  set tie [new_instance [lindex $tie_high 0] ${name}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  connect_pin $tie [lindex $tie_high 1] $tie_net
  connect_pin $latch RESET_B $tie_net
  connect_pin $latch D $input
  connect_pin $latch GATE_N $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  connect_pin $latch Q $output
  incr lockups
  return $output
}

set chain_latches [dict create]
dict for {group members} $groups {
  set chain [lindex [split $group ,] 0]
  set x 0
  set y 0
  foreach inst $members {
    lassign [center $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $members]}]
    set y [expr {$y + $inst_y / [llength $members]}]
  }
  set tree [clock_tree_of [lindex $members 0]]
  set best ""
  foreach inst [lindex $chains $chain] {
    set scan_in [$inst findITerm SCD]
    set source [scan_source $scan_in]
    if {$source eq "NULL" || [[$source getMaster] findMTerm SCD] eq "NULL"
        || [clock_tree_of $source] ne [clock_tree_of $inst]} {
      continue
    }
    if {[clock_tree_of $inst] ne $tree && [input_loads [iterm_net $source CLK]] >= 8} {
      continue
    }
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_source $source
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: chain $chain has no place for [llength $members] registers"
  }
  set net [iterm_net $best SCD]
  if {[clock_tree_of $best] ne $tree} {
    set net [lockup_latch $net [iterm_net $best_source CLK] $x $y]
    dict incr chain_latches $chain
  }
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $members] {
    connect_pin $inst SCD $net
    set net [iterm_net $inst Q]
    set last $inst
  }
  if {[clock_tree_of $best] ne $tree} {
    set net [lockup_latch $net [free_leaf $x $y] $x $y]
    dict incr chain_latches $chain
  }
  connect_pin $best SCD $net
  puts [format "ECO: %d registers into chain %d before %s, %.0f um away, %s" [llength $members] $chain \
    [plain_name $best] [expr {$best_distance / $dbu}] [expr {[clock_tree_of $best] eq $tree ? "same tree" : "lockup latches"}]]
}

# The chain report of the release, with the new lengths and latches, for
# the scan flush.
set handle [open [file dirname [file dirname $::env(ECO_FROM)]]/reports/scan_chains.txt]
set report_lines [split [string trimright [read $handle]] \n]
close $handle
set handle [open $report_dir/scan_chains.txt w]
set total_latches 0
foreach line $report_lines {
  if {[regexp {^chain (\d+): (\d+) flops, (\d+) lockup latches, (.*)$} $line match index flops latches rest]} {
    set flops [llength [chain_members $index]]
    if {[dict exists $chain_latches $index]} {
      incr latches [dict get $chain_latches $index]
    }
    incr total_latches $latches
    set line "chain $index: $flops flops, $latches lockup latches, $rest"
  } elseif {[regexp {^lockup latches: } $line]} {
    set line "lockup latches: $total_latches"
  }
  puts $handle $line
  puts "ECO: $line"
}
close $handle

# PATCH GATES
source $::env(ECO_PATCH_CELLS)
foreach port $patch_inputs {
  if {![dict exists $patch_nets $port]} {
    error "ECO: nothing drives the patch input $port"
  }
}
foreach port $patch_outputs {
  if {![dict exists $patch_loads $port]} {
    error "ECO: the patch output $port has no load"
  }
}
set wires [dict create]
proc patch_net {reference} {
  global patch_nets wires block
  lassign $reference kind name
  if {$kind eq "port"} {
    if {[dict exists $patch_nets $name]} {
      return [dict get $patch_nets $name]
    }
    set net [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} $name]"]
    dict set patch_nets $name $net
    return $net
  }
  if {![dict exists $wires $name]} {
    dict set wires $name [odb::dbNet_create $block "eco1_net_$name"]
  }
  return [dict get $wires $name]
}

set gates {}
set index 0
foreach cell $patch_cells {
  lassign $cell master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_gate_$index"]
  dict for {pin reference} $pins {
    connect_pin $inst $pin [patch_net $reference]
  }
  lappend gates $inst
  incr index
}
dict for {port iterm} $patch_loads {
  if {![dict exists $patch_nets $port]} {
    error "ECO: the patch drives no $port"
  }
  $iterm disconnect
  $iterm connect [dict get $patch_nets $port]
}

# Each gate starts at the middle of what it connects to, in a few passes
# for gates that meet only other gates, and is then legalized.
set located [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $gates {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([lsearch -exact $gates $peer] >= 0 && ![dict exists $located $peer])} {
          continue
        }
        lassign [center $peer] peer_x peer_y
        set x [expr {$x + $peer_x}]
        set y [expr {$y + $peer_y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
      dict set located $inst 1
    }
  }
}
if {[dict size $located] != [llength $gates]} {
  error "ECO: [expr {[llength $gates] - [dict size $located]}] patch gates have no place"
}
puts "ECO: [llength $gates] patch gates, $lockups lockup latches"
