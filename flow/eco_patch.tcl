yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set out_dir $::env(ECO_PATCH_DIR)
file mkdir $out_dir

# The patch's gates are mapped with the base synthesis's library, cells to
# avoid and ABC script, and written as JSON for the ECO script.
foreach lib $corner_libs(slow) {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

read_verilog -sv $::env(ECO_PATCH_RTL)
synth -top [file rootname [file tail $::env(ECO_PATCH_RTL)]] -flatten -noabc
# Area mapping: the patch sits on paths with several nanoseconds to spare.
abc -liberty [lindex $corner_libs(slow) 0] {*}$dont_use_args -script "+strash;dch;map,-a;topo;dnsize"
opt_clean -purge
splitnets -ports
check -assert
stat
write_json $out_dir/patch.json
write_verilog -noattr $out_dir/patch.v
