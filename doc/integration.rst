Chaffinch-SAB integration notes
===============================

Chaffinch-SAB is the receive beamformer of one 64-stave array. It takes stave samples from the front-end board on the stave port, sends 128 beams per snapshot to the host FPGA on the beam port, and is configured over SPI. A dual-head system carries two chips. These notes cover what the board and the host must provide. Pin functions and registers are in the interface note and pin numbers in the pad list. Every measured figure here comes from the release 1.0 run (runs/release_1_0.rst) (runs/release_1_0.rst), a clean rebuild of the released design followed by a whole sign-off run.

Supplies
--------

The core and the pad ring have separate supplies. Sign-off timed the chip at three corners, so these are the ranges over which its timing has been checked, not ratings of the kit.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Timed at
     - Pads
     - Pins
   * - VDD
     - 1.2 V
     - 1.08 V (slow, 125 C), 1.20 V (typical, 25 C), 1.32 V (fast, -40 C)
     - 8 sg13g2_IOPadVdd
     - 9, 24, 28, 44, 55, 59, 63, 71
   * - VSS
     - 0 V
     - 
     - 8 sg13g2_IOPadVss
     - 11, 26, 29, 48, 56, 60, 64, 72
   * - IOVDD
     - 3.3 V
     - 3.0 V (slow), 3.3 V (typical), 3.6 V (fast)
     - 6 sg13g2_IOPadIOVdd
     - 31, 42, 50, 57, 62, 68
   * - IOVSS
     - 0 V
     - 
     - 6 sg13g2_IOPadIOVss
     - 1, 34, 39, 46, 53, 66

Every pad of a supply must be connected. The core ring on TopMetal1 and TopMetal2 is tied to the core supply pads. Five of the seven supply pads on the right edge are I/O supplies, because the eleven beam outputs switch 10 pF each at once. The grid check of the release 1.0 run found every supply fed from its pads and no pin or shape cut off.

The power check of the release 1.0 run estimates 35.8 mW on the bench's workload at the typical corner, of which 27.6 mW is on the core rails (about 23 mA from VDD) and 8.1 mW in the pad cells, including the switching of the 10 pF board loads. The activity comes from a simulation without cell delays, so glitch power is left out, and no supply current has been measured on a chip.

The four-lane derivative (the same pads and pinout, ``STATUS[15:8]`` = 4) draws more. In the release 1.4 run its power check estimates 39.48 mW on the same workload at the typical corner, 10.17 mW of it in the clock network and 8.26 mW in the pad cells, against 35.97 mW (9.74 mW of clock) for revision 2 in the same run. Its die is 2,594 x 2,594 um (6,728,836 um\ :sup:`2`) against 2,530 x 2,530 um (6,400,900 um\ :sup:`2`), with 47,934 placed cells (712,288 um\ :sup:`2`) against 41,100 (624,614 um\ :sup:`2`), and the front end may send one snapshot every 8,192 core cycles (14.0k snapshots/s) against every 10,923 (10.5k snapshots/s).

All 44 signal pins are 3.3 V pads on IOVDD. Inputs that the board does not use in operation (``test_mode``, ``scan_en``, ``scan_in[3:0]``) are tied low, since an input pad must not float.

Power-up and reset
------------------

``rst_n`` is asserted asynchronously in every clock domain and released through one synchronizer per domain, so the clocks must run for the chip to leave reset. A power-up runs as follows:

1. Bring up VDD and IOVDD with ``rst_n`` low and ``test_mode`` and ``scan_en`` low. No order between the two supplies has been analysed, so ``rst_n`` stays low until both are within range.
2. Start ``core_clk`` and ``stave_clk``. While ``rst_n`` is low, ``beam_clk`` is held low, the beam outputs, ``bist_done`` and ``scan_out`` are 0, and ``spi_miso`` floats while ``spi_cs_n`` is high.
3. Release ``rst_n``. The core side leaves reset on the second ``core_clk`` edge and the stave side on the second ``stave_clk`` edge, and ``beam_clk`` runs within three core cycles.
4. The chip clears its memories: the beam table and the correlator memory in 512 core cycles (4.5 us), the stave banks in 256 stave cycles (5.1 us), after which the stave side restarts its snapshot numbers.
5. The host polls ``STATUS`` until ``stave_ready`` and ``core_ready`` are both 1 (0x00000303). SPI transfers may start in the first SCK period after ``rst_n`` rises, but the beam table is written only after ``core_ready`` is 1, because a further beam-table access while a table write waits for the clear is refused.
6. Optionally the host runs the memory BIST (see "Memory BIST"). BIST clears the beam table, so it comes before the table is loaded.
7. The host writes ``CONFIG.average_shift`` and the beam table. A cleared entry is 0, so only the entries that steer or delay need to be written.
8. The front end may send frames once ``stave_ready`` is 1. Frames before that are ignored and not counted.

In operation the bench holds ``rst_n`` low for 200 ns to 1 us, and no shorter pulse has been simulated outside test mode. ``rst_n`` resets the registers, and the soft reset bits of ``CONFIG`` reset one side alone, as the interface note describes.

Clocks
------

The three input clocks are mutually asynchronous, and none needs a phase relation to another.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Clocks
   * - ``core_clk``
     - 115 MHz (8.695 ns), 25 MHz (40 ns) in scan
     - a clock source on the board, or the tester in scan
     - core logic, bank read ports, every BIST clock pin, the beam clock divider, and every domain in test mode
   * - ``stave_clk``
     - 50 MHz (20 ns)
     - the front end's clock, which the front end and this chip share
     - stave capture registers and bank write ports, ignored in test mode
   * - ``spi_sck``
     - up to 10 MHz (100 ns)
     - the SPI host, mode 0, low when idle, running only during a transfer
     - SPI shift logic, ignored in test mode
   * - ``beam_clk`` (output)
     - 57.5 MHz (17.39 ns)
     - ``core_clk`` divided by 2 on the chip
     - forwarded to the host with the beam data

``core_clk`` must run during every SPI access, because the registers are served on the core clock. ``stave_clk`` must run for the stave side to leave reset, clear its banks and stop for BIST.

Port timing
-----------

Every budget below is the specification's, counted from the clock's edge at the chip's own clock pin, with a board load of 10 pF on every output. The slack is what the release 1.4 run measured on each part's routed chip with its hand-off parasitics and 5% on-chip variation, worst over the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners in the function mode (``make reports`` and ``make lanes4-reports``, one corner a session; sign-off's figures are the same). The BIST mode gives the same figures. The slack is the chip's own margin, and the board must meet the budget itself.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Ports
     - Budget
     - Revision 2: worst setup / hold slack
     - Four-lane part: worst setup / hold slack
   * - ``stave_data[11:0]``, ``stave_valid``, ``stave_frame``
     - may change only from 2.0 ns to 13.0 ns after each rising edge of ``stave_clk`` (20 ns)
     - +1.433 ns, slow, ``stave_data[4]`` / +2.989 ns, fast, ``stave_frame``
     - +1.856 ns, slow, ``stave_data[3]`` / +2.769 ns, fast, ``stave_frame``
   * - ``beam_data[7:0]``, ``beam_valid``, ``beam_frame``
     - valid 7.8 ns before each rising edge of ``beam_clk`` for the host's setup and the board, and held 0 ns after it. The chip makes the data trail ``beam_clk`` by 0.5 ns.
     - +4.958 ns, slow, ``beam_data[2]`` / +0.024 ns beyond the 0.5 ns, fast, ``beam_data[7]``
     - +4.425 ns, slow, ``beam_valid`` / +0.208 ns beyond the 0.5 ns, fast, ``beam_data[6]``
   * - ``spi_mosi``
     - may change only from 0 ns to 40 ns after each falling edge of ``spi_sck``
     - +6.049 ns, slow / +50.698 ns, fast
     - +5.646 ns, slow / +50.632 ns, fast
   * - ``spi_cs_n``
     - as ``spi_mosi``
     - +5.721 ns, slow / +0.362 ns, fast (removal of the SPI reset)
     - +5.584 ns, slow / +0.401 ns, fast (removal of the SPI reset)
   * - ``spi_miso``
     - launched on the falling edge, valid 40 ns before the next rising edge of ``spi_sck`` and held 0 ns after it
     - +1.393 ns, slow / +51.723 ns, fast
     - +1.330 ns, slow / +51.884 ns, fast

Stave port. The port is system-synchronous: the front end launches on the same ``stave_clk`` that reaches this chip, and its 12 ns clock-to-output and 1 ns of cable make up the 13.0 ns. Any skew between ``stave_clk`` at the front end and at our pin counts against the budget.

Beam port. Data and ``beam_clk`` leave the chip on the same edge through like pads, so the host samples the data with the forwarded clock. The board keeps the beam data traces matched to the ``beam_clk`` trace, because trace skew counts against the 7.8 ns and against the 0.5 ns trail. Note that the trail has only 0.024 ns to spare at the fast corner on revision 2 (0.208 ns on the four-lane part), so any trace skew that brings the data to the host ahead of ``beam_clk`` eats into the host's hold.

SPI. The SPI budgets are given at 10 MHz. A slower ``spi_sck`` leaves the chip's delays as they are and only widens the host's margin. ``spi_cs_n`` also releases the SPI shift logic from reset; the table gives that path's removal slack as its hold figure.

Sharing SPI in a dual-head system
---------------------------------

Two chips can share ``spi_sck``, ``spi_mosi`` and the MISO line, with one ``spi_cs_n`` each.

- ``spi_miso`` leaves through a tri-state pad that is driven only while ``spi_cs_n`` is low (or ``test_mode`` is high) and is high impedance otherwise. The chip that is not selected holds its SPI logic in reset under its own ``spi_cs_n``, so it ignores the traffic on ``spi_sck`` and ``spi_mosi``.
- The selected chip drives the line from the second rising SCK edge after its ``spi_cs_n`` falls at the latest. The first 24 MISO bits of every transfer are 0 and carry no data, so the host never needs the first bit.
- The host never selects both chips at once and leaves both selects high for at least 100 ns between transfers. Sign-off times the path from ``spi_cs_n`` to ``spi_miso`` only against a window of two SCK cycles, and no run has reported how long the pad takes to release the line.
- ``test_mode`` stays low on both chips, because test mode drives ``spi_miso`` continuously.
- Neither chip pulls the line when both are deselected, so the host ignores MISO between transfers or the board adds a pull resistor.
- Every tri-state and bidirectional pad of the kit is characterized only up to 10 pF. In the release 1.0 run the ``spi_miso`` pad drove 10.25 pF at the slow corner, which is the 10 pF board load plus the 0.249 pF of the sg13g2_IOPadTriOut16mA pad pin itself (slow Liberty) and about 2 fF of wire. No pad of the kit that can release the line covers this, so it stands as an open item. The pad stays within its tables while the board's own load on MISO (trace and host input together) stays under 9.75 pF, or under 9.5 pF on a line shared with the other chip's pad. These two limits follow from the figures above and have not been timed. The board therefore keeps the MISO trace short and the host's input small.

The bench checks on every transfer that ``spi_miso`` floats while ``spi_cs_n`` is high and is driven from the second rising edge, and the run ``spi_release,test_mode`` adds a select without SCK, transfers cut after one and two edges, a read at 1 MHz and ``rst_n`` low. No bench run has two chips on one bus.

Memory BIST
-----------

The host starts BIST over SPI, watches ``bist_done`` or polls ``BIST_STATUS``, and reads one fail bit per macro. The interface note gives the procedure and the register fields. For the board, three things matter:

- ``core_clk`` and ``stave_clk`` must both run, because the stave side stops at a snapshot boundary and acknowledges in its own clock domain before the macros switch to BIST.
- On an idle chip the bench run ``bist,bist_inject`` of the release 1.0 run read 7,702 core cycles in ``BIST_CYCLES`` (``bench_bist_cycles``), 67 us at 115 MHz. Started during processing, BIST first waits for the snapshot in flight and its beam frame.
- BIST destroys the contents of every memory. Afterwards the chip clears them, and the host waits for ``STATUS`` to show both sides ready and reloads the beam table.

Test mode and scan on the tester
--------------------------------

Scan uses the functional pads. With ``test_mode`` at 1 the test clock multiplexers put ``core_clk`` on every clock domain, ``stave_clk`` and ``spi_sck`` are ignored, and ``rst_n`` drives every flop reset directly. The tester:

1. holds ``test_mode`` at 1 throughout, and ``rst_n`` high through shift and capture,
2. runs ``core_clk`` at 40 ns (25 MHz),
3. sets ``scan_en`` to 1 to shift and to 0 for the capture cycle,
4. drives the inputs and strobes the outputs within the tester budgets below.

Every flip-flop of the chip is on one of four chains, from ``scan_in[k]`` to ``scan_out[k]``. The chain lengths come from the scan flush on the final netlist of the release 1.0 run (``make scan-check SCAN_DB=build/flow/final/chaffinch.odb``), which passed on all four chains. Chain 0 carries the 32 SPI output flops, which are clocked on the falling edge and fenced by lockup latches, so it takes one shift cycle more than it has flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input pin
     - Output pin
     - Flops
     - Lockup latches
     - Shift cycles
   * - 0
     - ``scan_in[0]`` (19)
     - ``scan_out[0]`` (32)
     - 1,023
     - 2
     - 1,024
   * - 1
     - ``scan_in[1]`` (20)
     - ``scan_out[1]`` (33)
     - 1,017
     - 1
     - 1,017
   * - 2
     - ``scan_in[2]`` (21)
     - ``scan_out[2]`` (35)
     - 1,017
     - 3
     - 1,017
   * - 3
     - ``scan_in[3]`` (22)
     - ``scan_out[3]`` (36)
     - 1,018
     - 1
     - 1,018

A full load or unload therefore takes 1,024 cycles of 40 ns (41 us). ``scan_out`` is gated by ``test_mode`` and is 0 in operation.

The tester budget is 40% of the 40 ns period on every scan and functional data pin, counted from the rising edge of ``core_clk`` at its pin. ``scan_en`` has the same budget. It switches between the last shift edge and the capture edge and back, so it is timed in capture, where it reaches every scan flop and clock gate (constraints/parts/capture.sdc, in revision 2 and the four-lane part since release 1.5; revision 1 times it in no mode). ``spi_miso`` leaves on the falling edge, as it does on SCK, and is strobed against that edge. Shift and capture have the same budgets, and in the release 1.0 run their slacks agree to within 1 ps. The table gives the worst of the two:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Ports
     - Budget
     - Worst setup slack
     - Worst hold slack
   * - ``scan_in[3:0]``
     - change 0 to 16 ns after the edge
     - +19.631 ns, slow
     - +0.109 ns, fast, ``scan_in[3]``
   * - ``scan_out[3:0]``
     - valid 16 ns before the next edge, held 0 ns
     - +13.539 ns, slow
     - +2.715 ns, fast
   * - stave inputs, ``spi_mosi``, ``spi_cs_n``
     - change 0 to 16 ns after the edge
     - +19.441 ns, slow
     - +0.390 ns, fast, ``spi_mosi``
   * - beam outputs
     - valid 16 ns before the next edge, held 0 ns
     - +12.563 ns, slow
     - +3.424 ns, fast
   * - ``spi_miso``
     - valid 16 ns before the next falling edge, held 0 ns
     - +14.636 ns, slow
     - +3.124 ns, fast
   * - ``scan_en`` (capture)
     - change 0 to 16 ns after the edge
     - revision 2 +0.046 ns, four-lane +0.017 ns, slow, at the falling-edge flop ``spi_armed``
     - revision 2 +0.248 ns, four-lane +0.189 ns, fast

Hold is met on every tester pin in both modes and at every corner, so the tester may change any input from 0 ns after the edge and needs no offset. The ``scan_en`` row comes from the capture timing of the release 1.7 sign-off runs (runs/release_1_7.rst). Its setup path ends at a falling-edge flop, which has half the period. This includes ``scan_in[2]``, whose path into the first flop of chain 2 (a stave-side flop that runs on ``core_clk`` only in test mode) has +0.550 ns at the fast corner and +1.496 ns at the slow one.

The project makes no ATPG patterns. The only pattern run so far is the flush of ``make scan-check``. Memory BIST is timed with ``test_mode`` at 0 only, so the tester runs it as the host does, with ``core_clk`` at 115 MHz, ``stave_clk`` running and SPI access.

IR drop and current density
---------------------------

The specification allows a static IR drop of 3% per rail and DC current densities within the technology LEF's limits. Both are met in the release 1.0 run.

The ir check of the release 1.0 run took the power of the bench's workload, simulated on the final netlist with its parasitics at the typical corner, which puts 27.6 mW on the core rails. It fed VDD and VSS at their eight supply pads each, on TopMetal2, from ideal supplies, so the package and the board come on top of these figures. ``make current-density`` then read the segment currents that the ir check wrote and held every wire and via of the grid to the LEF's DCCURRENTDENSITY limits.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Limit
     - Worst current density
   * - VDD
     - 2.42 mV (0.20%)
     - 36 mV (3%)
     - 15.8% of the limit (Metal1 rail)
   * - VSS
     - 2.57 mV (0.21%)
     - 36 mV (3%)
     - 19.7% of the limit (Metal1 rail)

Neither check covers the pads' own current, and IOVDD and IOVSS, which feed no logic cell or macro, were not analysed. The current-density script does not judge the short links from cell pins to the rails (19,450 on VDD and 16,686 on VSS).

Not signed off
--------------

The chip is not signed off. The release 1.1 run (runs/release_1_1.rst) ended with ``SIGNOFF OPEN chaffinch (not signed off): 25 passed; open: mutants, routing, electrical``, so every check that failed is on the pending list of sign-off. Timing, DRC, LVS, gate simulation of the final netlist, power and IR drop passed. The pending list holds these items, each with its figure in the release 1.1 run:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Item
     - Figure in the release 1.1 run
     - What it means for integration
   * - electrical
     - ``spi_miso`` pad 10.25 pF at slow (10.24 pF typical and fast) against the 10 pF of its tables. Every slew and fanout item passes, including the SRAM write-data pins that missed slew in release 1.0.
     - Keep the MISO load within the limits under "Sharing SPI in a dual-head system".
   * - routing (top layer)
     - The check counts the 44 signal bond pads on TopMetal2 as routing above Metal5. The router used Metal2 to Metal5 only, with 0 um of wire on TopMetal1 and TopMetal2.
     - none, since the check cannot serve this chip
   * - mutants
     - 25 of 30 caught against 26, and 17 of 20 in control logic against 14. The five survivors change nothing that an input can show.
     - none
   * - current density
     - Met in the release 1.1 run, where ``make current-density`` on its currents passes with at most 19.7% of the LEF limit.
     - none (see "IR drop and current density")
