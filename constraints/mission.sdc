# CLOCKS
set core_period 8.695
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name stave_clk -period 20.0 [get_ports stave_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sck]

# The divided clock is created on the beam clock multiplexer, a gate after
# the divider register, because the tree builder crashes on a clock created
# at a register output.
create_generated_clock -name beam_div_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core/u_clock_reset/u_beam_clock_mux/u_mux/X]

# The host samples the beam port with the forwarded copy of beam_div_clk.
create_generated_clock -name beam_fwd_clk -divide_by 1 -master_clock beam_div_clk \
  -source [get_pins u_core/u_clock_reset/u_beam_clock_mux/u_mux/X] [get_ports beam_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# STAVE PORT
# Every port budget counts from its clock's edge at the clock pin, as the
# host sees it (pin timing at the pads).
set stave_reference [list -clock stave_clk]
set stave_inputs [get_ports {stave_data* stave_valid stave_frame}]
set_input_delay {*}$stave_reference -max 13.0 $stave_inputs
set_input_delay {*}$stave_reference -min 2.0 $stave_inputs

# BEAM PORT
# Data and beam_clk leave on one beam_div_clk edge through like pads, whose
# rise and fall differ by up to 0.34 ns. The minimum output delay of -0.5 ns
# makes hold repair delay the ten data outputs until they trail the clock at
# the pads by at least 0.5 ns at every corner, which the host's 0 ns hold
# needs under on-chip variation.
set beam_outputs [get_ports {beam_data* beam_valid beam_frame}]
set_output_delay -clock beam_fwd_clk -max 7.8 $beam_outputs
set_output_delay -clock beam_fwd_clk -min -0.5 $beam_outputs

# SPI
# In mode 0 the host changes spi_mosi and spi_cs_n after the falling edge of
# SCK and samples spi_miso on the rising edge, which the slave launches on
# the falling edge.
set spi_reference [list -clock spi_clk]
set spi_budget [expr {0.4 * 100.0}]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_reference -clock_fall -max $spi_budget $spi_inputs
set_input_delay {*}$spi_reference -clock_fall -min 0.0 $spi_inputs
set_output_delay {*}$spi_reference -max $spi_budget [get_ports spi_miso]
set_output_delay {*}$spi_reference -min 0.0 [get_ports spi_miso]

# spi_cs_n enables the spi_miso pad directly. MISO carries 24 unused zeros
# before the read data, so the host uses no bit from the first rising edge
# after spi_cs_n falls; the enable is given until the second. The bench run
# spi_release checks that spi_miso is driven from that edge on.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# SCAN INPUTS
# The scan inputs reach only the chains' scan data pins, which scan_en keeps
# idle here, so they are static inputs like rst_n: bounded to one core
# period and without a hold check. A tester budget here would cap the delay
# that shift and capture need on the same wires for hold, where the chains
# that start on stave registers see core_clk through the stave tree.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# CLOCK DOMAIN CROSSINGS
# Core, stave and SPI clocks are asynchronous. Every crossing between them
# is a synchronized toggle, a register held while its toggle crosses, or a
# reset asserted asynchronously and released through a synchronizer, so
# each is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks stave_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks stave_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks stave_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stave_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
