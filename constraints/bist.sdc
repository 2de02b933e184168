source [file join [file dirname [info script]] common.sdc]

# MODE
# Memory BIST: the functional clocks run, the scan enable is off and the
# BIST enables hold every macro on its BIST ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_core/u_mbist_ctrl/bist_enable*/Q]

source [file join [file dirname [info script]] mission.sdc]
