Scan flush and clock trees after CTS
====================================

Both are the project's own checks (scripts/scan_flush and scripts/clock_report), since sign-off traces no chains and judges skew only at port registers.

Scan flush
----------

``make scan-check`` writes the database's netlist, simulates it in Icarus with the kit's cell models in shift mode (test_mode 1, scan_en 1, core_clk at 40 ns) and shifts a 0011 pattern with a marker through all four chains. The chain lengths come from the flow's own trace. A lockup latch between rising-edge flops adds no cycle; the falling-edge SPI flops, fenced by a latch on each side, add one.

.. list-table::
   :header-rows: 1

   * - Database
     - Chain 0
     - Chain 1
     - Chain 2
     - Chain 3
     - Result
   * - build/ci/place (CI)
     - 1,013 flops, 2 latches
     - 1,012, 1
     - 1,013, 2
     - 1,012, 2
     - pass
   * - build/flow/cts and global_route
     - 1,012, 2 (1,013 cycles)
     - 1,013, 2
     - 1,012, 2
     - 1,012, 1
     - pass

The chains are balanced within 0.1%. With the kit's models unchanged, one bit of chain 1 was lost after the clock tree: the beam clock divider register sits at the root of the core tree, ten buffers above a lane flop that it feeds in shift mode, and Icarus switches the buffers in zero time, so the deeper flop took the new value on the same edge in 537 of 2,092 cycles. STA gives that path +0.21 ns of hold at the fast corner in shift mode, so the fault is the simulation's. The script therefore runs a run-time copy of the cell models with 100 ps on every flop and latch output. ``make scan-check-bad`` ties one scan input to 0 (tests/cases/scan_cut.sed) and the check fails on chain 1 with 539 mismatches, as it must.

Not run yet: the flush on the final routed netlist.

Clock trees
-----------

``make clock-report`` on build/flow/cts, one corner per session, latency midway between early and late arrival at the register and macro clock pins (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow min / mean / max
     - Slow skew
     - Fast min / mean / max
     - Fast skew
   * - core_clk
     - 0.854 / 2.370 / 2.829
     - 1.975
     - 0.431 / 1.139 / 1.424
     - 0.993
   * - stave_clk
     - 1.685 / 1.745 / 1.925
     - 0.240
     - 0.783 / 0.812 / 0.939
     - 0.156
   * - spi_clk
     - 1.926 / 2.232 / 3.059
     - 1.133
     - 1.018 / 1.149 / 1.497
     - 0.480
   * - beam_div_clk
     - 3.332 / 3.394 / 3.423
     - 0.091
     - 1.447 / 1.486 / 1.501
     - 0.054

The minimum on core_clk is the divider register at the root of the tree, so the core skew is dominated by one flop. Registers on port paths all lie inside sign-off's window (3% of the period or 500 ps with macros); the worst are spi_clk +0.822 ns against 3.0 and core_clk +0.194 ns against 0.5 at the slow corner. Utilization after CTS is 53.1% (37,382 cells and 11 macros). ``make clock-report-bad`` fails on the placed database, which has no tree, as it must.
