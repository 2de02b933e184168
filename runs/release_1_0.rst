Release 1.0
===========

Verdict
-------

::

   SIGNOFF OPEN chaffinch (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip is not signed off. Every failing item is in signoff/pending; nothing failed outside it.

The run
-------

- A clean clone of main at commit 4fbb7bd into a folder of its own, with an empty build folder, and ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` once, then ``make handoff reports NUM_THREADS=4 IR_DIR=build/signoff/chaffinch/ir``.
- ``make signoff`` took 12,067 s (3 h 21 min): synthesis 42 s, floorplan 7 s, placement 237 s, clock trees 228 s, global route 343 s, detailed route 1,432 s, post-route repair 1,876 s, final 69 s, GDS with seal ring and fill 1,580 s, then sign-off about 104 minutes.
- While the GDS was streamed, sign-off's timing group was tried on the run's final database (out build/signoff/rel_probe), and signoff/pending was brought up to date in commit 15c671d, which changes that file alone. The clone was moved to 15c671d before its sign-off step began, so sign-off read the updated list. No flow input differs between the two commits.
- During the GDS stage an own-check step, ``make ci-flow NUM_THREADS=2``, was started in the same folder. The thread count is part of each stage's fingerprint, so it ran synthesis, floorplan and placement again there. The synthesized netlist came out byte for byte equal to an 8-thread synthesis of the same inputs (compared with a copy kept from an earlier start of this release), so the netlist that sign-off read is the one the run built. The placed database that it rewrote is read by no later stage of this run and not by sign-off; the floorplan and scan target check was therefore run on the final database instead (below).

Sign-off
--------

Passed: design, bench (17 of 17), coverage (99.2% of lines, 98.7% of branches), gatesim (24 of 24: all twelve bench runs from four starts on the synthesized and on the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc (3 of 3, with seal ring and fill), lvs (26 of 26), corners, parasitics, slack (78 of 78), clocks (32 of 32), sdc (44 of 44), constrained, exceptions and goals. Not applicable: lock (the clone has no lock folder beside it), frozen, rebuilt, levels, faults, record (``--record`` wrote runs/signoff.csv).

Worst slack in ns, sign-off's figures (setup / hold):

============  ==================  ==================  ==================
Mode          slow 1.08 V 125 C   typ 1.20 V 25 C     fast 1.32 V -40 C
============  ==================  ==================  ==================
func, bist    +0.931 / +0.246     +2.729 / +0.129     +3.217 / +0.001
shift         +1.590 / +0.246     +4.477 / +0.129     +6.113 / +0.051
capture       +1.590 / +0.246     +4.477 / +0.129     +6.113 / +0.051
============  ==================  ==================  ==================

The +0.001 ns at fast in func and bist is the beam output hold of ``beam_data[7]`` against the forwarded clock, with the 0.5 ns trail that the constraints ask for beyond the host's 0 ns; the worst hold inside the chip is +0.051 ns (``u_correlator/result_word[2]`` to ``u_result_buf`` ``A_DIN[2]``). The scan_in[2] path of the second run holds.

Pending rows, with the run's figures:

::

   mutants      83.3% (25 of 30, 26 needed); control draw 85.0% passes. Survivors 2, 5, 9, 18, 24 are
                equivalent (arguments in signoff/pending).
   electrical   u_pad_spi_miso/pad 10,250 fF slow (10,243 typ, 10,240 fast) against 10,000 fF;
                slew on 8 SRAM write-data pins at slow, worst u_bank_4 A_DIN[13] 1.211 ns (0.595 allowed),
                0.711 ns typ (0.476), 0.413 ns fast (0.380); u_bank_3 A_DIN[22] 0.875 ns slow.
   routing      top_layer (tool): 44 nets above Metal5, each the TopMetal2 bond pad of a signal pad.

Other figures: 39,026 cells in the synthesized netlist as sign-off reads it (30,040 logic cells), 39,769 placed cells in sign-off's count, 612,650 um2 of cells, 52.3% utilization with the SRAMs, die 6,400,900 um2; 2.308 m of wire (Metal2 613 mm, Metal3 920 mm, Metal4 554 mm, Metal5 220 mm, Metal1, TopMetal1 and TopMetal2 0), no router or DRC marker; 35.78 mW (internal 20.04, switching 15.73, leakage 0.01; clock 9.69, pads 8.13, macros 1.39) from the workload's activity; static IR drop 0.214% on VSS (2.57 mV) and 0.20% on VDD (2.42 mV).

Power and IR drop
-----------------

The activity is the bench run ``test=workload`` on the final netlist, which sign-off simulates without cell delays, so glitch power is left out. Every one of the 130,518 pins that the power check reads is annotated (its list of unannotated pins is empty). IR drop is static, fed at the 8 VDD and 8 VSS pad pins on TopMetal2; the pads' own current is left out, and IOVDD and IOVSS feed no logic cell and were not analysed.

DC current density, ``make current-density IR_DIR=build/signoff/chaffinch/ir`` on the run's current files: pass. Worst per layer against the technology LEF::

   VSS  Metal1  0.1968 mA/um of 1.0 (19.7%)     VDD  Metal1  0.1579 mA/um of 1.0 (15.8%)
        Metal3  0.0355 mA/um of 2.0 (1.8%)           Metal3  0.0536 mA/um of 2.0 (2.7%)
        TopMetal2 0.2493 mA/um of 16.0 (1.6%)        TopMetal1 0.2118 mA/um of 15.0 (1.4%)
        Via1-4  0.0071 mA/cut of 0.4 (1.8%)          0 segments over the limit on either rail

Own checks on the run's final database
--------------------------------------

- Scan flush (``make scan-check SCAN_DB=build/flow/final/chaffinch.odb``): chains of 1,023, 1,017, 1,017 and 1,018 flops with 2, 1, 3 and 1 lockup latches, 1,088 bits each, 0 mismatches, all pass.
- Four-state Icarus check (``make xcheck``): passes, and fails on the planted unreset ``beam_valid``.
- Clock report (``make clock-report CLOCK_DB=build/flow/final/chaffinch.odb``), with the routed parasitics:

::

   corner clock         registers macros    min   mean    max   skew  port regs  worst
   slow   core_clk           3756     32  1.955  2.212  2.811  0.856          0 +0.000
   slow   stave_clk           158      8  1.513  1.618  1.797  0.284         14 +0.155
   slow   spi_clk             120      0  1.467  1.785  2.616  1.149         73 +0.827
   slow   beam_div_clk         40      0  2.757  2.806  2.827  0.070         10 -0.049
   fast   core_clk           3756     32  0.858  0.973  1.344  0.486          0 +0.000
   Result: pass

- Floorplan and scan target check (``flow/ci_checks.tcl`` on the final stage, then ``scripts/check_floorplan``): passed, utilization 52.3%, chains 1,023, 1,017, 1,017 and 1,018.
- DC current density: pass, above.
- BIST on all eleven macros at gate level: the bench runs ``bist,bist_inject``, ``bist_traffic`` and ``bist_busy`` pass on the final netlist from four starts (sign-off's gatesim); ``bench_bist_cycles`` is 7,702.

Top layer
---------

The routing check's own shape list (build/signoff/chaffinch/routing/shapes.tsv) holds 48 ports: the four supplies and 44 signal ports, each one 70 x 70 um box on TopMetal2 at its bond pad. The check names 44 nets above Metal5, the first five of them beam_clk and beam_data[0] to beam_data[3] at the centres of their bond pads, and all five are among those 44 ports. Its wire-length figures give 0 um on TopMetal1 and TopMetal2. The router used Metal2 to Metal5 only.

Hand-off
--------

``make handoff reports`` after sign-off took 668 s (exit 0), into build/flow/handoff/ and build/flow/reports_handoff/ of the release folder. Views: chaffinch.gds (the GDS that sign-off judged), chaffinch.lef (its check: 48 pins with 72 shapes on TopMetal2, 10,524 obstruction shapes, 2530 x 2530 um), chaffinch_func and chaffinch_shift Liberty models at the slow, typical and fast corners, chaffinch.v and chaffinch_power.v, SPEF at the three corners, and the SDC of func, bist, shift and capture as read on the final database.

``make handoff-check`` (run after, exit 0) times 39 port arcs of each func model (every stave input's setup and hold, every beam output, ``spi_miso``) through the model and on the routed database, with the hand-off SPEF from sign-off's extraction rules and capacitance scale and the Liberty that sign-off reads, without derates or uncertainty, which the models leave out. Every arc agreed within 0.010 ns at each corner; for example, in ns (model / routed):

====================================  ================  ================  ================
Arc                                   slow              typical           fast
====================================  ================  ================  ================
stave_data[0] setup to stave_clk      3.789 / 3.789     2.354 / 2.354     1.554 / 1.554
beam_data[0] from core_clk, 10 pF     9.945 / 9.945     6.118 / 6.118     4.140 / 4.140
spi_miso from spi_sck fall, 10 pF     7.578 / 7.578     4.703 / 4.703     3.220 / 3.220
====================================  ================  ================  ================

The shift models were written and read back but not compared. ``make handoff-check-bad`` was not run in the release folder; on the second build it failed, as it must, with the fast model set against slow timing.

Excerpt of build/flow/reports_handoff/timing_summary.txt, timed one corner a session with the Liberty that sign-off reads, the hand-off SPEF and the mode SDC; its worst slacks equal sign-off's::

   Worst slack in ns by mode and corner (total negative slack, failing endpoints), worst port path, clock skew
   
   mode     corner                            setup                   hold                 port setup                  port hold  skew by clock
   func     slow_1p08V_125C     0.931 (  0.000,   0)    0.246 (  0.000,   0)        1.383 stave_data[4]             1.272 spi_cs_n  beam_div_clk 0.081, core_clk 0.957, spi_clk 1.217, stave_clk 0.328
   func     typ_1p20V_25C       2.729 (  0.000,   0)    0.129 (  0.000,   0)        3.403 stave_data[4]         0.434 beam_data[7]  beam_div_clk 0.048, core_clk 0.646, spi_clk 0.776, stave_clk 0.221
   func     fast_1p32V_m40C     3.217 (  0.000,   0)    0.001 (  0.000,   0)        4.514 stave_data[4]         0.001 beam_data[7]  beam_div_clk 0.029, core_clk 0.476, spi_clk 0.513, stave_clk 0.153
   bist     slow_1p08V_125C     0.931 (  0.000,   0)    0.246 (  0.000,   0)        1.383 stave_data[4]             1.272 spi_cs_n  beam_div_clk 0.081, core_clk 0.957, spi_clk 1.217, stave_clk 0.328
   bist     typ_1p20V_25C       2.729 (  0.000,   0)    0.129 (  0.000,   0)        3.403 stave_data[4]         0.434 beam_data[7]  beam_div_clk 0.048, core_clk 0.646, spi_clk 0.776, stave_clk 0.221

Excerpt of build/flow/reports_handoff/ir_drop.txt; the drop map of VSS is runs/ir_drop_vss.png (blue 0 to red 2.57 mV, 10 um bins)::

   rail     supply V  worst mV  % supply      x um     y um  instance
   VDD         1.200      2.42      0.20    1148.1    971.9  clkbuf_5_5_0_u_core\/stave_clock/VDD on Metal1
   VSS         0.000      2.57      0.21    1148.1    974.9  clkbuf_5_5_0_u_core\/stave_clock/VSS on Metal1
   Result: pass
