# SRAM CLOCK LEAVES (four-lane derivative)
# The base tree stage puts each SRAM clock pin's copied leaf at the pin's
# centre. A bank's pins lie mid-channel, where no cell but a tie may stay,
# so legalization took the copy to a mouth, east or west almost equally:
# on revision 1 it moved u_bank_0's A_BIST_CLK copy 340 um to the far end,
# and the clock ran 1,157 um back along the column (runs/closure.rst, "Core
# clock skew"). Here the copy of a bank pin's leaf goes to the channel end
# nearer the tree: every pair of mouth and register leaf of the pin's own
# tree is ranked by the distance from the mouth to the first buffer on the
# leaf's path that has room for one more load, and the nearest wins. The
# copy stands on a legal site just outside the mouth and is FIRM, so no
# legalization moves it. Pins of the other SRAMs face open core and keep the
# base rule (the copy at the pin's centre).
proc lanes4_channels {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank_[0-9]+/u_ram$} [plain_name $inst]]} {
      lappend banks [list [[$inst getBBox] yMin] $inst]
    }
  }
  set channels {}
  foreach {lower upper} [lsort -integer -index 0 $banks] {
    set lower_box [[lindex $lower 1] getBBox]
    set upper_box [[lindex $upper 1] getBBox]
    lappend channels [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
  }
  return $channels
}

# The legal site nearest (x, y) on the row grid, for a cell of the given
# master: rows and sites count from the core's lower left corner.
# (x, y) is the cell's lower left corner; the row's orientation comes back
# with the site.
proc lanes4_site {x y} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set width [$site getWidth]
  set height [$site getHeight]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $width) * $width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $height) * $height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return [list $x $y [$row getOrient]]
    }
  }
  error "no row at ([expr {double($x) / 1000}], [expr {double($y) / 1000}]) for an SRAM clock copy"
}

# The driver of a leaf path's copy: the first buffer from the leaf upwards
# whose output net has room, with the index of the first path buffer copied.
proc lanes4_room {path} {
  global cts_cluster_size
  set first [expr {[llength $path] - 1}]
  while {$first > 0 && [net_loads [iterm_net [lindex $path $first] A]] >= $cts_cluster_size} {
    incr first -1
  }
  set net [iterm_net [lindex $path $first] A]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [list $first $net ""]
  }
  return [list $first $net [$driver getInst]]
}

proc lanes4_sram_leaves {} {
  global sram_clock_pins copies block dbu report_dir
  set channels [lanes4_channels]
  set margin [expr {3 * $dbu}]
  set used [dict create]
  set report [open $report_dir/cts_sram_leaves.txt w]
  foreach entry $sram_clock_pins {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    set leaves [tree_leaves $root]
    if {[llength $leaves] == 0} {
      puts $report "$pin_name: no register leaf under [$root getName], joins the root"
      $iterm connect $root
      continue
    }
    set channel ""
    foreach candidate $channels {
      lassign $candidate x0 y0 x1 y1
      if {$pin_x > $x0 && $pin_x < $x1 && $pin_y >= $y0 - $dbu && $pin_y <= $y1 + $dbu} {
        set channel $candidate
      }
    }
    set master_name [[[lindex $leaves 0] getMaster] getName]
    if {$channel eq ""} {
      # Open core: the base rule, the leaf nearest the pin.
      set ranked {}
      foreach leaf $leaves {
        lassign [center $leaf] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
      }
      set leaf [lindex [lsort -integer -index 0 $ranked] 0 1]
      set target_x $pin_x
      set target_y $pin_y
      set side centre
    } else {
      lassign $channel x0 y0 x1 y1
      set ranked {}
      foreach leaf $leaves {
        set path [buffer_path $leaf]
        lassign [lanes4_room $path] first net driver
        if {$driver eq ""} {
          set root_box [[lindex [$net getITerms] 0] getBBox]
          set driver_x [$root_box xMin]
          set driver_y [$root_box yMin]
        } else {
          lassign [center $driver] driver_x driver_y
        }
        set leaf_master [[$leaf getMaster] getName]
        set width [[[ord::get_db] findMaster $leaf_master] getWidth]
        set mouth_y [expr {($y0 + $y1) / 2}]
        foreach {side mouth_x} [list west [expr {$x0 - $width - $margin}] east [expr {$x1 + $margin}]] {
          set distance [expr {abs($driver_x - $mouth_x) + abs($driver_y - $mouth_y)}]
          lappend ranked [list $distance $side $mouth_x $mouth_y $leaf]
        }
      }
      lassign [lindex [lsort -integer -index 0 $ranked] 0] distance side target_x target_y leaf
    }
    set path [buffer_path $leaf]
    lassign [lanes4_room $path] first net driver
    foreach original [lrange $path $first end] {
      lassign [center $original] x y
      set last [expr {$original eq [lindex $path end]}]
      if {$last} {
        set master [[ord::get_db] findMaster [[$original getMaster] getName]]
        if {$side eq "centre"} {
          set x $target_x
          set y $target_y
        } else {
          # Copies at one mouth stand a row apart, alternately above and
          # below the channel's middle row.
          set key "$side $channel"
          set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
          dict set used $key [expr {$taken + 1}]
          set step [expr {($taken + 1) / 2 * ($taken % 2 ? 1 : -1)}]
          set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
          lassign [lanes4_site $target_x [expr {$target_y - [$master getHeight] / 2 + $step * $row_height}]] x y orient
        }
      }
      set copy [new_instance [[$original getMaster] getName] "clkbuf_sram_$copies" $x $y]
      if {$last && $side ne "centre"} {
        $copy setOrient $orient
        $copy setLocation $x $y
        $copy setPlacementStatus FIRM
      }
      connect_pin $copy A $net
      set net [odb::dbNet_create $block "clknet_sram_$copies"]
      $net setSigType CLOCK
      connect_pin $copy X $net
      incr copies
    }
    $iterm connect $net
    set driver_name [expr {$driver eq "" ? "the root" : [$driver getName]}]
    puts $report [format "%-32s %-6s leaf %-28s from %-28s copy clkbuf_sram_%d at (%.1f, %.1f) um" \
      $pin_name $side [$leaf getName] $driver_name [expr {$copies - 1}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $report
  return 1
}

# COPIED LEAVES
# The base rule takes the outliers in database order and measures from the
# tree builder's unlegalized buffer places, so a register can get a copied
# path whose wire from the copy's parent is far longer than the way to a
# leaf of its own tree that has room. On the first pass the copy for
# u_collar_bank_3/read_word[19] hung 735 um from its parent, whose other
# leaves all slowed with it, while a leaf with room stood 160 um from the
# register (runs/lanes4_trial.rst). Each register on a copied leaf moves to
# the nearest leaf of its own tree with room when that leaf is nearer to it
# than the copy is to its parent, and clock buffers left without loads are
# removed.
proc lanes4_copied_leaves {} {
  global block cts_cluster_size
  set moved 0
  set copied {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_copy_* [$inst getName]] && [register_leaf $inst]} {
      lappend copied $inst
    }
  }
  foreach copy $copied {
    set parent [net_driver [iterm_net $copy A]]
    if {$parent eq "NULL"} {
      continue
    }
    lassign [center $copy] copy_x copy_y
    lassign [center [$parent getInst]] parent_x parent_y
    set feed [expr {abs($copy_x - $parent_x) + abs($copy_y - $parent_y)}]
    set leaves [tree_leaves [tree_root $copy]]
    foreach iterm [[iterm_net $copy X] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [center [$iterm getInst]] x y
      set best ""
      set best_distance $feed
      foreach leaf $leaves {
        if {[string match clkbuf_copy_* [$leaf getName]] || [net_loads [iterm_net $leaf X]] >= $cts_cluster_size} {
          continue
        }
        lassign [center $leaf] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [iterm_net $best X]
        incr moved
      }
    }
  }

  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [iterm_net $inst X]
      if {$net ne "NULL" && [net_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "copied leaves: [llength $copied], $moved registers moved to a leaf of their tree, $removed clock buffers without loads removed"
}

# CLOCK INVERTERS
# The SPI output registers shift on the falling edge behind a synthesized
# sg13g2_inv_1 that drives the root of their tree. On this die the tree
# builder put that root 240 um away, and the weak inverter's 0.24 ns of
# slew made u_spi_slave/output_shift[31] the one core_clk port register
# outside the shift-mode window (runs/lanes4_trial.rst). Every inverter
# that drives a tree root is taken to sg13g2_inv_4.
proc lanes4_clock_inverters {} {
  global block
  set sized 0
  set strong [[ord::get_db] findMaster sg13g2_inv_4]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set driver [net_driver [iterm_net $inst A]]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[regexp {^sg13g2_inv_[12]$} [[$gate getMaster] getName]]} {
      puts "clock inverter [$gate getName] ([[$gate getMaster] getName]) at the root [$inst getName] taken to sg13g2_inv_4"
      $gate swapMaster $strong
      incr sized
    }
  }
  puts "clock inverters sized: $sized"
}

# CLOCK GATES IN THE CHANNELS
# The tree builder puts a clock gate and the root of its gated tree at the
# middle of the tree's sinks. A bank collar's read registers stand in two
# groups at the two mouths of its channel, so that middle lies mid-channel,
# and the tree stage's bank fanout step later moves the gate and the root
# each to the mouth nearer to it. On the release 1.5 pass this took
# u_collar_bank_0's gate east and its root 718 um west, so the clock
# crossed the channel twice, and u_collar_bank_6's gate east, 1,060 um from
# the buffer at the west end that drives it. Those read registers were the
# core clock's routed tail (2.817 ns at slow). Once legalized, a gate left
# in a channel moves with its root to the mouth nearer the buffer that
# drives the gate, so the clock crosses the channel once.
proc lanes4_channel_gates {} {
  global block dbu bank_mouth
  set channels [lanes4_channels]
  set mouth [expr {$bank_mouth * $dbu}]
  set margin [expr {3 * $dbu}]
  set moved 0
  foreach root [$block getInsts] {
    if {![string match clkbuf_* [$root getName]]} {
      continue
    }
    set driver [net_driver [iterm_net $root A]]
    if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set source [net_driver [iterm_net $gate CLK]]
    if {$source eq "NULL"} {
      continue
    }
    lassign [center $gate] gate_x gate_y
    set channel ""
    foreach candidate $channels {
      lassign $candidate x0 y0 x1 y1
      if {$gate_x > $x0 + $mouth && $gate_x < $x1 - $mouth && $gate_y > $y0 && $gate_y < $y1} {
        set channel $candidate
      }
    }
    if {$channel eq ""} {
      continue
    }
    lassign $channel x0 y0 x1 y1
    lassign [center [$source getInst]] source_x source_y
    if {abs($source_x - $x0) <= abs($source_x - $x1)} {
      set side west
    } else {
      set side east
    }
    foreach inst [list $gate $root] {
      set x [expr {$side eq "west" ? $x0 - [[$inst getMaster] getWidth] - $margin : $x1 + $margin}]
      $inst setLocation $x [[$inst getBBox] yMin]
    }
    puts [format "clock gate %s and root %s from (%.1f, %.1f) to the %s mouth" \
      [$gate getName] [$root getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] $side]
    incr moved
  }
  puts "clock gates moved out of the channels: $moved"
  detailed_placement
}
