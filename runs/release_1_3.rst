Release 1.3
===========

Release 1.3 is revision 2 of the chip (``ID`` 0xC5AB0002, ``LOAD_FRAME`` at 0x000B), made as ECO 1 on the release 1.2 database, which the same run rebuilt from the frozen files. runs/eco_1.rst describes the ECO.

Verdicts
--------

::

   SIGNOFF OPEN chaffinch (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chaffinch_eco1 (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: lock, rebuilt, levels, faults, record

Neither database is signed off. Every failing item of both is in signoff/pending, and nothing failed outside it. The ECO's rows are the base's three, with the same figures and causes: ``spi_miso``'s load, the five equivalent mutants (the patched RTL draws the same five survivors, and its one further draw is caught by the extended ping run) and the 'tool:' row on ``routing.top_layer``.

The run
-------

- A clean clone of main at commit 0c06dd3 into a folder of its own, with an empty build folder. ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once. It built the base and signed it off while the ECO was built, then signed off the ECO, each followed by the own checks on its final database. Then ``make handoff reports`` for the ECO's database (``FLOW_BUILD=build/eco/flow SIGNOFF_CONFIG=signoff/chaffinch_eco1.toml``, ``NUM_THREADS=4``), ``make handoff-check``, ``make handoff-check-bad`` and ``make own-checks-bad`` on the ECO's database. ``make strict-antenna`` and ``make strict-antenna-eco`` (``CHECK_THREADS=3``) ran beside sign-off as soon as each GDS was written, and read the GDS only.
- ``make signoff`` took 11,928 s (3 h 19 min) and exited 0; the base's sign-off overlapped the ECO's build and most of the ECO's sign-off, with eight jobs each. Base stages: synthesis 22 s, floorplan 4 s, placement 112 s, clock trees 107 s, global route 146 s, detailed route 914 s, post-route repair 1,038 s, final 31 s, GDS 773 s. ECO stages: resynthesis 22 s, patch gates under 1 s, ECO 447 s, post-route round 687 s, final 37 s, GDS 795 s.
- The base's final DEF is byte for byte the release 1.2 run's (SHA-256 cb9685c2...), and the ECO's final DEF equals that of the development build in build/eco2/flow (8f65c556...).
- Commits after 0c06dd3 change documents, records and the picture script only.

The ECO's size
--------------

=====================================  ==========================================================
Figure (sign-off's frozen check)       Release 1.3
=====================================  ==========================================================
cells_added                            211 (goal at most 400): 37 scan flops, 148 patch gates, 4 lockup latches with 4 ties, 17 fanout buffers on the six reset and scan enable nets that the flops took over eight loads, 1 hold buffer
cells_removed, cells_resized,          0, 0, 0
cells_moved
nets_rerouted                          541 (goal at most 1,000); the ECO stage changed the pins of 320 nets and the post-route round those of 29, and sign-off counts every net whose wiring differs, so nets that the router moved aside count too
frozen items                           ports, placement, pins, pin_order and outline, 0 changes each
=====================================  ==========================================================

Placed cells went from 40,884 to 41,100. The 5 antenna diodes of the ECO stage's one antenna round make the difference to the 211 that the frozen check counts. The goals were set in signoff/chaffinch_eco1.toml before the first ECO run, from the script's 193 cells and an estimate of 80 more for the repair round, and were not changed afterwards. Equivalence against the resynthesized patched RTL passed 6 of 6 items, with every one of the 4,112 registers matched.

Own checks
----------

The summaries that ``make signoff`` printed after each verdict::

   OWN CHECKS on build/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1023 flops 0 mismatches pass; chain 1 1017 flops 0 mismatches pass; chain 2 1017 flops 0 mismatches pass; chain 3 1018 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0001 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.737;fast core_clk skew 0.413;Result: pass
   current-density  pass   Metal1 worst 0.1596 mA/um of 1.0 (16.0%), 0 over, at 411.1200,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.6%, chains 1023, 1017, 1017, 1018)
   OWN CHECKS PASS: 5 passed

   OWN CHECKS on build/eco/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1030 flops 0 mismatches pass; chain 1 1024 flops 0 mismatches pass; chain 2 1028 flops 0 mismatches pass; chain 3 1030 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.737;fast core_clk skew 0.413;Result: pass
   current-density  pass   Metal1 worst 0.1598 mA/um of 1.0 (16.0%), 0 over, at 411.1200,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.7%, chains 1030, 1024, 1028, 1030)
   OWN CHECKS PASS: 5 passed

``make own-checks-bad`` on the ECO's database in the release folder fails as it must (``current-density  FAIL  missing build/own_checks_bad/no_ir_folder``, ``OWN CHECKS FAIL: 4 passed, 1 failed``). The ECO's current-density check read its own sign-off's ir folder (build/signoff/chaffinch_eco1/ir). The chains of the ECO's database are 1,030, 1,024, 1,028 and 1,030 flops, 0.59% apart against 1%, and its flush passes on all four (DR-19). The clock report gives the same core_clk skew as release 1.2, since the ECO's flops hang on leaves that the tree already had.

Stricter antenna deck
---------------------

Both GDS files, 744 s and 763 s on three threads. Each marks the same single gate, the input of the hold cell from release 1.2, and no SRAM or pad gate::

   Stricter antenna deck on build/eco/flow/final/chaffinch.gds: 10 markers on 2 gates of 1 pins
     200.7 Metal3    hold12277     A     net1859   sg13g2_dlygate4sd3_1
   0 pins over 220 or under another rule, 1 between 200 and 220
   STRICT ANTENNA PASS: no gate over 220, worst ratio 200.7

The base GDS gives the same lines. The ECO stage's one antenna round put 5 diodes on the new nets, and sign-off's antenna check passes on both databases.

Against release 1.2
-------------------

From runs/signoff.csv (release 1.2, chaffinch) and the ECO's sign-off in this run (chaffinch_eco1):

=====================================  =============  =============
Figure                                 Release 1.2    Release 1.3
=====================================  =============  =============
Setup slack, worst (func, slow)        +0.760 ns      +0.760 ns
Hold slack, worst (beam trail, fast)   +0.024 ns      +0.024 ns
Hold slack inside the chip (fast)      +0.053 ns      +0.053 ns
Hold slack at slow                     +0.228 ns      +0.238 ns
Placed cells                           40,884         41,100
Cell area                              620,242 um2    624,614 um2
Synthesized cells (sign-off's count)   39,026         39,137
Power (workload)                       35.79 mW       35.97 mW
Clock power                            9.68 mW        9.74 mW
Static IR drop, worse rail             0.200%         0.201%
Wire                                   2.316 m        2.348 m
Coverage, lines / branches             99.2 / 98.7%   99.0 / 98.5%
Mutants, all / control                 83.3 / 85.0%   83.3 / 85.0%
=====================================  =============  =============

The worst setup and hold paths are those of release 1.2; the ECO's paths have several nanoseconds to spare. The base database of this run gives exactly release 1.2's figures, since its layout is the same.

Hand-off
--------

The hand-off views are the ECO's, in build/eco/flow/handoff. ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` for the ECO's database ran in the release folder while the ECO's sign-off was still running, since they read only its final database (197 s for the views); ``make reports`` followed the sign-off, because it reads the ECO's ir folder. Every model arc agrees with the routed timing within 0.010 ns at each corner::

   func slow_1p08V_125C: All 39 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   func fast_1p32V_m40C: All 39 arcs agree with the routed timing within 0.010 ns, worst difference -0.000 ns
   shift slow_1p08V_125C: All 59 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   shift fast_1p32V_m40C: All 59 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns

The typical corner gives the same lines. ``make handoff reports`` then ran after the sign-off in 208 s, exit 0. Worst slack in ns, setup / hold, from build/eco/flow/reports_handoff/timing_summary.txt, equal to sign-off's figures:

============  ==================  ==================  ==================
Mode          slow 1.08 V 125 C   typ 1.20 V 25 C     fast 1.32 V -40 C
============  ==================  ==================  ==================
func, bist    +0.760 / +0.238     +2.728 / +0.121     +3.215 / +0.024
shift         +1.981 / +0.238     +4.687 / +0.121     +6.219 / +0.053
capture       +1.981 / +0.238     +4.687 / +0.121     +6.219 / +0.053
============  ==================  ==================  ==================

Its IR report reads 0.20% of drop, and its current-density summary passes. ``make handoff-check-bad`` rejects the fast func and shift models against slow timing (39 and 59 arcs differ) and a shift model without its hold arcs (19 of 59 expected arcs missing), as it must.

The layout picture of the ECO's database is runs/routed.png, and runs/eco_cells.png shows the ECO's 193 own cells (green) over the placed cells around csr (top), the sequencer and ``beam_tx`` (bottom), drawn by ``make eco-picture`` (added after 0c06dd3) from this run's database.

Not checked in this run
-----------------------

- The bench does not reach the wrap of either ``LOAD_FRAME`` field, a read in the cycle in which it changes, or a core reset in that cycle. doc/interface.rst states them, and the model's unit tests cover them.
- The clock tree tail and the antenna diodes on nets with eight loads, listed for release 1.2, are unchanged in both databases.
