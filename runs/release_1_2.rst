Release 1.2
===========

Verdict
-------

::

   SIGNOFF OPEN chaffinch (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip is not signed off. Every failing item is in signoff/pending, and nothing failed outside it. The three rows are the same as in release 1.1, with the same figures: ``spi_miso``'s load, the five equivalent mutants and the 'tool:' row on ``routing.top_layer``. New in this release are the project's own checks inside ``make signoff``, a diode beside each macro input on a net wider than 60 um, and the shift models compared arc by arc.

The run
-------

- A clean clone of main at commit 6687e05 into a folder of its own, with an empty build folder. ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran once, then ``make handoff reports NUM_THREADS=4``, ``make handoff-check``, ``make handoff-check-bad`` and ``make own-checks-bad``. ``make strict-antenna CHECK_THREADS=3`` ran on the release GDS as soon as it was written, beside sign-off, and read the GDS only.
- ``make signoff`` took 6,970 s (1 h 56 min) and exited 0. The stages took: synthesis 27 s, floorplan 5 s, placement 116 s, clock trees 115 s, global route 142 s, detailed route 986 s, post-route repair 1,159 s, final 32 s, GDS with seal ring and fill 723 s. Sign-off took about 58 minutes and the own checks about 10. ``make handoff reports`` took 360 s and exited 0.
- Commits after 6687e05 change documents and records only.

Own checks
----------

The summary that ``make signoff`` printed after the verdict, on the run's final database::

   OWN CHECKS on build/flow/final/chaffinch.odb
   scan-flush       pass  chain 0 1023 flops 0 mismatches pass; chain 1 1017 flops 0 mismatches pass; chain 2 1017 flops 0 mismatches pass; chain 3 1018 flops 0 mismatches pass;
   xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0001 xcheck rejected the planted fault, as it must
   clock-report     pass  slow core_clk skew 0.737;fast core_clk skew 0.413;Result: pass
   current-density  pass   Metal1 worst 0.1596 mA/um of 1.0 (16.0%), 0 over, at 411.1200,986.5800 CURRENT DENSITY PASS
   floorplan        pass  floorplan check: passed (utilization 52.6%, chains 1023, 1017, 1017, 1018)
   OWN CHECKS PASS: 5 passed

The current-density check read the ir folder of this run's sign-off (build/signoff/chaffinch/ir, named from the configuration). ``make own-checks-bad`` in the release folder gives the same database a missing ir folder, and the summary fails as it must::

   current-density  FAIL  missing build/own_checks_bad/no_ir_folder
   OWN CHECKS FAIL: 4 passed, 1 failed
   own_checks rejected the missing ir folder, as it must

The clock report's core_clk lines (registers, macros, min, mean, max, skew in ns)::

   slow   core_clk           3756     32  1.968  2.222  2.705  0.737
   fast   core_clk           3756     32  0.867  0.981  1.281  0.413

The tree stage is unchanged from release 1.1. The latest sink is still ``u_bank_0``'s ``A_BIST_CLK`` on the copied leaf ``clkbuf_sram_2``, now at 2.705 ns against 2.809 ns in release 1.1, with the routing of this run. The cause of that tail, and why the tree is left as it is, are in runs/closure.rst ("Core clock skew").

Stricter antenna deck
---------------------

``make strict-antenna`` on the release GDS (754 s on three threads)::

   Stricter antenna deck on build/flow/final/chaffinch.gds: 10 markers on 2 gates of 1 pins
     ratio layer     instance      pin   net       master
     200.7 Metal3    hold12277     A     net1859   sg13g2_dlygate4sd3_1
   0 pins over 220 or under another rule, 1 between 200 and 220
   STRICT ANTENNA PASS: no gate over 220, worst ratio 200.7

No SRAM gate is marked, and no pad cell. One gate between 200 and 220 is listed: the input of the hold cell ``hold12277`` on ``net1859`` at 200.7, in the strip left of the bank column, which sign-off's antenna check passes. The same script on the release 1.1 flow, rebuilt without the diodes, fails on six SRAM pins with a worst of 257.5 (``u_bank_5`` ``B_ADDR[6]``), as runs/closure.rst ("Antennas with a stricter deck") shows with the trace of each.

The global route stage placed 1,008 diodes beside macro inputs, and the final database holds 1,285 ``sg13g2_antennanp`` in all, the rest from the flow's antenna repair. Detailed routing ended with 0 router markers and 0 antenna violations. Sign-off's antenna check passed, as did every slew and fanout item and hold in every mode and corner, DRC and LVS.

Sign-off
--------

Passed: design, bench (17 of 17), coverage (99.2% of lines, 98.7% of branches), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc (3 of 3, with seal ring and fill), lvs (26 of 26), corners, parasitics, slack (78 of 78), clocks (32 of 32), sdc (44 of 44), constrained, exceptions and goals. Not applicable: lock (the clone has no lock folder beside it), frozen, rebuilt, levels, faults and record (``--record`` wrote runs/signoff.csv).

Worst slack in ns, setup / hold, from build/flow/reports_handoff/timing_summary.txt. Its worst slacks equal sign-off's figures (setup +0.760, hold +0.024):

============  ==================  ==================  ==================
Mode          slow 1.08 V 125 C   typ 1.20 V 25 C     fast 1.32 V -40 C
============  ==================  ==================  ==================
func, bist    +0.760 / +0.228     +2.720 / +0.115     +3.211 / +0.024
shift         +1.985 / +0.228     +4.690 / +0.115     +6.221 / +0.053
capture       +1.985 / +0.228     +4.690 / +0.115     +6.221 / +0.053
============  ==================  ==================  ==================

The worst setup path at slow is now ``u_stave_xbar/data_rotation[0]`` to ``g_lane[1].u_lane/operand_i[1]``, at +0.760 ns. In release 1.1 it was ``u_beam_table`` ``A_DOUT[0]`` to ``read_word[0]``, at +0.930 ns. The same lane path has +1.060 ns on the release 1.1 flow rebuilt in build/flow, timed the same way (one corner a session with the hand-off SPEF). The difference is one buffer. In this run the detailed route stage's antenna repair put two diodes on the net of ``place6848`` (``sg13g2_buf_1``), which took its loads from 8 to 10. The post-route fanout repair then split the net with ``fanout13460`` (``sg13g2_buf_4``), which adds 0.48 ns of its own and 0.30 ns to the path. Diodes count as loads against the Liberty's fanout limit of 8. The path stays met with 0.76 ns to spare, so nothing was changed for it.

The worst hold at fast is the ``beam_data[7]`` output trail, +0.024 ns against +0.001 ns in release 1.1. Inside the chip the worst hold is +0.053 ns.

Pending rows, with the run's figures:

::

   mutants      83.3% (25 of 30, 26 needed); control draw 85.0% passes. Survivors 2, 5, 9, 18, 24 are
                equivalent (arguments in signoff/pending).
   electrical   u_pad_spi_miso/pad 10,250 fF slow (10,240 typ and fast) against 10,000 fF, in each mode;
                every slew and fanout item passes.
   routing      top_layer (tool): 44 nets above Metal5, each the TopMetal2 bond pad of a signal pad.

Other figures:

- Cells: 39,026 in the synthesized netlist as sign-off reads it (30,040 logic cells), and 40,884 placed cells. Sign-off's count and the flow's count now agree, since the flow's count takes in the antenna diodes.
- Area: 620,242 um2 of cells, 52.6% utilization with the SRAMs, and a die of 6,400,900 um2.
- Wiring: 2.316 m of wire (Metal2 617 mm, Metal3 925 mm, Metal4 554 mm, Metal5 220 mm, and 0 on Metal1, TopMetal1 and TopMetal2), with 267,757 vias.
- Power: 35.79 mW (internal 20.05, switching 15.73, leakage 0.01; clock 9.68, pads 8.13, macros 1.39).
- Static IR drop: 0.20% on VSS (2.40 mV) and 0.20% on VDD (2.36 mV).

Hand-off
--------

``make handoff-check`` now compares the shift models as well as the func models. Every arc agrees with the routed timing within 0.010 ns at each corner: 39 func arcs and 59 shift arcs. Model figures in ns, equal to the routed figures (slow / typical / fast):

- ``scan_in[0]`` setup to core_clk: 3.662 / 2.221 / 1.415
- ``scan_out[3]`` from core_clk at 10 pF: 8.884 / 5.406 / 3.590
- ``stave_data[0]`` setup: 3.764 / 2.341 at slow and typical
- ``beam_data[0]`` from core_clk at 10 pF: 9.944 at slow

The core_clk insertion arcs are the only shift arcs not compared, because every other arc already includes them. ``make handoff-check-bad`` in the release folder rejects the fast func and shift models against slow timing (39 and 59 arcs differ), and a shift model without its hold arcs (19 of 59 expected arcs missing).

The run's drop map of VSS is runs/ir_drop_vss.png, and its layout picture is runs/routed.png.

Not checked in this run
-----------------------

- The clock tree change described in runs/closure.rst was not made, so the bank_0 clock tail stands.
- The antenna repair's diodes are not kept off nets that already drive eight loads, which cost the lane operand path 0.30 ns in this run (above).
