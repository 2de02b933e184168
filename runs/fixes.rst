Reset and read-return fixes (release 1.5)
=========================================

Four faults in the reset and read paths of revision 2's RTL, which the four-lane part shares and revision 1 has too, and three checks that were weaker than the plan. We mended them in fixes/rtl.patch, added bench runs in fixes/tb.patch, and laid out both parts anew from their RTL. Revision 1 and ECO 1 keep their databases and their faults.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Fix
   * - SPI logic released by ``rst_n`` rising while ``spi_cs_n`` is low
     - ``spi_reset_n = rst_n & (test_mode | !spi_cs_n)`` is a level, so the rise of ``rst_n`` released the bit count and shift register at once, in a running SCK. The rest of a cut transfer was taken as a new one: a read of ``CONFIG`` cut by a 280 ns pulse became a write of 0x07FFFFFF to ``BIST_CONTROL`` and started an injected BIST run.
     - ``spi_armed`` in ``clock_reset`` is cleared by ``rst_n`` and set by the falling edge of ``spi_cs_n`` (clock ``spi_select``, ``core_clk`` in test mode), and ``spi_reset_n = rst_n & (test_mode | (!spi_cs_n & spi_armed))``. A transfer under way when ``rst_n`` rises stays in reset to its end.
   * - The read after a waiting table write returns the previous read's word
     - The SPI side took the word when the parity of ``read_toggle`` matched ``request_toggle``. A write that waited for the table clear left ``read_toggle`` one request behind, and the next read's toggle restored the parity, so the SPI side loaded the word of the read before, possibly while the core loaded a new one.
     - The core flips ``read_toggle`` only when it answers a read, and the SPI side compares it with ``read_request``, which flips at bit 16 of each read. Only the answer to the transfer's own read matches.
   * - A stave soft reset clears the bank write registers at any phase of ``stave_clk``
     - The core-clock bit cleared ``u_stave_reset_sync`` asynchronously, so ``write_enable``, ``write_address`` and ``write_data`` could change inside the macros' 0.7 to 1.0 ns hold window while ``A_CLK`` ran, and ``mark_held`` could change under ``ping_pending``.
     - The bit crosses to the stave clock through a two-flop synchronizer (``u_stave_soft_sync``) and clears the whole stave side synchronously, its synchronizers included. Every register that drives the banks then changes on a stave clock edge, on a path that sign-off times.
   * - A core soft reset cuts the beam port off the beam clock
     - ``u_beam_reset_sync`` took ``datapath_reset_n`` as its asynchronous clear, so the output registers cleared on a core clock edge at which ``beam_clk`` could fall, about 8.7 ns before the host's sampling edge against the 7.8 ns promised.
     - The beam side is reset asynchronously by ``rst_n`` alone and takes the core soft reset bit as a synchronous clear, so ``beam_valid`` falls on the next rising edge of ``beam_clk``. The datapath reset is ``core_reset_n`` gated by the same register, so both sides leave the reset within one beam cycle.
   * - ``scan_en`` timed in no mode
     - Every mode held it by case analysis, so its switch to 4,112 scan flops and 82 clock gates (4,588 flops on the four-lane part) was never timed.
     - constraints/parts/capture.sdc leaves it free and gives it the tester budget of 0 to 16 ns after the edge; each part's level holds it to 40% in capture.
   * - Pinless gaps checked against 20 um
     - scripts/check_floorplan held the gaps between bank pairs to 20 um against the plan's 40 um.
     - The check holds them to 40 um; ``make test-check-floorplan-gap`` moves a pair of a placed floorplan to leave 30 um and sees the check fail, where the old bound passed it.

The crossing reasons in the parts' levels now say what the logic does. Revision 1's and ECO 1's levels say which of the faults their databases keep.

Bench runs
----------

fixes/tb.patch adds three tests, which join existing runs of the bench list. ``make fixes-bench-bad`` runs each alone on revision 2's RTL without fixes/rtl.patch, where each must fail::

   fail run/test=spi_reset_select: BENCH FAIL, after: [23001.0 ns] ERROR CONFIG after a write selected before a 200 ns rst_n pulse (0x0001) reads 0x00000005, expected 0x00000000
   fail run/test=read_stale: BENCH FAIL, after: [95169.4 ns] ERROR 0x0001 reads 0xc5ab0002 just after a table write that waited for the clear, expected 0x00000005 or 0 (the read of 0x0000 before the write returned 0xc5ab0002)
   fail run/test=beam_reset_edge: BENCH FAIL, after: [388540.4 ns] ERROR beam outputs changed to valid 0 frame 0 data 0x00 with beam_clk 0, 8.695 ns after its last rising edge
   the runs of fixes/tb.patch fail on the unmended RTL, as they must

- ``spi_reset_select`` covers both cases of the first fault (a select before a 200 ns and a 1 us ``rst_n`` pulse, and a read cut by ``rst_n`` between its first and fourth edges), and two transfers that must still be received: one whose ``spi_cs_n`` falls 5 ns after ``rst_n`` rises, and one after ``spi_cs_n`` rose while ``rst_n`` was low.
- ``read_stale`` reads ``ID`` before a table write held until 496 ns after ``bist_done`` rises, then ``CONFIG``, and in a second round ``STATUS`` before the write and ``BIST_STATUS`` after it. The variant after ``rst_n`` cannot be built at 10 MHz: the clear after ``rst_n`` ends 4.47 us after its rise, before the 48th edge of a write that starts in the first SCK period (4.755 us), so the BIST clear stands in for it.
- ``beam_reset_edge`` sets ``core_soft_reset`` at 37, 118, 203, 264, 331, 396, 451 and 58 core cycles into a beam frame. The phase against ``beam_clk`` depends only on whether the offset is odd, so four odd and four even offsets make the result repeatable, and the odd four fail without the fix. Every change of the beam outputs must come with a rising edge of ``beam_clk`` (1 ns is allowed for the gate-level flip-flop delay), each cut frame must equal the first words of its snapshot, and one whole frame must follow the last release.
- ``test_mode_bist`` starts BIST in test mode and requires ``bist_done``, which needs the stave side out of ``rst_n``. It was added for mutant 24 of the first draw on the fixed RTL (``rst_n`` inverted into the stave side in test mode), which survived every other run (24 of 30 caught in CI's first run); it passes on the fixed RTL and caught that mutant planted by hand.
- The stave soft reset's fault cannot show without delays. Its check is the timing of the synchronized clear's paths below.

The three tests were checked on the RTL with the fix in the development builds: all 17 bench items pass on revision 2, all twelve runs of the four-lane part pass when run directly, and the three tests pass at gate level on revision 2's synthesized netlist from three random starts and from all ones. Whether each test fails for its own fault alone was not tried, since the fix was not split.

Layout
------

Both parts were laid out from their RTL in one working checkout, with build/ a link to an empty folder (the machine had been replaced, so nothing was reused): revision 2 at 8 threads in build/rev2/flow and the four-lane part at 7 in build/lanes4/flow, side by side. The first start was stopped at global route: timing read -2.23 ns in func mode on the scan chain's path from a core_clk lockup latch into ``spi_armed``, a crossing from core_clk to spi_select that had no bound. constraints/parts/spi_select.sdc bounds that clock against core_clk and spi_clk both ways, and both parts were started again from the floorplan.

=============  ===========  ===========
Stage          Revision 2   Four-lane
=============  ===========  ===========
synthesis      42 s         31 s
placement      98 s         116 s
clock trees    107 s        119 s
global route   149 s        245 s
detailed route 850 s        1,151 s
post-route     1,074 s      1,256 s
beam_hold      241 s        not run
final          31 s         26 s
GDS            630 s        621 s
=============  ===========  ===========

Global route read +0.212 ns of setup on the four-lane part, and -0.109 ns on revision 2, on a lockup latch's path into ``beam_data[0]``'s scan input in func mode, which the post-route repair cleared. Revision 2's final database read +0.681 ns at slow in the flow's own timing, and the four-lane part's +0.612 ns.

The first sign-off runs found two items, and both were mended without a new layout:

- Revision 2, slack: ``beam_data[7]`` missed its output hold by 5.7 ps at fast in func and bist. The base's delay-cell rounds at the beam pads stop at zero slack (``beam_slack_scale``, which the four-lane part sets to 1 and revision 1 keeps at release 1.2's value), and routing took the rest. The stage beam_hold (flow/beam_hold.tcl) extracts the post-route database, times the beam outputs at fast, and puts one sg13g2_dlygate4sd1_1 in front of the pad of each output under ``beam_hold_margin`` (0.1 ns): ``beam_data[7]`` at -0.006 ns and ``beam_data[6]`` at +0.064 ns. Everything else stays locked, and only the new nets are routed (241 s, no antenna). That run was stopped once the slack item had failed, and the ECO'd database signed off again from the start.
- Four-lane part, clocks: with ``scan_en`` timed in capture, the beam clock divider, a scan flop at the root of the core tree, became a port register 1.519 ns ahead of the mean arrival against the 1.2 ns limit. It is clocked early on purpose, so that the beam clock reaches ``beam_tx`` before data launched on the same edge, and its only port path is ``scan_en`` to its scan enable. Both parts' levels list it under ``[[timing.offset]]``. That run was stopped and the whole sign-off run again.

Sign-off
--------

Revision 2's ECO'd database was signed off with ``make signoff-rev2`` (8 jobs, ``--record``), and the four-lane part's with ``signoff run signoff/chaffinch_lanes4.toml -j 7 --record`` followed by ``make own-checks-lanes4``, side by side, from 10:47 and 10:31; they ended at 13:02 and 13:01. The machine was shared with CI runs and the hand-off views, so their times say little. Timing figures below are read from the runs' timing folders (build/signoff/NAME/timing/MODE/CORNER).

=====================================  ==============================================================  ==============================================================
Figure                                 Revision 2 (chaffinch_rev2)                                     Four-lane part (chaffinch_lanes4)
=====================================  ==============================================================  ==============================================================
Setup, func and bist, slow             +0.595 ns, correlator divider                                   +0.971 ns, a lane's product register
Setup, capture, slow                   +0.322 ns, ``scan_en`` to a falling-edge SPI flop               +0.025 ns, the same path
Hold, worst of all modes, fast         +0.048 ns, a lockup latch to a scan input (shift, capture)      +0.054 ns, the crossbar's bank address to bank 0 (every mode)
Beam outputs' hold, fast               at least +0.066 ns (``beam_data[7]``, after the ECO)            at least +0.059 ns (``beam_data[6]``)
Crossbar select path, slow             the chip's shared register                                      +2.693 ns (+2.591 ns at global route)
Soft reset paths, hold at fast         stave +0.392 ns, beam side +0.365 ns                            stave +0.552 ns, beam side +0.526 ns
``scan_en``, hold at fast              +0.284 ns (4,112 scan flops), +0.622 ns (82 clock gates)        +0.178 ns (4,588 scan flops), +0.743 ns (91 clock gates)
Slack, clocks, sdc, constrained        84 of 84, 32 of 32, 44 of 44, 33 of 33                          84 of 84, 32 of 32, 44 of 44, 33 of 33
Crossings, equivalence, structure      19 of 19, 6 of 6, 7 of 7                                        19 of 19, 6 of 6, 7 of 7
Bench, coverage                        17 of 17, 3 of 3                                                17 of 17, 3 of 3
LVS, DRC                               26 of 26, 3 of 3                                                25 of 25; DRC 3 of 5, two Metal3 fill markers
Flow's own count: cells, area          40,983, 622,245 um2, 52.6%                                      47,356, 706,449 um2, 51.5%
=====================================  ==============================================================  ==============================================================

The crossbar select path of the four-lane part gained 0.102 ns from global route to sign-off in this run (``scripts/select_report.tcl`` on the global route database and on the final one with sign-off's slow SPEF), where release 1.4 lost 0.366 ns against the target of 0.2 ns.

Revision 2's hand-off views were built from its final database with the SDC folder constraints/parts (``make rev2-handoff``), and ``make rev2-handoff-check`` found all 39 func and 59 shift arcs within 10 ps of the routed timing at the three corners; ``make rev2-handoff-check-bad`` rejected the fast models against slow timing and the shift model without hold arcs. The four-lane part's views and checks gave the same lines (``make lanes4-handoff``, ``lanes4-handoff-check``, ``lanes4-handoff-check-bad``); its GDS view is the one that sign-off judged.

Verdicts and own checks::

   SIGNOFF OPEN chaffinch_rev2 (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS on build/rev2/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1028 flops 0 mismatches pass; chain 1 1027 flops 0 mismatches pass; chain 2 1028 flops 0 mismatches pass; chain 3 1029 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.800;fast core_clk skew 0.411;Result: pass
   current-density  pass  worst of all rails and layers: VDD: Metal1 worst 0.1553 mA/um of 1.0 (15.5%), 0 over, at 339.6650,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.6%, chains 1028, 1027, 1028, 1029)
   OWN CHECKS PASS: 5 passed

   SIGNOFF FAIL chaffinch_lanes4 (not signed off): 25 passed; failed: drc; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS on build/lanes4/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1147 flops 0 mismatches pass; chain 1 1147 flops 0 mismatches pass; chain 2 1147 flops 0 mismatches pass; chain 3 1147 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.868;fast core_clk skew 0.440;Result: pass
   current-density  pass  worst of all rails and layers: VSS: Metal1 worst 0.1545 mA/um of 1.0 (15.4%), 0 over, at 424.2450,1526.8070 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 51.5%, chains 1147, 1147, 1147, 1147)
   OWN CHECKS PASS: 5 passed

The four-lane part's own checks above were run by hand with ``make own-checks-lanes4`` while its sign-off ran, on the same final database and ir folder. A first run of both parts' own checks by hand, without the parts' SDC folder in the environment, failed the clock report and floorplan check for want of it; the make rules now pass it.

Sign-off's figures (runs/signoff.csv, renewed by ``--record``): revision 2 placed 40,983 cells, 622,245 um2, 2.331 m of wire, 36.00 mW with 9.81 mW in the clocks, 0.237% of IR drop (2.84 mV), port skew 1.1119 ns, mutants 25 of 30 and the control draw 85%; the four-lane part 47,356 cells, 706,449 um2, 2.563 m, 39.36 mW (clock 10.21 mW), 0.216% (2.59 mV), port skew 0.9920 ns, mutants 25 of 30 and control 85%. Gate simulation passed 24 of 24 items on both. The worst setup that sign-off records is capture's ``scan_en`` path (+0.322 and +0.025 ns).

The four-lane part's DRC fail is one Metal3 gap-fill polygon at (1347.92, 689.54), two pieces that touch at a corner: the gap fill checks width and space only within merged polygons, and a corner contact merges them. A first fix placed whole boxes only. Its GDS, streamed again and checked by ``signoff run --only drc`` on a copy of the level's configuration, kept the pinch (the boxes stay merged at the corner) and lost two 800 um windows of Metal2 fill density (M2Fil.h), so it was taken back, and the item stands in signoff/pending. Revision 2's GDS from the same fill has no marker.

``make strict-antenna-rev2`` (8 threads, after the own checks) ended ``0 pins over 220 or under another rule, 0 between 200 and 220`` and ``STRICT ANTENNA PASS: no gate over 220`` on revision 2's GDS.

Not run in this release: the stricter antenna deck on the four-lane part's GDS, ``make rev2-reports`` and ``make lanes4-reports``, and ``make signoff`` as a whole. Revision 1 and ECO 1 were not rebuilt.

