read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
read_liberty $::env(HANDOFF_MODEL)

# Every signal port of the block must be a pin of the model.
set cell [lindex [get_lib_cells */[$block getName]] 0]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [get_lib_pins -quiet [get_name $cell]/[$bterm getName]]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  puts "read_model: $::env(HANDOFF_MODEL) lacks the ports $missing"
  exit 1
}
