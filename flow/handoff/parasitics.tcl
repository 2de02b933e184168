source [file dirname [file normalize [info script]]]/../kit.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(HANDOFF_DB)

# VIA RESISTANCE
# The extraction rules hold no via resistance, and the database holds the
# flow's own estimate, so each cut layer takes the technology LEF's figure.
set file [open $tech_lef]
regsub -all -line {#.*$} [read $file] {} lef_text
close $file
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![regexp "\\n\\s*LAYER\\s+$name\\s*\\n(.*?)\\n\\s*END\\s+$name\\M" $lef_text -> body]
      || ![regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
    error "the technology LEF gives no resistance for the cut layer $name"
  }
  $layer setResistance $ohms
  puts "cut layer $name: $ohms ohm"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
