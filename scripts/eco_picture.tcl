# The ECO's cells, highlighted over the placed cells around csr, the
# sequencer and beam_tx. Run with QT_QPA_PLATFORM=offscreen and -gui.
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [regexp {load_frame|half_load|queued_load|frame_load|sent_load} $name]} {
    lappend names $name
  }
}
if {[llength $names] == 0} {
  error "no ECO cells in $::env(ECO_PICTURE_DB)"
}
foreach name $names {
  select -type Inst -name $name -highlight 0
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area {1500 450 1950 1200} -resolution 0.6 $::env(ECO_PICTURE)
puts "[llength $names] ECO cells in $::env(ECO_PICTURE)"
