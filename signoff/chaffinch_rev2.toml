include = "signoff/chaffinch.limits.toml"
design = "fixes/design.json"   # the release 1.2 RTL and bench with eco/rtl.patch, eco/tb.patch, fixes/rtl.patch and fixes/tb.patch
patience = 3                         # a 2.5 mm die: DRC and LVS run long

[files]
synth = "build/rev2/flow/synth/chaffinch_synth.v"
odb = "build/rev2/flow/final/chaffinch.odb"
gds = "build/rev2/flow/final/chaffinch.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/parts/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parts/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/parts/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/parts/capture.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after global placement, and functional comparison holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) keep hold where a scan chain passes from one clock tree to another"

# GATE SIMULATION
# The beam clock comes from a divider register clocked by core_clk. Without
# delays it changes in the same time step as the core registers that feed
# beam_tx, and the latch in beam_tx's clock gate takes an enable computed
# from their new values, which loses the frame marker. In the layout the
# divider sits at the root of the core tree, so the beam clock reaches its
# registers before data launched on the same edge, as hold timing checks.
# Flip-flops therefore get 50 ps from clock to output in gate simulation,
# and the divider 10 ps, which keeps that order.
[sim]
delay_ps = {"*$_DFF*" = 50, "u_core.u_clock_reset.divided_clock*" = 10}

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*", "u_core.u_clock_reset.spi_armed*"]
modes = ["func", "bist"]
reason = "the SPI logic has no reset synchronizer because SCK runs only during a transfer. spi_armed, cleared by rst_n and set by the falling edge of spi_cs_n, holds the shift logic in reset after rst_n rises until spi_cs_n has risen and fallen again, so the release always comes half an SCK period or more before the first rising edge. The request fields and toggle take rst_n alone, and their enables come from the bit count, which stays in reset to the end of a transfer that rst_n cut, so each holds its reset value through the release"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.spi_armed"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "spi_armed rises only at the falling edge of spi_cs_n, which releases the SPI logic half an SCK period or more before its first rising edge, and falls only with rst_n, which holds that logic in reset itself"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through the reset synchronizer of each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that rst_n drives every flop reset, and the tester holds rst_n high through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["ping_trigger"]
reason = "transmit trigger from outside, a level of at least 45 ns sampled by one synchronizer on the core clock for PING_COUNT and one on the stave clock for the ping mark"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_csr.stave_soft_reset"]
reason = "stave soft reset bit, through a two-flop synchronizer on the stave clock, whose output clears the stave side synchronously"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_stave_rx.arrival_toggle",
  "u_core.u_beam_sequencer.arrival_acknowledge",
  "u_core.u_beam_sequencer.release_toggle",
  "u_core.u_stave_rx.release_acknowledge",
  "u_core.u_spi_slave.request_toggle",
  "u_core.u_csr.read_toggle",
]
gated_by = ["u_core.u_clock_reset.u_stave_soft_sync.*"]
reason = "toggles of the arrival and release messages and of the SPI request and read return, each through a two-flop synchronizer; the stave side's synchronizers are also cleared by the synchronized stave soft reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_ctrl.running", "u_core.u_stave_rx.stave_stopped", "u_core.u_stave_rx.stave_ready"]
gated_by = ["u_core.u_clock_reset.u_stave_soft_sync.*"]
reason = "BIST request and the stave side's stop acknowledge and ready status, levels through a two-flop synchronizer; the stave side's synchronizers are also cleared by the synchronized stave soft reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_stave_rx.bank_request", "u_core.u_beam_sequencer.bank_grant"]
gated_by = ["u_core.u_clock_reset.u_stave_soft_sync.*"]
reason = "bank clear request and grant, levels of a four-phase handshake, each through a two-flop synchronizer; the stave side's synchronizers are also cleared by the synchronized stave soft reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_stave_rx.arrival_number", "u_core.u_stave_rx.arrival_kind", "u_core.u_stave_rx.arrival_mark"]
reason = "arrival message, held from its toggle until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_beam_sequencer.release_number", "u_core.u_beam_sequencer.release_valid"]
reason = "release message, held from its toggle until the stave side acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
reason = "SPI request fields, loaded on the SCK edge that flips the request toggle and held until bit 16 of the next transfer, at least 16 SCK periods later. The register file returns to idle within a few core cycles of every request, because a table write that waits for the clear keeps its own copy of the fields, so each request is taken with its own transfer's fields"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_csr.read_data"]
reason = "read data for SPI, loaded by the core one cycle before it flips its read toggle. The core answers every read in order within a few core cycles, a table access refused during the clear with 0, and flips the toggle only for reads. The SPI side takes the word only when that toggle matches its own read request toggle, which it flips at bit 16 of each read, so the word is the answer to this transfer's own read and stays put until the core answers the next read, which cannot come before this transfer ends"

# SPI SELECT EDGE
# The falling edge of spi_cs_n clocks spi_armed. A transfer takes at least
# 4.9 us, so the SPI clock's period bounds this clock's too.
[[timing.clock]]
name = "spi_select"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# TESTER BUDGETS
# In shift and capture the tester drives and strobes every signal pin on
# core_clk.
[[timing.port]]
name = ["stave_data*", "stave_valid", "stave_frame", "spi_cs_n", "spi_mosi", "spi_miso", "beam_data*", "beam_valid", "beam_frame"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan_en switches between shift and capture, and is timed in capture
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [0.0, 40.0]

# BEAM CLOCK DIVIDER
# In capture scan_en is timed, so the divider register, a scan flop, has a
# port path.
[[timing.offset]]
name = ["u_core/u_clock_reset/divided_clock*"]
reason = "the beam clock divider is clocked from the root of the core tree, ahead of the leaves, so that the beam clock reaches beam_tx before data launched on the same edge; its only port path is scan_en to its scan enable, timed in capture against the 40 ns tester period"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_beam_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad"]
reason = "the board load of 10 pF lies above the output pads' Liberty limits of 2.1 to 2.6 pF but inside their delay tables, which reach 15 pF"
