# SPI SELECT
# The falling edge of spi_cs_n sets the register that lets the SPI logic
# leave reset after rst_n. Its clock is created on the multiplexer output,
# which carries core_clk in test mode, so that spi_cs_n stays an SPI input.
create_clock -name spi_select -period 100.0 [get_pins u_core/u_clock_reset/u_select_clock_mux/u_mux/X]
set_clock_uncertainty -setup 0.26 [get_clocks spi_select]
set_clock_uncertainty -hold 0.05 [get_clocks spi_select]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks spi_select]
}

# The register changes only at the falling edge of spi_cs_n, half an SCK
# period or more before the first rising edge that its release lets in.
# Its other paths are the scan chain through it, which scan_en holds idle
# here. Every path to and from the other clocks is bounded like the other
# crossings.
foreach clock {core_clk spi_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_select] -to [get_clocks $clock]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks spi_select]
  set_false_path -hold -from [get_clocks spi_select] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks spi_select]
}
