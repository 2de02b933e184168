include = "signoff/chaffinch.limits.toml"
design = "eco/design.json"   # the release 1.2 RTL and bench with eco/rtl.patch and eco/tb.patch
patience = 3                         # a 2.5 mm die: DRC and LVS run long

[files]
synth = "build/eco/flow/synth/chaffinch_synth.v"   # the patched RTL, resynthesized
odb = "build/eco/flow/final/chaffinch.odb"
gds = "build/eco/flow/final/chaffinch.gds"

# ECO
# The ECO starts from the release 1.2 database and may only add cells in
# free sites and reroute. The netlist, logic and clock tree are left out of
# the comparison, since the change adds registers, gates and clock sinks,
# and base_layers, since new cells and their wires change every layer.
[frozen]
start = "build/flow/final/chaffinch.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 adds LOAD_FRAME in free sites on the routed release 1.2 database"

# The script adds 37 scan flops, 148 mapped gates and two lockup latches
# with their ties on each of two chains (193 cells, 320 nets to route), and
# the repair round about 80 more for fanout, shift hold and antennas.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1000

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the SPI logic has no reset synchronizer because SCK runs only during a transfer, and spi_cs_n holds the shift logic in reset until half an SCK period before the first rising edge. This level releases it with rst_n itself, so a rise of rst_n during a transfer lets the rest of that transfer in as a new one, in a running SCK; fixes/rtl.patch mends this in revision 2 and the four-lane part, and this database keeps it"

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
scheme = "reset"
from = ["u_core.u_csr.stave_soft_reset"]
reason = "stave soft reset bit, asserted at once on the stave side and released through its reset synchronizer. The assertion is not in step with stave_clk, so it can land in a bank write; fixes/rtl.patch mends this in revision 2 and the four-lane part, and this database keeps it"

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
reason = "toggles of the arrival and release messages and of the SPI request and read return, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_ctrl.running", "u_core.u_stave_rx.stave_stopped", "u_core.u_stave_rx.stave_ready"]
reason = "BIST request and the stave side's stop acknowledge and ready status, levels through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_stave_rx.bank_request", "u_core.u_beam_sequencer.bank_grant"]
reason = "bank clear request and grant, levels of a four-phase handshake, each through a two-flop synchronizer"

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
reason = "SPI request fields, loaded before the request toggle and held until the next transfer reaches bit 16"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_csr.read_data"]
reason = "read data for SPI, held by the core from its read toggle until the next request. In this level the read after a beam-table write that waited for the clear can take the word of the read before, while the core may load a new one; fixes/rtl.patch mends this in revision 2 and the four-lane part, and this database keeps it"

# TESTER BUDGETS
# In shift and capture the tester drives and strobes every signal pin on
# core_clk.
[[timing.port]]
name = ["stave_data*", "stave_valid", "stave_frame", "spi_cs_n", "spi_mosi", "spi_miso", "beam_data*", "beam_valid", "beam_frame"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_beam_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad"]
reason = "the board load of 10 pF lies above the output pads' Liberty limits of 2.1 to 2.6 pF but inside their delay tables, which reach 15 pF"
