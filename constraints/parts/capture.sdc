source [file join [file dirname [info script]] .. common.sdc]

# MODE
# Scan capture, as in constraints/capture.sdc, but with scan_en free. The
# tester switches it between the last shift edge and the capture edge and
# back, so its paths to every scan enable pin and clock gate are timed here.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. tester.sdc]

# SCAN ENABLE
set_input_delay {*}$tester_reference -max $tester_budget [get_ports scan_en]
set_input_delay {*}$tester_reference -min 0.0 [get_ports scan_en]
