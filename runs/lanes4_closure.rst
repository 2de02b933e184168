Four-lane derivative: closure pass
==================================

The first full pass of the derivative (runs/lanes4_trial.rst) ended SIGNOFF OPEN with two misses of its own, ``beam_frame``'s output hold at fast and the core_clk port skew in shift and capture, and with three weaknesses named in its record: the routed core_clk spread, the crossbar select path's slowdown after global route, and a pass run before the select-net pattern was mended. This record reads each path on the first pass's final database, gives the cause and the fix in the derivative's files, and ends with a second full pass from the floorplan and its sign-off. Paths were read with one corner loaded per OpenROAD session on sign-off's parasitics of the first pass (build/signoff/chaffinch_lanes4_rec/parasitics), with the mode's SDC and propagated clocks, as sign-off times them.

Beam output hold
----------------

The beam outputs must trail ``beam_clk`` at the pads, by the 0.5 ns of the minimum output delay less the clock reconvergence credit. The launch and the forwarded clock share the path from the core_clk pad through the divider to the beam clock multiplexer; from there the data go through the beam_div_clk tree, the ``u_beam_tx`` output register and the delay cells to its pad, and the clock goes straight to the ``beam_clk`` pad. The beam_clk pad rises 0.6 ns slower than a data pad falls (2.04 against 1.43 ns at fast), so every output needs about 1.1 ns of delay after its register.

=============================  ==========================  ==========================
``beam_frame`` at fast (ns)    Revision 2 (release 1.3)    First pass of the derivative
=============================  ==========================  ==========================
Register clock, from the mux   0.361                       0.355
Register to pad, with the pad  2.478                       2.236
Delay cells on the path        2                           1
Multiplexer to beam_clk pad    2.097                       2.041
Clock reconvergence credit     0.097                       0.108
Hold slack                     +0.192                      -0.001
=============================  ==========================  ==========================

The register sits at the south-east corner of the core (2,150, 550 um) with the other beam_tx output registers, and the ``beam_frame`` pad is the northernmost of the beam pads (2,274, 2,166 um), 963 um above the ``beam_clk`` pad. Its output runs some 1,600 um north through one sg13g2_buf_2 (``place7613``, at 1,399 um) to the delay cell beside the pad. Revision 2 has the same arrangement on its smaller die, and there ``beam_frame`` has two delay cells.

The cause is in the tree stage's delay-cell rounds at the beam pads (flow/beam_port.tcl). They compare each output's hold slack with ``beam_hold_margin`` (0.1 ns), but they scale the slack that ``get_property`` gives, already in ns, by 1e9 once more, so a round stops as soon as the slack is positive. With one cell, ``beam_frame`` read +0.042 ns after the tree stage (the stage's report, ``fast: setup 2.810 ns, hold 0.042 ns``), and the routed wires took the other 43 ps. Revision 2's worst output, ``beam_data[7]``, stopped the same way at +0.024 ns. The 25 ps between the two are the chance of where the first positive round ended, and not a property of the larger die.

Revision 1 keeps the scale (``beam_slack_scale`` = 1e9 in flow/setup.tcl), since its database must stay release 1.2's. The derivative's block setup sets it to 1, so its rounds stop at the margin. A scratch run of the tree stage from the first pass's placement then gave 32 delay cells instead of 28 and ``hold 0.100 ns`` at fast after the stage, with ``beam_frame`` taking its second cell in the second round.

SPI port skew in shift and capture
----------------------------------

In shift and capture every tree carries core_clk, and the registers on port paths must lie within 1.2 ns (3% of the 40 ns test period) of the mean arrival. ``u_spi_slave/output_shift[31]``, which drives ``spi_miso``, shifts on the falling edge behind a synthesized sg13g2_inv_1 (``_47186_``) that drives the root of its tree.

==================================  ==========================  ==========================
Falling-edge clock at slow (ns)     Revision 2 (release 1.3)    First pass of the derivative
==================================  ==========================  ==========================
core_clk pad to the SPI clock mux   2.634                       2.628
SPI clock tree to the inverter      0.503                       0.489
Inverter (``inv_1``)                0.124 (126 ps slew)         0.218 (245 ps slew)
Root of the inverted tree           0.206                       0.259
Leaf buffer                         0.150                       0.169
Arrival at ``output_shift[31]``     3.618                       3.765
Port skew (sign-off, shift)         1.0741                      1.2097
==================================  ==========================  ==========================

The core clock reaches the SPI clock multiplexer at the same time on both dies. The 147 ps are the inverter and the buffer after it: on the derivative the tree builder put the inverted tree's root 240 um from the inverter (77 um on revision 2), and the sg13g2_inv_1 drives that wire with 245 ps of slew. The derivative's tree stage now takes every inverter that drives a tree root to sg13g2_inv_4 (flow/lanes4/clock.tcl, one inverter on this netlist). The target is revision 2's own margin on the item, at most 1.0741 ns.

Core clock spread
-----------------

The routed core_clk spread at slow was 0.872 ns, with the tail on ``u_collar_bank_3``'s ``read_word`` registers (2.722 to 2.813 ns) and the next sinks, crossbar ``bank_address`` registers, at 2.650 ns. Bank 3's SRAM takes 760 um of the column, and its collar's read registers sit in two groups of 16 at the two ends, by the data pins. One clock gate at the west group drives both. The tree stage's leaf rule moves a register more than 150 um from its leaf to the nearest leaf of its own tree with room within 150 um, or else onto a copy of its leaf's path beside it. It measures from the tree builder's unlegalized buffer places, and for 16 of the collar's registers no leaf with room was within reach, so they went on three copies. The copy for ``read_word[19]`` stood 735 um east of its parent at the west group (``clkbuf_1_0_0__42167_``). That wire put 331 fF and 261 ps of slew on the parent's net, which slowed every west leaf with it: ``read_word[19]`` came at 2.813 ns through the copy, and the west registers at 2.722 to 2.739 ns.

The derivative's tree stage now takes a second pass over the copied leaves once every outlier has moved (flow/lanes4/clock.tcl). Each register on a copy moves to the nearest leaf of its own tree with room, when that leaf is nearer to it than the copy is to its parent, and clock buffers left without loads are removed. For ``read_word[19]`` the nearest leaf with room stood 160 um away at the unlegalized places, so a longer fixed reach would have served it but not every case. In the scratch run of the tree stage the pass moved 125 registers off the 49 copies and removed 77 buffers without loads, and the tree stage's spread stayed at 0.992 ns at slow with placement estimates, its tail still the crossbar registers.

Crossbar select path
--------------------

At sign-off of the first pass the worst select path had +0.955 ns at slow, against +1.907 ns for the same path at its global route:

=====================================  ============  ==========
Worst select path at slow (ns, fF)     Global route  Sign-off
=====================================  ============  ==========
``fanout12412`` (sg13g2_buf_1), load   223 fF        294 fF
``fanout12412``, delay                 1.124         1.417
``_84360_`` (sg13g2_inv_1), load       201 fF        275 fF
``_84360_``, delay                     1.622         2.163
Slack                                  +1.907        +0.955
=====================================  ============  ==========

The path runs from ``lane_select[1]`` to ``g_lane[0]`` ``operand_i[9]``. The select register stands with the bank data registers at the east mouths of the banks (1,160, 1,353 um) and drives lane 0's multiplexers 750 um to the west. The tree stage's ``repair_design`` buffered its nets with its smallest cells, and a synthesized sg13g2_inv_1 drives 275 fF. The routed and extracted wires, with sign-off's 12% more capacitance at slow, carry a third more load than the global route's estimate, and these weak drivers turn that into 0.83 ns on two stages. The derivative now sizes up every buffer and inverter on the select nets whose slew at slow is over 0.4 ns, right after the tree stage's ``repair_design`` and again at global route after its repair, with no buffer added (flow/lanes4/select.tcl). All slews are read before any cell changes, because a new master drops the parasitics of the cell's nets and a net above it would then read as unloaded; this hid ``fanout12412`` in the first trial of the rule. The list of select nets also goes through delay cells, since the tree stage's hold repair put one at the output of ``lane_select[1]``, ahead of its whole tree.

SRAM clock pins under the strict antenna deck
---------------------------------------------

The strict deck on the first pass's GDS marked an SRAM gate, which revisions 1 and 2 do not: ``u_bank_2``'s ``B_CLK`` at a ratio of 212.6 on Metal4 (net ``clknet_sram_9``), under the 220 that may stand. The base puts a diode beside every macro input on a signal net wider than 60 um, and leaves the clock nets out, because its SRAM clock copies stand at their pins. The derivative's copies stand at the channel mouths, up to 380 um from the pin. Its global route stage now gives each SRAM clock pin on a net wider than 60 um a diode beside the pin in the same way (flow/lanes4/antenna.tcl, 32 pins).

The closure pass: release 1.4
-----------------------------

The pass with these fixes is the derivative's part of the release 1.4 run (runs/release_1_4.rst): a clean clone of commit 2f5b866 with an empty build folder and one ``make signoff SIGNOFF_ARGS=--record``, which built the derivative from synthesis at ``NUM_THREADS=7`` beside the base and the ECO. It therefore ran from the floorplan with the mended select-net pattern and the current flow/lanes4/antenna.tcl. Stage times, with the base and ECO chain running beside it: synthesis 31 s, floorplan 4 s, placement 133 s, clock trees 124 s, global route 267 s, detailed route 1,391 s, post-route repair 2,065 s, final 41 s, GDS with seal ring and fill 750 s.

The tree stage logged the three new rules: ``copied leaves: 49, 125 registers moved to a leaf of their tree, 77 clock buffers without loads removed``; ``clock inverter _47186_ (sg13g2_inv_1) at the root clkbuf_0__00022_ taken to sg13g2_inv_4``; and 23 select-net drivers sized after its repair (``fanout12412`` to sg13g2_buf_4 among them), with 2 more of 151 at global route. The beam-port rounds ended with 32 delay cells and ``fast: setup 2.810 ns, hold 0.101 ns``. Global route placed 32 SRAM clock pin diodes and had no overflow.

Beam outputs
~~~~~~~~~~~~

Output slack in ns against ``beam_clk`` at the pads, func mode, from the hand-off timing reports of the release run (``make lanes4-reports``: build/lanes4/flow/reports_handoff/timing_func_{fast,slow}*.txt, hand-off SPEF at each corner, one corner a session); bist gives the same figures. Revision 2's are from the release 1.3 run, as read for this record.

==============  ==============  ==============  ==================
Output          Hold at fast    Setup at slow   Revision 2, hold
==============  ==============  ==============  ==================
beam_data[0]    +0.385          +4.997          +0.343
beam_data[1]    +0.397          +4.957          +0.345
beam_data[2]    +0.418          +4.883          +0.368
beam_data[3]    +0.480          +4.655          +0.221
beam_data[4]    +0.296          +5.113          +0.248
beam_data[5]    +0.297          +5.115          +0.058
beam_data[6]    +0.208          +5.147          +0.088
beam_data[7]    +0.215          +5.109          +0.024
beam_frame      +0.234          +4.945          +0.192
beam_valid      +0.532          +4.425          +0.243
==============  ==============  ==============  ==================

Every output that is timed against ``beam_clk`` (the eleventh beam pad, ``beam_clk`` itself, is the reference) has at least +0.208 ns of hold at fast, against the target of +0.020 ns, and at least +4.425 ns of setup at slow.

Crossbar select path
~~~~~~~~~~~~~~~~~~~~

``scripts/select_report.tcl`` gives the worst setup path at slow from each select register, on the global route stage's database with its stored global routes and on the final database with sign-off's slow-corner SPEF (build/signoff/chaffinch_lanes4/parasitics). Ten registers stand for the twelve select bits, since synthesis merged bit 0 of lanes 0 and 2 and of lanes 1 and 3, which are equal. The worst is ``lane_select[9]`` (lane 3) in both:

=======================================================  =============  =============
``lane_select[9]`` to ``g_lane[3]`` ``operand_i[7]``     Global route   Sign-off
=======================================================  =============  =============
Worst select path of all (ns)                            +2.689         +2.335
This path (ns)                                           +2.701         +2.335
Data path from the register's clock pin (ns)             5.199          5.544
Clock pin to the last select-net buffer (``place9374``)  2.423          2.417
``_83447_`` (sg13g2_o21ai_1), load and delay             79 fF, 1.014   99 fF, 1.235
``place7213`` (sg13g2_buf_1), load and delay             113 fF, 0.540  138 fF, 0.646
=======================================================  =============  =============

The select path lost 0.366 ns between global route and sign-off, against 0.952 ns on the first pass, and stands 1.44 ns above the chip's worst path. From the register's clock pin through the select-net drivers to the last buffer before the multiplexer the path costs the same at both stages (2.423 and 2.417 ns), so the sizing rule holds the select nets. The rest of the loss is in lane 3's multiplexer after the select nets: a synthesized sg13g2_o21ai_1 that drives two gates 99 fF away at 1.49 ns of slew, and the sg13g2_buf_1 that carries the multiplexer's output 138 fF to the operand register. Both drive routed wires a quarter longer in capacitance than the global route's estimate. They are lane logic, which the select-net rule leaves alone by design; the target of 0.2 ns is missed by 0.166 ns on this path for that reason, with 2.3 ns of slack left.

Core clock
~~~~~~~~~~

``scripts/clock_report`` on the final database: core_clk spread 0.672 ns at slow (1.960 to 2.632 ns) and 0.351 ns at fast, against revision 1's 0.737 and 0.413 ns. The latest sinks are now the crossbar ``bank_data`` registers (2.632 ns); no BIST collar register is among them.

Port skew in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks check in the release run: core_clk port skew in shift and capture 1.0173 ns at slow (``output_shift[31]`` at 3.383 ns against a mean of 2.366 ns over the 36 port registers), 0.644 ns at typical and 0.415 ns at fast, against the limit of 1.2 ns and revision 2's 1.0753 ns on the same item in the same run (1.0741 ns as read from release 1.3 for the table above; revision 1 reads 1.0717 ns in this run). The register now comes 0.171 ns earlier than on the first pass (3.554 ns).

Sign-off, own checks and the stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/chaffinch_lanes4.toml -j 7 --record`` of the release run ended::

   SIGNOFF OPEN chaffinch_lanes4 (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack passed 78 of 78 items (worst setup +0.898 ns, func at slow, ``u_beam_table`` ``A_DOUT[31]`` to ``read_word[31]``; worst hold +0.039 ns at fast, ``u_collar_bank_5`` ``bist_address[5]`` to its SRAM's ``B_BIST_ADDR[5]``), clocks 32 of 32, and goals 5 of 5, die area included (6,728,836 um2). The three open checks are the rows accepted for revisions 1 and 2: ``spi_miso``'s 10.25 pF, the five equivalent mutant survivors (25 of 30, control 17 of 20), and the 'tool:' row on ``routing.top_layer`` (44 bond pads on TopMetal2), which signoff 1.6d still reports. The first pass's two rows are gone from signoff/pending and nothing failed outside it.

``make own-checks-lanes4`` on the same database passed 5 of 5: four scan chains of 1,147 flops each with the flush passing, the four-state check with its planted fault, the clock report (0.672 / 0.351 ns), current density and the floorplan check (51.7%). The current-density line in that summary named VDD's Metal1 (12.8%); the full report puts the worst on VSS's Metal1 at 37.0% of the limit, 0 segments over, and the summary now prints the worst line over both rails (scripts/own_checks, after the release commit).

``make strict-antenna-lanes4`` (7 threads, 15 minutes) on the derivative's GDS: ``0 markers on 0 gates``, ``STRICT ANTENNA PASS``. No SRAM or pad gate is marked, and no gate is over 200; on the first pass the deck marked ``u_bank_2``'s ``B_CLK`` at 212.6 and one gate at 200.5.

What this record did not do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The select path's last 0.166 ns beyond the 0.2 ns target lie in lane multiplexer gates; no rule sizes them, and no run tried one.
- The latest core_clk sinks are now the crossbar ``bank_data`` registers; that branch was not read further, since the spread meets revision 1's figure.
