source [file join [file dirname [info script]] common.sdc]

# MODE
# Functional operation: the test clock multiplexers pass the functional
# clocks, the scan enable is off and the macros use their functional ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_core/u_mbist_ctrl/bist_enable*/Q]

source [file join [file dirname [info script]] mission.sdc]
