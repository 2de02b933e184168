yosys -import
package require json

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set out_dir $::env(SYNTH_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set clock_period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# LIBRARIES
foreach lib $corner_libs(slow) {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
set liberty_args {}
foreach lib $corner_libs(slow) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# READ
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $::env(NUM_THREADS)]
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
foreach include_dir [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] {
  lappend slang_args -I $include_dir
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Pads whose core side is unread until scan is stitched must stay.
setattr -set keep 1 t:sg13g2_IOPad*

# GENERIC SYNTHESIS
synth -top $top -noabc
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Gates are inferred only in the units that the plan names, one for each
# enable, with SCE tied low until scan joins it to scan_en.
foreach module $::env(CLOCK_GATE_MODULES) {
  clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size 8 "${module}*"
}

scratchpad -set flatten.separator /
flatten
opt
techmap
opt -fast -purge

# MAPPING
dfflibmap -liberty [lindex $corner_libs(slow) 0] {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sg13g2_buf_4"
puts $constraint "set_load 6.0"
close $constraint

# The area script maps for delay first and then recovers area: on this kit it
# gave faster logic than the speed script at this size.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $report_dir/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/${top}_synth.v
