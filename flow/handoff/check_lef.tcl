set lef_file $::env(HANDOFF_LEF)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BOND-PAD LAYER
# The top layer of the bond pad's own pin, which the chip's pins sit on.
set pad_layer ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "COVER"} {
    continue
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$pad_layer eq "" || [$layer getRoutingLevel] > [$pad_layer getRoutingLevel]} {
          set pad_layer $layer
        }
      }
    }
  }
  break
}
if {$pad_layer eq ""} {
  puts "check_lef: the database has no bond pad"
  exit 1
}

# ABSTRACT
# The abstract is read as a library of the same database, so its macro can
# be compared with the block shape by shape.
read_lef $lef_file
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "check_lef: $lef_file has no macro [$block getName]"
  exit 1
}

set failures {}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures [format "size %.3f x %.3f um against a die of %.3f x %.3f um" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}
if {[llength [$master getObstructions]] == 0} {
  lappend failures "no obstruction"
}

# PINS
# Each block pin comes back under its name with exactly the pad shapes of the
# block, on the bond-pad layer. The abstract's origin is the die's corner.
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "pin $name is missing"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set off_layer [lsearch -all -inline -not -index 0 $found [$pad_layer getName]]
  if {[llength $off_layer]} {
    lappend failures "pin $name has [llength $off_layer] shapes off [$pad_layer getName], such as [lindex $off_layer 0]"
  }
  if {[lsort $found] ne [lsort $expected]} {
    lappend failures "pin $name: its [llength $found] shapes differ from the block's [llength $expected] pad shapes"
  }
  incr ports [expr {[llength $found] - [llength $off_layer]}]
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend failures "pin [$mterm getName] is no pin of the block"
  }
}

puts [format "%s: %d pins with %d shapes on %s, %d obstruction shapes, %.0f x %.0f um" \
  $lef_file [llength [$master getMTerms]] $ports [$pad_layer getName] [llength [$master getObstructions]] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
