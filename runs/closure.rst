Closure of the routed chip
==========================

Each decision below answers a miss of the second whole sign-off run (runs/signoff_second.rst). Figures name the build and the command that gave them. The development build (build/flow2) took the floorplan and placement of the second build and ran the changed scripts from the clock tree on; the release run rebuilt everything from a clean checkout (runs/release_1_0.rst).

Scan input hold in shift and capture
------------------------------------

Sign-off's line on the second build::

   hold/shift/slow_1p08V_125C | -0.55086 ns, scan_in[2] to u_core/u_stave_rx/write_data[7]$_DFFE_PN0P_/SCD

Chain 2 starts on a stave register. In test mode the stave tree hangs below the core tree through the stave clock multiplexer, so that register sees core_clk 3.11 ns after the port at the slow corner, against about 2.2 ns for a core register. The input path from the pad needs about 2.9 ns at slow and 1.7 ns at fast to hold.

Why the capture-mode repair after the tree did not keep: mission.sdc gave scan_in the tester's budget in func and bist too (an input delay of 40% of the core period against core_clk, then the core-to-stave crossing's one-period bound). That capped the same wires at about 4.4 ns at slow. The capture-mode repair in the tree stage added five delay cells; the func-mode setup repair at global route then found the path 0.611 ns short and undid two of them (``hold13820`` resized from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_8``, ``hold13519`` removed), as the cells along the path in build/flow/cts, global_route and route show. No later stage checked shift or capture hold.

Fix, at the cause:

- In func and bist the scan inputs reach only scan data pins that ``scan_en`` keeps idle, so mission.sdc now bounds them like ``rst_n``: ``set_max_delay`` of one core period from the port with ``-ignore_clock_latency`` and ``set_false_path -hold``, each with its reason. The tester budgets in shift and capture, which the limits lock, are unchanged.
- A post-route stage (flow/post_route.tcl, ``make post_route``, part of ``make final``) repairs the routed chip in every mode with hold checks. Each session loads func, bist, shift and capture as four scenes at one corner, so each buffer that the resizer tries is timed for setup and hold in all four modes before it is kept. The fast corner goes first and the slow one second, each on an extraction of the database it reads with sign-off's rules and cut resistances (flow/extract.tcl). Two corners in one session are avoided: with two scenes of one mode, OpenSTA gave the forwarded beam clock the slow corner's latency at the fast corner (4.62 ns against 1.00 ns of launch latency, a false 2.6 ns hold miss on every beam output), and with one corner a session the same paths read +0.31 ns. The resizer's changes are routed incrementally: new and resized cells are legalized with the others locked, every net whose pins or cells changed loses its wires, then global and detailed routing, antenna repair and fill.
- Extraction reorders the wires and drops the router's patches. Run in the repairing session, it left non-orthogonal wires that stopped the detailed router (DRT-1010 on 51 nets), so it runs in a session of its own that writes only the SPEF.

On the development build, the post-route stage read these worst slacks before its repairs (``build/flow2/reports/post_route_*_before.txt``; nominal parasitics, before the capacitance scale was added)::

   func, bist      fast  setup 3.121  hold -0.020 ns      slow  setup 0.911  hold 0.058 ns
   shift, capture  fast  setup 5.786  hold -0.020 ns      slow  setup 1.654  hold 0.058 ns

The fast session rerouted 61 nets and the slow one 13; detailed routing ended clean each time, with the antenna rounds. Sign-off's timing group on that build (``signoff run --only timing`` with a copy of signoff/chaffinch.toml whose files point at build/flow2, out build/signoff/flow2_timing) met setup and hold in all four modes at all three corners: worst setup +0.917 ns (func, slow), worst hold +0.041 ns (fast), the scan_in[2] path no longer among the worst. The release run's figures are in runs/release_1_0.rst.

Clock trees
-----------

Sign-off's lines on the second build::

   slew/func/typ_1p20V_25C | 340.38 ps (at most 150), u_core/u_stave_rx/write_data[17]$_DFFE_PN0P_/CLK; 16 of 4082 pins over
   fanout/func/slow_1p08V_125C | worst clkbuf_0__34242_/X 16 (at most 8), clkbuf_0__34296_/X 16 (at most 8)

Causes, read from the routed database:

- The tree builder's leaf ``clkbuf_5_6_0_u_core/stave_clock`` at (1146, 1015) um drove four registers near (1200, 690) and ``write_data[17]`` at (430, 868), which had been there since placement. Its net had 282 fF of wire. The clusters keep their 60 um diameter only loosely: 324 registers lay more than 150 um (Manhattan) from their leaf buffer.
- The two gated trees behind ``_34242_`` and ``_34296_`` (clock gates of beam lanes) got a root buffer with 16 level-4 buffers below it.

Fix in the tree stage, before the SRAM clock pins are joined and before any repair (flow/cts.tcl):

- A register more than ``cts_leaf_reach`` = 150 um from its leaf moves to the nearest leaf of its own tree with fewer than eight loads; if none is within reach, a copy of its leaf's buffer path, at the same depth, is placed beside it. On the second build's placement: 280 registers moved to a nearer leaf and 44 got a copied path.
- A clock buffer with more than eight loads is cloned at the same depth, and its loads are shared by position, so no latency is added: 2 clones.

The clock report on the development build's global route (``make clock-report CLOCK_DB=build/flow2/global_route/chaffinch.odb``) passes with the same skew as the second build at the same stage (core_clk 1.159 against 1.157 ns at slow, estimated wires), and every port register inside its window.

With the routed parasitics, the same check on the development build's final database (``make clock-report CLOCK_DB=build/flow2/final/chaffinch.odb``, after the report was made to read the extraction it writes) gives core_clk 1.942 to 2.734 ns at slow, skew 0.792 ns, and passes. The figures of 0.321 ns of skew and 1.455 ns of mean insertion in earlier records came from the report timing the routed database without its parasitics, which it extracted and never read.

Sign-off's clocks check on that build left one pin over 150 ps: the beam clock divider's clock pin, 248.7 ps at typical. The divider sits about 500 um off the wire from the core_clk pad to the tree roots, which carried 150 fF. The tree stage now gives it a buffer of its own beside it (``clkbuf_divider``).

Electrical misses on signal nets
--------------------------------

The slew misses (3.60 ns at ``_54098_/A`` and ``place8440/A``, driven by a ``sg13g2_nor2_1`` 900 um away) and the capacitance misses (346 fF on ``place8681/X``; 80 fF on ``u_bank_5`` ``B_DOUT[18]`` against the macro's 64 fF) come from nets that changed after the last ``repair_design``: the bank channel fanout moves cells out of the channels after repair at global route, and routing made the DOUT wires longer than the estimate. Each post-route session now starts with ``repair_design`` on the extracted parasitics, in all four modes, so a buffer goes in beside any DOUT pin whose extracted load is over 64 fF. Before repair, the fast session read DOUT loads of 70 to 80 fF on six bank pins (``u_bank_0``, ``u_bank_2``, ``u_bank_3``, ``u_bank_5``) and fanouts over 8 on 14 buffers that sign-off's fanout check did not list.

Sign-off's electrical check on the development build showed what the post-route repair did not reach: ``u_pad_test_mode/p2c`` at 2.1 ns against the pad's 1.2 ns, with 0.62 pF of wire to 14 loads all over the die; ``u_bank_5`` ``B_DOUT[18]`` still at 81.5 fF typical; and a few nets within 12% of their limit, which the repair read with nominal capacitance while sign-off scales it by 1.12 at slow. Three changes followed:

- the tree stage buffers the test_mode pad as it does the scan inputs, so repair can split the net behind a cell that drives it;
- the post-route sessions read the extraction scaled as sign-off scales it (1.12 slow, 0.88 fast);
- the resizer leaves nets that a macro drives alone, so the post-route stage puts a ``sg13g2_buf_2`` beside every SRAM read pin whose loads stand more than 60 um away (``dout_reach``). On the development route database that was 250 pins; detailed routing of the 561 changed nets ended clean in four iterations.

In the release run the post-route stage buffered 255 read pins, and the fast and slow sessions rerouted 573 and 19 nets. Sign-off's timing group, tried on that run's final database before its GDS was done (out build/signoff/rel_probe), left ``spi_miso`` and eight pins at slow: ``u_bank_4`` ``A_DIN[13]`` 1.211 ns against 0.595 ns (0.711 ns typical, 0.413 ns fast), ``u_bank_3`` ``A_DIN[22]`` 0.875 ns, ``u_bank_0`` ``A_ADDR[3]`` 0.722 ns, ``u_bank_4`` ``A_DIN[18]`` 0.652 ns, ``A_BIST_DIN[13]`` and ``[14]`` 0.605 ns, and one standard-cell net, ``_47031_/Y`` (``sg13g2_a221oi_1``) to ``_47040_/A``, 2.63 ns against 2.51 ns over 314 um of wire.

Cause, read from the release run's databases and logs (build/flow/route, post_route and final; the post-route log):

- Every SRAM pin of the eight sits on a net driven by a ``sg13g2_buf_1`` that the slow session's ``repair_design`` made (``wire13493`` to ``wire13499``, ``load_slew13498``), beside the old driver and 250 to 465 um from the pin. ``u_bank_4`` ``A_DIN[13]`` was driven at route by ``place7720`` through one net to the pin and to ``place7719``; after the slow session ``wire13493`` drove both over 0.144 pF.
- The resizer warns ``EST-0027 no estimated parasitics. Using wire load models`` at each post-route ``repair_design`` and ``repair_timing``. Every net it builds or changes is timed with no wire at all, so for it a ``sg13g2_buf_1`` is strong enough for any length. The slow session's "before" report (after the fast session) already had these eight pins at 0.60 to 0.79 ns; the slow session's repair made the worst one 1.21 ns.
- ``_47031_``'s 314 um net was already over its limit before the slow session, and the repair did not change it.
- ``estimate_parasitics -placement`` after ``read_spef`` does run in the same session (on a copy of the release run's route database; the EST-0104 stop recorded earlier came from the other order), but its Steiner estimate is optimistic on these nets: it showed none of the eight over its limit where the extraction showed all of them, because the routed wires detour around the macros. An estimate cannot stand in for the extraction here.

Fix, in the post-route stage (flow/post_route.tcl), working from the extraction that each session reads:

- Each session first times every SRAM input pin (clock nets excepted) on the extraction. A pin whose slew exceeds ``sram_slew_guard`` = 80% of the smallest ``max_transition`` in the macros' Liberty at that corner (0.595 ns slow, 0.38 ns fast) gets a ``sg13g2_buf_8`` beside it in the channel, 4 um off the macro edge; pins of one net on one macro within 60 um share one buffer. The long wire then ends at one buffer input, whose limit is the standard cells' 2.5 ns.
- A standard-cell net that the extraction shows over its slew or capacitance limit gets a ``sg13g2_buf_8`` at its driver, or, where the driver is a ``sg13g2_buf_1``, ``_2`` or ``_4``, the driver becomes a ``sg13g2_buf_8``. Pad and macro pins are left out: their limits are sign-off's macro-pin entries.
- ``repair_design`` and ``repair_timing`` get no ``sg13g2_buf_1`` or ``sg13g2_buf_2``, and ``repair_design`` no delay cell: the first trial barred only the two weak buffers, and ``repair_design`` then repaired fanout with chains of ``sg13g2_dlygate4sd3_1`` (five in a row on the reset pad's net, 3.5 ns; shift and capture setup -0.23 ns at slow, func +0.54 ns), in a first trial of the changed stage on a copy of the release run's route database.
- A third session, the guard round, extracts the slow session's result and repeats only the first two steps; with nothing over a limit it keeps the database as it is.

On the release run's post-route database the guard found 19 SRAM pins and one standard-cell net at slow (a trial that stops after legalization; 14 cells moved at most 30 um). The whole changed stage, run on a copy of the release run's route database (the three sessions as ``make post_route`` runs them, eight threads), gave::

   fast session   SRAM inputs over 0.304 ns: 0; standard-cell nets over their limits: 0; 255 DOUT pins buffered;
                  repair_design 37 buffers in 17 nets (16 fanout, 1 capacitance); 573 nets routed again
   slow session   before: func and bist setup +0.931, shift and capture +2.029, hold +0.246 ns
                  SRAM inputs over 0.476 ns: 27 pins, 16 buffers; standard-cell nets repaired: 3;
                  repair_design 2 buffers in 1 net; 41 nets routed again
   guard round    before: func and bist setup +0.930, shift and capture +1.930, hold +0.246 ns
                  SRAM inputs over 0.476 ns: 0; standard-cell nets over their limits: 0; database kept

The release 1.1 run, a clean rebuild of the commit that carries the change, gave the same lines in its own post-route log; its sign-off figures are in runs/release_1_1.rst.

spi_miso load
-------------

Sign-off reads 10,250.5 fF on ``u_pad_spi_miso/pad`` at slow (10,243 typical, 10,240 fast) against the 10 pF to which the pad's delay tables reach. The load is the board's 10 pF (``set_load 10.0`` in common.sdc, and the limits' ``load_ff = 10000``), plus the pad pin's own capacitance in the kit's Liberty for ``sg13g2_IOPadTriOut16mA`` (0.2488 pF slow, 0.2411 pF typical, 0.2347 pF fast), plus the wire from the pad cell to its bond pad (about 2 fF in the extracted net). Every tri-state and bidirectional pad of the kit has delay tables to 10 pF and a pad pin of 0.166 to 0.366 pF (slow Liberty: TriOut 4, 16 and 30 mA, InOut 4, 16 and 30 mA), so no pad that can release MISO covers 10 pF of board load. The tri-state pad stays (DR-18), and so does the 10 pF load; the miss stays in signoff/pending with this cause. Nothing shows the command to be wrong: it adds the driver pin's capacitance to the net as OpenSTA does for every three-state pin.

Metal density
-------------

Sign-off's density deck on the second build::

   M2Fil.h  window (1200,800)-(2000,1600) um  19.69%   (also (1200,400) 23.88%, (1200,1200) 22.11%)
   M3Fil.h  same windows                      21.35%, 24.62%, 22.93%
   M4Fil.h  (1200,800)-(2000,1600)            24.45%

We measured the window (1200, 800) to (2000, 1600) um on the second build's GDS: Metal2 drawn 12.0%, fill 7.7%, SRAM area 7.5%. Of the window, 47.6% lay 0.42 um or more from any Metal2 shape and outside the macros, and 40.8% had room for a 1 um square, yet the fill took only 7.7%. Nothing kept the fill out (no TRANS or no-fill marker in the window, no blockage): the own fill placed its squares on one grid per free polygon, and the space between routed wires is one polygon with a hole for each wire, so most gaps that could hold a square missed the grid. A second pass (``gap_fill`` in flow/stream.py) takes what is left where a 1 um square fits, cuts it into pieces of at most 3 um with 0.6 um between them (MxFil.a1, a2 and b allow 1.0, 5.0 and 0.42 um), and drops any piece that still breaks a width or space rule. On the same window, a trial of that pass on the second build's GDS raised Metal2 to 27.0%, Metal3 to 30.7% and Metal4 to 34.1%.

The gap fill was tried on the second build's DEF (``flow/stream.py`` into a scratch folder), and sign-off's drc check ran on that GDS with a copy of signoff/chaffinch.toml pointing at it (out build/signoff/drc_probe): the density deck reported no window under 25% on any layer (whole-chip density Metal2 42.1%, Metal3 51.8%, Metal4 54.0%, all under the 60% maximum), and the check passed as a whole, the metal fill rules MxFil.a1, a2, b, c and d among them (``SIGNOFF PARTIAL``, drc 1 passed). LVS and the antenna check were not run on that GDS; the release run ran them with the fill (runs/release_1_0.rst).

Mutants
-------

25 of 30 caught against 26. Each survivor was applied by hand to a copy of the RTL and all twelve bench runs passed on every copy, as on the clean one; probes in those copies showed why (build/mutants_helper). None can be shown by any input; the arguments stand in signoff/pending. For mutant 9 the model tests now bound the amplitude: full-scale staves in phase in every subband give 3,616, and the largest rotated sample over the whole sine table gives at most 3,620, where bit 13 of the remainder needs a root of 4,096 and is in any case only read at a step that never carries it.

Core clock skew
---------------

The clock report gives core_clk 1.953 to 2.809 ns at slow, a skew of 0.856 ns, and 0.486 ns at fast. It already leaves out the beam-clock divider, ``u_core/u_clock_reset/divided_clock``, the only register it drops. The divider hangs on ``clkbuf_divider``, one buffer on the pad net, and sees 0.825 ns at slow; with it the skew would read 1.985 ns. The minimum of 1.953 ns is set by gated registers instead (``g_lane[1].u_lane/phase_step`` behind one clock gate and ``u_mbist_ctrl/index[4..7]`` behind another), whose path has five buffers, the gate and two buffers, against ten or eleven buffers on the register tree. These figures come from scratch sessions on the release 1.1 flow rebuilt in build/flow (func SDC, one corner a session, the report's own extraction), which give the report's numbers exactly.

The latest sinks are the 25 below one level-6 buffer, ``clkbuf_6_9_0_core_clk_core_regs``: 23 ``u_stave_xbar`` registers (``bank_address``, ``bank_enable``, ``bank_data``) in the strip below ``u_bank_0`` and in the channel left of the banks, and two ``u_bank_0`` clock pins.

============================  ========================  ===============
Leaf buffer                   Sinks                     Slow / fast, ns
============================  ========================  ===============
``clkbuf_sram_2``             u_bank_0 ``A_BIST_CLK``   2.809 / 1.343
``clkbuf_leaf_352``           8 ``bank_address`` flops  2.776 / 1.321
``clkbuf_leaf_354``           4 ``bank_address`` flops  2.764 / 1.309
``clkbuf_sram_1``             u_bank_0 ``B_CLK``        2.753 / 1.294
============================  ========================  ===============

The late path has the same eleven buffers as any register-tree path, with no clock gate, lockup latch or repair buffer on it, and no clock cell was added or resized after the tree stage. It is late because of one long leaf wire. The SRAM step of the tree stage takes the bounding-box centre of ``u_bank_0``'s ``A_BIST_CLK`` pin as its location, a point in the blocked channel above the bank. It hangs the copied leaf ``clkbuf_sram_2`` on the parent of the leaf nearest that point, ``clkbuf_6_9_0``, and legalization then moves the copy 340 um to the far end of the channel. The clock then runs 730 um west from level 4 to ``clkbuf_6_9_0``, 1,157 um back east to ``clkbuf_sram_2`` and 348 um along the channel to the pin. That wire puts 270 fF on ``clkbuf_6_9_0``'s net, and every sink of the branch pays for it: 0.36 ns at that stage and 0.38 ns at the leaf against 0.16 and 0.14 ns for a median flop. ``u_bank_1``'s ``A_BIST_CLK`` (2.704 ns) has the same detour through ``clkbuf_sram_8`` and ``clkbuf_sram_9``.

What it costs:

- Setup: nothing. The worst func path at slow (+0.949 ns in these sessions, ``u_beam_table`` ``A_DOUT[0]`` to ``read_word[0]``) and the 20 after it touch no late or early sink. The worst path launched late, from ``u_bank_0`` ``B_DOUT[15]``, has 1.28 ns.
- Hold cells: of 1,633 hold cells, 213 would not be needed at zero skew, and 174 of those sit on ordinary paths with 0.1 to 0.2 ns between gated and register-tree branches. The late tail accounts for 10 to 20 cells, in the chains on the ``u_bank_0`` and ``u_bank_1`` BIST pins.
- Clock power: the ``clkbuf_6_9_0`` branch holds 6 buffers and 541 fF, 1.2% of the tree's 45.2 pF, about 90 uW of the 9.69 mW of clock power.

The tree is left as it is in release 1.2. The fix would place the SRAM pin's copied path at the channel end nearer the tree, ranked by the distance to the first buffer with room; an in-memory trial on the tree-stage database moved ``A_BIST_CLK`` of ``u_bank_0`` 0.73 ns earlier and the skew from 1.268 to 0.946 ns at slow with placement estimates, about 0.65 to 0.70 ns expected routed. It moves the clocks of two banks by up to 0.7 ns and would have to be closed again through hold in every mode, for no setup margin and about 20 hold cells, so it is listed here rather than taken into this release.

Top layer
---------

The routing check's top_layer item stays a 'tool:' row. Its own shape list (routing/shapes.tsv of the release run) holds 48 ports, the four supplies and 44 signal ports, each one 70 x 70 um box on TopMetal2 at its bond pad; the check reports 44 nets above Metal5 and the five it names are among those ports. Its wire-length figures stand in for the item: 0 um on TopMetal1 and TopMetal2 in every run (second run and release run), with Metal2 613 mm, Metal3 920 mm, Metal4 554 mm and Metal5 220 mm in the release run.

Tried again with sign-off 1.6d on the release 1.0 final database (``signoff run --only routing``, out build/signoff/rt_probe): the item fails as before, ``44 nets above Metal5: beam_clk on TopMetal2 at 2425.000 1207.000 um, beam_data[0] ...``, with ``wire_length_um=2.3079e+06``. The command's own help for the routing check says that ports count; the chip's ports are the bond pads of a pad ring, which the kit draws on TopMetal2, so no signal port can stand at or below Metal5 and the row stays.

Antennas with a stricter deck
-----------------------------

Sign-off's antenna check runs the kit's deck, which counts a diode on the net even where only a higher metal joins it to the gate. The stricter copy from the closing notes of ``signoff help`` credits a diode only on the layers at which it is already joined. ``make strict-antenna`` builds that copy at run time from the kit's antenna.drc, runs it on the whole GDS and traces each marked gate to its cell, pin and net (the gate's cell is extracted flat, the pin is the LEF pin whose shape lies on the gate's net, and the DEF names the net). It is the project's own record, outside sign-off.

On the release 1.1 flow rebuilt in build/flow (``make final NUM_THREADS=8``, 39,496 placed cells as in release 1.1), ``scripts/strict_antenna`` fails, as it must without the diodes, and marks six SRAM pins and no other gate::

   257.5 Metal4  u_core/u_bank_5/u_ram  B_ADDR[6]   bank_fanout_place_68_2_net
   215.6 Metal3  u_core/u_bank_3/u_ram  A_ADDR[6]   net11820
   215.6 Metal3  u_core/u_bank_2/u_ram  A_ADDR[6]   net11820
   213.1 Metal4  u_core/u_bank_2/u_ram  A_WEN       bank_fanout_cts_repair_7_1_net
   209.5 Metal4  u_core/u_bank_4/u_ram  A_WEN       bank_fanout_place_121_2_net
   201.3 Metal4  u_core/u_bank_5/u_ram  A_DIN[12]   bank_fanout_place_143_2_net
   STRICT ANTENNA FAIL: 1 pins over 220, worst ratio 257.5

No pad cell is marked, neither the bond pads nor the ``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadTriOut16mA`` inputs that sign-off's antenna check leaves out for want of antenna figures in their LEF.

``scripts/antenna_trace`` follows each net on the routed database one metal at a time and reports the metal on which the pin's part of the net first meets a diffusion, with the wire that the gate sees alone up to there. Its estimate uses the LEF's gate and partial metal areas and comes within 1.5 of the deck's ratio on all six:

=====================  ==========  =======  ===========  ================================
Pin                    Driver at   Joined   Estimate     Wire the gate sees alone
=====================  ==========  =======  ===========  ================================
u_bank_5 B_ADDR[6]     387 um      Metal5   256.1        137 um of Metal3 in the channel
u_bank_2/3 A_ADDR[6]   371/391 um  Metal4   215.0        309 um of Metal3 to the mouth
u_bank_2 A_WEN         384 um      Metal5   212.1        310 um of Metal3 to the mouth
u_bank_4 A_WEN         397 um      Metal5   208.1        311 um of Metal3 to the mouth
u_bank_5 A_DIN[12]     272 um      Metal5   200.3        125 um of Metal3 in the channel
=====================  ==========  =======  ===========  ================================

Every one is a pin inside a bank channel, driven by the channel's mouth buffer 270 to 400 um away. The router runs the net along the channel on Metal3 and brings the mouth buffer's wire down onto it through Metal4 or Metal5, so the Metal3 run and the pin's Metal2 belong to the SRAM gate alone until that higher metal is made. An address pin starts with a ratio of about 70 from the macro's own Metal2, which is why two address pins come out worst.

The rule that covers this cause is the net's extent, known before routing: the global route stage now places an ``sg13g2_antennanp`` beside every macro input whose net spans more than 60 um, after the bank channel split and before the incremental global route, with ``detailed_placement`` to legalize them. The smallest budget of any macro input is an address pin's, 200 x 0.201 um2 of gate less 14.6 um2 of the macro's own metal, or 128 um of 0.2 um wire, and half of that is kept for detours and side branches. On the development build (the same commit's flow in a folder of its own) the stage placed 1,008 diodes; the routed chip had 0 router markers and 0 antenna violations in OpenROAD's check, and sign-off's timing group on its final database (out build/signoff/dev_probe) passed slack 78 of 78, clocks and sdc, with electrical failing only on ``spi_miso``'s load, and its antenna check (out build/signoff/dev_antenna) passed. The stricter deck on its GDS marks no SRAM gate; the one gate it lists is a standard cell::

   200.7 Metal3  hold12277  A  net1859  sg13g2_dlygate4sd3_1
   STRICT ANTENNA PASS: no gate over 220, worst ratio 200.7

Not every diode joins on Metal2: on the development build's routed database 394 of the pins driven from more than 60 um away meet their diode only on Metal3. The highest estimate among them is 173 (``u_bank_4`` ``A_ADDR[7]``, 92 um of Metal2 along the channel before the diode). The estimate also reads about 184 for every ``A_BIST_EN`` and ``B_BIST_EN`` pin, which comes from the macro's own 200 to 380 um2 of Metal3 over the smallest gate area that the LEF gives for the pin; the deck marks none of them. The release figures are in runs/release_1_2.rst.


Gate simulation, power, IR drop and current density
---------------------------------------------------

Judged first on the second build (``signoff run --only gatesim,power,ir --out build/signoff/power``): the power check passed (35.8 mW, every pin annotated) and the VSS rail dropped 0.18%; the run was stopped before its gate simulation ended, to free the machine for the release run. The release run judged all four on its own build: gatesim 24 of 24 (all twelve bench runs from four starts on the synthesized and the final netlist), power 35.78 mW from the workload's activity with all 130,518 pins annotated, IR drop 0.214% on VSS and 0.20% on VDD against 3%, and the DC current density at most 19.7% of the technology LEF's limit (Metal1 of VSS), so the grid needed no change (runs/release_1_0.rst).
