Release 1.1
===========

Verdict
-------

::

   SIGNOFF OPEN chaffinch (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip is not signed off. Every failing item is in signoff/pending; nothing failed outside it. Against release 1.0 the eight SRAM write-data slews are gone: every slew item of the electrical check passes in all four modes at all three corners, and the electrical row now holds only ``spi_miso``'s load.

The run
-------

- A clean clone of main at commit 4bb7f46 into a folder of its own, with an empty build folder, and ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` once, then ``make handoff reports NUM_THREADS=4 IR_DIR=build/signoff/chaffinch/ir``.
- ``make signoff`` took 11,163 s (3 h 6 min): synthesis 34 s, floorplan 7 s, placement 178 s, clock trees 161 s, global route 237 s, detailed route 1,116 s, post-route repair 1,539 s (three sessions: fast, slow and the guard round), final 42 s, GDS with seal ring and fill 1,308 s, then sign-off about 107 minutes. ``make handoff reports`` took 709 s (exit 0).
- Sign-off read the pending list of 4bb7f46, whose electrical row still named the eight slews that this run cleared; commit cf92b80 changes only that row, to ``spi_miso`` alone, after sign-off's timing group on this run's final database (``signoff run --only timing``, out build/signoff/rel2_probe, while the GDS was streamed) showed every slew item passing. The row's key covers the same check either way, so the verdict does not depend on it.
- Nothing else ran in the release folder during the run; the own checks below ran after the final database was written and read it only.

Post-route stage
----------------

From the stage's log (build/flow/post_route/post_route.log)::

   fast session   SRAM inputs over 0.304 ns at fast: 0 pins, 0 buffers; standard-cell nets over their limits: 0
                  DOUT pins buffered: 255; repair_design 37 buffers in 17 nets; 573 nets routed again
   slow session   before: func, bist setup +0.931, shift, capture +2.029, hold +0.246 ns (slow)
                  SRAM inputs over 0.476 ns at slow: 27 pins, 16 buffers; standard-cell nets over their limits: 3 repaired
                  repair_design 2 buffers in 1 net; 41 nets routed again
   guard round    before: func, bist setup +0.930, shift, capture +1.930, hold +0.246 ns (slow)
                  SRAM inputs over 0.476 ns at slow: 0 pins; standard-cell nets over their limits: 0; database kept

The cause and the fix are in runs/closure.rst ("Electrical misses on signal nets").

Sign-off
--------

Passed: design, bench (17 of 17), coverage (99.2% of lines, 98.7% of branches), gatesim (24 of 24: all twelve bench runs from four starts on the synthesized and on the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc (3 of 3, with seal ring and fill), lvs (26 of 26), corners, parasitics, slack (78 of 78), clocks (32 of 32), sdc (44 of 44), constrained, exceptions and goals. Not applicable: lock (the clone has no lock folder beside it), frozen, rebuilt, levels, faults, record (``--record`` wrote runs/signoff.csv).

Worst slack in ns, sign-off's figures (setup / hold):

============  ==================  ==================  ==================
Mode          slow 1.08 V 125 C   typ 1.20 V 25 C     fast 1.32 V -40 C
============  ==================  ==================  ==================
func, bist    +0.930 / +0.246     +2.729 / +0.126     +3.218 / +0.001
shift         +1.930 / +0.246     +4.662 / +0.126     +6.206 / +0.051
capture       +1.930 / +0.246     +4.662 / +0.126     +6.206 / +0.051
============  ==================  ==================  ==================

The worst setup path at slow is ``u_beam_table`` ``A_DOUT[0]`` to ``read_word[0]``. The +0.001 ns (0.000757 ns) at fast in func and bist is the beam output hold of ``beam_data[7]`` against the forwarded clock, with the 0.5 ns trail that the constraints ask for beyond the host's 0 ns, as in release 1.0; the worst hold inside the chip is +0.051 ns (``u_correlator/result_word[2]`` to ``u_result_buf`` ``A_DIN[2]``).

Pending rows, with the run's figures:

::

   mutants      83.3% (25 of 30, 26 needed); control draw 85.0% passes. Survivors 2, 5, 9, 18, 24 are
                equivalent (arguments in signoff/pending).
   electrical   u_pad_spi_miso/pad 10,250 fF slow (10,240 typ and fast) against 10,000 fF, in each mode;
                slew 0 pins over and fanout at most 8 in every mode and corner.
   routing      top_layer (tool): 44 nets above Metal5, each the TopMetal2 bond pad of a signal pad.

Other figures: 39,026 cells in the synthesized netlist as sign-off reads it (30,040 logic cells), 39,785 placed cells in sign-off's count (39,496 in the flow's, without fill and decap), 613,338 um2 of cells, 52.4% utilization with the SRAMs, die 6,400,900 um2; 2.308 m of wire (Metal2 612 mm, Metal3 921 mm, Metal4 555 mm, Metal5 220 mm, Metal1, TopMetal1 and TopMetal2 0), 265,493 vias, no router or DRC marker; 35.78 mW (internal 20.05, switching 15.73, leakage 0.01; clock 9.69, pads 8.13, macros 1.39) from the workload's activity with all 130,546 pins annotated; static IR drop 0.214% on VSS (2.56 mV) and 0.199% on VDD (2.38 mV).

Own checks on the run's final database
--------------------------------------

- Scan flush (``make scan-check SCAN_DB=build/flow/final/chaffinch.odb``): chains of 1,023, 1,017, 1,017 and 1,018 flops with 2, 1, 3 and 1 lockup latches, 1,088 bits each, 0 mismatches, all pass.
- Four-state Icarus check (``make xcheck``): 2,666 samples, none with an unknown output; fails on the planted unreset ``beam_valid``, as it must.
- Clock report (``make clock-report CLOCK_DB=build/flow/final/chaffinch.odb``), with the routed parasitics: pass.

::

   corner clock         registers macros    min   mean    max   skew  port regs  worst
   slow   core_clk           3756     32  1.953  2.210  2.809  0.856          0 +0.000
   slow   stave_clk           158      8  1.513  1.618  1.797  0.285         14 +0.155
   slow   spi_clk             120      0  1.467  1.785  2.616  1.149         73 +0.827
   slow   beam_div_clk         40      0  2.756  2.804  2.826  0.070         10 -0.049
   fast   core_clk           3756     32  0.857  0.972  1.343  0.486          0 +0.000

- Floorplan and scan target check (``flow/ci_checks.tcl`` with ``CHECK_STAGE=final``, then ``scripts/check_floorplan``): passed, utilization 52.3%, chains 1,023, 1,017, 1,017 and 1,018.
- DC current density (``make current-density IR_DIR=build/signoff/chaffinch/ir``): pass, 0 segments over the limit on either rail; worst Metal1 0.1968 mA/um of 1.0 (19.7%, VSS) and 0.1580 (15.8%, VDD), TopMetal2 0.2670 mA/um of 16.0 (1.7%), Via1 to Via4 0.0063 mA/cut of 0.4 (1.6%).
- BIST on all eleven macros at gate level: ``bist,bist_inject``, ``bist_traffic`` and ``bist_busy`` pass on the final netlist from four starts (sign-off's gatesim); ``bench_bist_cycles`` is 7,702.

Top layer
---------

As in release 1.0: the routing check names 44 nets above Metal5, the TopMetal2 bond pads of the 44 signal pads, and its wire-length figures give 0 um on TopMetal1 and TopMetal2. The router used Metal2 to Metal5 only.

Not checked in this run
-----------------------

- The stricter antenna deck (runs/closure.rst, "Antennas with a stricter deck") was run on the release 1.0 GDS, not on this one.
- The shift Liberty models were written and read back but not compared arc by arc; ``make handoff-check-bad`` was not run in the release folder.

Hand-off
--------

Views in build/flow/handoff/ of the release folder, as in release 1.0, each Liberty model written in a session of its own corner. ``make handoff-check NUM_THREADS=4`` (after the run, exit 0): all 39 port arcs of each func model agree with the routed timing within 0.010 ns at each corner, for example stave_data[0] setup 3.789 / 2.354 / 1.554 ns, beam_data[0] from core_clk at 10 pF 9.943 / 6.117 / 4.140 ns and spi_miso from spi_sck fall 7.578 / 4.703 / 3.220 ns (slow / typical / fast, model equal to routed). Excerpt of build/flow/reports_handoff/timing_summary.txt, timed one corner a session with the Liberty that sign-off reads, the hand-off SPEF and the mode SDC; its worst slacks equal sign-off's::

   mode     corner                            setup                   hold                 port setup                  port hold
   func     slow_1p08V_125C     0.930 (  0.000,   0)    0.246 (  0.000,   0)        1.383 stave_data[4]             1.292 spi_cs_n
   func     typ_1p20V_25C       2.729 (  0.000,   0)    0.126 (  0.000,   0)        3.403 stave_data[4]         0.434 beam_data[7]
   func     fast_1p32V_m40C     3.218 (  0.000,   0)    0.001 (  0.000,   0)        4.514 stave_data[4]         0.001 beam_data[7]

The drop map of VSS is runs/ir_drop_vss.png (from this run's reports); build/flow/reports_handoff/ir_drop.txt gives 2.56 mV, 0.21%, Result: pass.
