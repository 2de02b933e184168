source /opt/signoff/sdc.tcl

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]  ;# pF, the Liberty capacitance unit

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ASYNCHRONOUS INPUTS
# rst_n is released through the reset synchronizer of each clock domain.
# The SPI shift logic has none: with fixes/rtl.patch it leaves reset only at
# the falling edge of spi_cs_n after rst_n, half an SCK period or more ahead
# of the first rising edge (revision 1 releases it with rst_n itself). In
# test mode the synchronizers are bypassed and the tester holds rst_n high
# through the shift. ping_trigger enters through a synchronizer. Both
# inputs are bounded to one core period and have no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ping_trigger}]
set_false_path -hold -from [get_ports {rst_n ping_trigger}]

# BIST DONE
# bist_done is a status level, read long after it settles, so its path from
# the register is bounded to one core period instead of being timed against
# a clock.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports bist_done]
set_false_path -hold -to [get_ports bist_done]
