read_db $::env(HANDOFF_DB)

# Fill, pad fillers and corners have no signal pin and stay out of both
# netlists; the antenna diodes and ties stay in.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWER_OUT)
