source [file dirname [info script]]/setup.tcl

# EXTRACTION
# Sign-off's rules and cut resistances. Extraction reorders the wires and
# drops the router's patches, so it runs in a session of its own that saves
# nothing but the SPEF.
read_db $build_dir/$::env(EXTRACT_STAGE)/chaffinch.odb
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
