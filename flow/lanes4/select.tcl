# SELECT NET DRIVERS (four-lane derivative)
# The tree stage's repair_design buffers the crossbar select nets with its
# smallest cells. On the first pass an sg13g2_buf_1 drove 294 fF at 1.85 ns
# of slew, with a synthesized sg13g2_inv_1 driving 275 fF after it, and the
# select path lost 0.95 ns between the global route's estimate and the
# extraction (runs/lanes4_trial.rst). Right after that repair, and again
# at global route after its own repair, every buffer and inverter on a
# select net whose slew at the slow corner is over lanes4_select_slew is
# sized up. No buffer is added, so the rule that repair puts none on the
# select nets holds.
set lanes4_select_slew 0.4

proc lanes4_select_drivers {stage} {
  global lanes4_select_slew
  set nets [lanes4_select_nets]

  # A cell's new master drops the parasitics of its nets, so every slew is
  # read first and each driver then takes the smallest size that brings its
  # slew, scaled by the drive, under the limit.
  set changes {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slew_max]
    if {$slew <= $lanes4_select_slew} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger > $size && $slew * $size / $larger <= $lanes4_select_slew} {
        break
      }
    }
    lappend changes [list $inst $kind $size $larger $slew]
  }
  foreach change $changes {
    lassign $change inst kind size larger slew
    puts [format "select driver %s (%s_%s, %.3f ns) to sg13g2_%s_%s" [$inst getName] $kind $size $slew $kind $larger]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$larger]
  }
  puts "select net drivers sized at $stage: [llength $changes] of [llength $nets] nets"
}
