kind = "block"
kit = "ihp-sg13g2"
cells = 64000                        # twice the 32,000 placed-cell estimate of the four-lane chip

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 8.695                 # one core period

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# tester clock, shift and capture
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["beam_div_clk", "beam_fwd_clk"]
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "stave_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["stave_data*", "stave_valid", "stave_frame"]
modes = ["func", "bist"]
input_ns = [2.0, 13.0]
against = "pin"

[[timing.port]]
name = ["beam_data*", "beam_valid", "beam_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 7.8]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# tester budget for scan shift and capture
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# snapshot takes 32,768/LANES cycles
[[goal]]
figure = "snapshot_lane_cycles"
value = "bench_snapshot_cycles * bench_lanes"
max = 32768

# four lanes: 8,192 cycles a snapshot, 14.0k snapshots/s at 115 MHz
[[goal]]
figure = "bench_lanes"
min = 4

[[goal]]
figure = "bench_snapshot_cycles"
max = 8192

# BIST over all 11 macros
[[goal]]
figure = "bench_bist_cycles"
max = 39999

# outline frozen after the four-lane trial: square core at 52% with the SRAMs
# (core 1871.04 x 1871.10 um, die 2,594 x 2,594 um)
[[goal]]
figure = "die_area_um2"
max = 6728836
