Release 1.4
===========

Release 1.4 adds the four-lane derivative (``chaffinch_lanes4``) to the release, beside revision 1 (release 1.2's database) and revision 2 (ECO 1, release 1.3). The derivative is revision 2 with ``LANES`` = 4; runs/lanes4_trial.rst has its trial and first full pass, and runs/lanes4_closure.rst the fixes that this run carries and the derivative's paths read on it.

The run
-------

- A clean clone of main at commit 2f5b866 into a folder of its own (/work/release_1_4), with build/ a link to an empty folder under /var/cache. ``make signoff SIGNOFF_ARGS=--record`` ran once, from 17:14 to 22:22: 18,472 s (5 h 8 min), exit 0. A first start without ``SIGNOFF_ARGS`` was stopped after four minutes and its build folder emptied before this run.
- ``make signoff`` ran two chains side by side. The base and ECO chain built revision 1 and the ECO at 8 threads, then signed off both together at 4 jobs each; the derivative's chain built it at 7 threads and signed it off at 7 jobs, followed by its own checks and ``make strict-antenna-lanes4``. The derivative's chain ended at 21:01 (3 h 47 min). The base and ECO were built by 18:48 (ECO GDS), and their sign-offs at 4 jobs each ended at 22:06 and 22:22; for the last 80 minutes seven cores stood idle. The aim of about four hours was missed by 68 minutes for that reason: the revisions' sign-offs need more jobs once the derivative's chain is done, or the base's sign-off must start while the ECO is built, as in release 1.3.
- Base stages: synthesis 23 s, floorplan 4 s, placement 110 s, clock trees 104 s, global route 153 s, detailed route 1,069 s, post-route repair 1,244 s, final 38 s, GDS 823 s. ECO stages: resynthesis 25 s, patch gates under 1 s, ECO 550 s, post-route round 705 s, final 36 s, GDS 766 s. Derivative stages: synthesis 31 s, floorplan 4 s, placement 133 s, clock trees 124 s, global route 267 s, detailed route 1,391 s, post-route repair 2,065 s, final 41 s, GDS 750 s. Each chain shared the machine with the other, so these stage times are longer than release 1.3's, where the base was built alone.
- The base's final DEF is byte for byte release 1.2's (``BASE DEF PASS``, SHA-256 cb9685c2...), and the ECO's final DEF is release 1.3's (SHA-256 8f65c556...), so revisions 1 and 2 are the databases of releases 1.2 and 1.3.
- In the same folder after the derivative's sign-off: ``make lanes4-handoff-models NUM_THREADS=2`` (255 s, started once the final database was written), ``make lanes4-handoff``, ``make lanes4-handoff-check`` (299 s) and ``make lanes4-handoff-check-bad`` (147 s) at ``NUM_THREADS=1``, ``make lanes4-reports`` (timing reports 202 s, then IR and current density 54 s), ``make lanes4-placed-picture``, scripts/select_report.tcl on the derivative's global route and final databases, and revision 2's ``make handoff`` and ``make reports``. ``make strict-antenna-eco CHECK_THREADS=2`` (853 s) ran beside the revisions' sign-off. These ran while the other chain was still running, with one or two threads each.
- Commits after 2f5b866 change documents, records, the picture files, scripts/select_report.tcl and the current-density line of the own-check summary only; no stage or sign-off input of any level.

Verdicts and own checks
-----------------------

What ``make signoff`` printed at the end, per level::

   == base (build/signoff_logs/base.log)
   BASE DEF PASS: build/flow/final/chaffinch.def is release 1.2's final DEF (SHA-256 cb9685c2...)
   SIGNOFF OPEN chaffinch (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS on build/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1023 flops 0 mismatches pass; chain 1 1017 flops 0 mismatches pass; chain 2 1017 flops 0 mismatches pass; chain 3 1018 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0001 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.737;fast core_clk skew 0.413;Result: pass
   current-density  pass   Metal1 worst 0.1596 mA/um of 1.0 (16.0%), 0 over, at 411.1200,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.6%, chains 1023, 1017, 1017, 1018)
   OWN CHECKS PASS: 5 passed

   == eco (build/signoff_logs/eco.log)
   SIGNOFF OPEN chaffinch_eco1 (not signed off): 27 passed; open: mutants, routing, electrical; not applicable: rebuilt, levels, faults, record
   OWN CHECKS on build/eco/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1030 flops 0 mismatches pass; chain 1 1024 flops 0 mismatches pass; chain 2 1028 flops 0 mismatches pass; chain 3 1030 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.737;fast core_clk skew 0.413;Result: pass
   current-density  pass   Metal1 worst 0.1598 mA/um of 1.0 (16.0%), 0 over, at 411.1200,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.7%, chains 1030, 1024, 1028, 1030)
   OWN CHECKS PASS: 5 passed

   == lanes4 (build/signoff_logs/lanes4.log)
   SIGNOFF OPEN chaffinch_lanes4 (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS on build/lanes4/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1147 flops 0 mismatches pass; chain 1 1147 flops 0 mismatches pass; chain 2 1147 flops 0 mismatches pass; chain 3 1147 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.672;fast core_clk skew 0.351;Result: pass
   current-density  pass   Metal1 worst 0.1279 mA/um of 1.0 (12.8%), 0 over, at 2223.0700,1160.4600 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 51.7%, chains 1147, 1147, 1147, 1147)
   OWN CHECKS PASS: 5 passed

   make signoff: 18472 s, exit 0

No level is signed off. Every failing item is in signoff/pending, and nothing failed outside it: the three rows shared by all three levels (``spi_miso``'s load, the five equivalent mutants, the 'tool:' row on ``routing.top_layer``). The derivative's two rows from its first pass are gone. The derivative's goals passed 5 of 5, die area included (6,728,836 um2), and the ECO's [frozen] check passed. The 'tool:' row was tried again: signoff 1.6d still counts the 44 signal bond pads on TopMetal2 as routing above Metal5.

The own-check summaries name VDD's Metal1 for current density. After the release commit the summary takes the worst line over both rails (scripts/own_checks); in this run's reports, read again with the new summary for revision 2 and the derivative, that line is VSS's Metal1: 18.0% of the limit on revision 2 (where the summary above says 16.0%) and 37.0% on the derivative (12.8% above), 0 segments over.

Stricter antenna deck
---------------------

- Derivative (``make strict-antenna-lanes4``, part of ``make signoff``, 7 threads, 15 minutes): ``0 markers on 0 gates of 0 pins``, ``STRICT ANTENNA PASS``.
- ECO (``make strict-antenna-eco``, 2 threads, 853 s): ``10 markers on 2 gates of 1 pins``, the hold cell ``hold12277`` at 200.7 on Metal3, ``STRICT ANTENNA PASS: no gate over 220, worst ratio 200.7``, no SRAM or pad gate, as in release 1.3. The base GDS was not run through the deck in this run; its database is release 1.2's.

Four-lane part against revision 2
---------------------------------

Both columns from this run (revision 2's port skew reads 1.0753 ns here, 1.0741 ns in release 1.3's): sign-off's figures (runs/signoff.csv, build/signoff/NAME/report.json), the own checks, the hand-off reports and scripts/select_report.tcl as named.

===================================  ==============================================================  ============================================================================
Figure                               Revision 2 (chaffinch_eco1)                                     Four-lane part (chaffinch_lanes4)
===================================  ==============================================================  ============================================================================
Placed cells (sign-off)              41,100                                                          47,934
Cell area                            624,614 um2                                                     712,288 um2
Utilization with SRAMs (own checks)  52.7%                                                           51.7%
Core; die                            1806.72 x 1806.84 um; 2,530 x 2,530 um                          1871.04 x 1871.10 um; 2,594 x 2,594 um
Wire length                          2.348 m                                                         2.595 m
Power on the workload, typical       35.97 mW                                                        39.48 mW
Clock power                          9.74 mW                                                         10.17 mW
Worst setup, func at slow            +0.760 ns, crossbar data_rotation to a lane's operand register  +0.898 ns, u_beam_table A_DOUT[31] to read_word[31]
Worst hold, fast                     +0.024 ns, beam_data[7] trail; +0.053 ns inside the chip        +0.039 ns, u_collar_bank_5 bist_address[5] to its SRAM's B_BIST_ADDR[5]
Crossbar select path, slow           +0.760 ns (one shared register; the chip's worst path)          +2.335 ns, lane_select[9] to g_lane[3] operand_i[7] (+2.689 at global route)
Routed core_clk spread, slow / fast  0.737 / 0.413 ns                                                0.672 / 0.351 ns
Port skew, shift and capture, slow   1.0753 ns (limit 1.2)                                           1.0173 ns (limit 1.2)
Snapshot cycles; rate at 115 MHz     10,916 (32,748 for 3 lanes); 10.5k/s                            8,192 (32,768 for 4 lanes); 14.0k/s
BIST cycles                          7,702                                                           7,702
Static IR drop, worse rail           0.20%                                                           0.23% (2.70 mV, VSS)
Current density, worst               18.0% of the limit, VSS Metal1                                  37.0% of the limit, VSS Metal1
Scan chain lengths                   1,030, 1,024, 1,028, 1,030                                      1,147, 1,147, 1,147, 1,147
Stricter antenna deck, worst         200.7 (hold12277), no SRAM or pad gate                          no marker
===================================  ==============================================================  ============================================================================

Hand-off of the derivative
--------------------------

The derivative's views are in build/lanes4/flow/handoff of the release folder: chaffinch.gds (the GDS with seal ring and fill that sign-off judged), chaffinch.lef, chaffinch_{func,shift}_{slow,typ,fast corners}.lib, chaffinch.v and chaffinch_power.v, chaffinch_{corner}.spef and the SDC of each mode. The Liberty models were written one corner per session. ``make lanes4-handoff-check`` compares them arc by arc with the routed timing::

   func slow_1p08V_125C: All 39 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   func typ_1p20V_25C: All 39 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   func fast_1p32V_m40C: All 39 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   shift slow_1p08V_125C: All 59 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   shift typ_1p20V_25C: All 59 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns
   shift fast_1p32V_m40C: All 59 arcs agree with the routed timing within 0.010 ns, worst difference +0.000 ns

``make lanes4-handoff-check-bad`` rejects the fast func and shift models against slow timing (39 and 59 arcs differ) and a shift model without its hold arcs (19 of 59 expected arcs missing), as it must. runs/release_1_4_lanes4_reports.txt has the timing summary, the IR report's head and the current-density lines of ``make lanes4-reports``; the timing summary's worst setup and hold equal sign-off's.

Pictures: runs/lanes4_routed.png is the derivative's routed GDS from this run, and runs/lanes4_placed.png its placed database drawn by ``make lanes4-placed-picture`` (scripts/placed_picture: SRAMs filled and labelled, standard cells coloured by unit, no text on cells).

Not checked in this run
-----------------------

- Revision 2's hand-off views and reports were built again in the release folder (``make handoff`` 205 s and ``make reports`` 235 s with ``FLOW_BUILD=build/eco/flow``, ``NUM_THREADS=4``) for doc/integration.rst's port table, but ``make handoff-check`` was not run on them; release 1.3's check stands for the same database.
- The base GDS did not go through the stricter antenna deck (release 1.2's database, 200.7 in release 1.3).
- The select path of the derivative misses its 0.2 ns target (runs/lanes4_closure.rst); it is listed, not mended.
