Design review
=============

The plan was read against the requirements before design work (DR-1 to DR-12), once the RTL stood (DR-13 to DR-18), again for the releases after 1.1 and the first functional ECO (DR-19 to DR-23), and for the four-lane derivative (DR-24 to DR-28). Concrete cases were worked through it (ordinary operation, limits and mode changes, budgets), and only faults that could be shown were reported. The plan was corrected for each finding below, and each finding names the test or run that covers it. The last column says what has been run so far; the run records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 2P Liberty times A_DOUT only from A_CLK. March C- reading a bank through port A at 115 MHz is launched in STA by the asynchronous stave clock, so the read is never timed and every collar input becomes an unsynchronized crossing. The result buffer's port B, then on the beam clock, had the same fault.
     - high
     - Banks and the result buffer are written through port A and read through port B in BIST, their functional directions; the result buffer is read on the core clock; collars tap only the DOUT of a core-clock port.
     - ``signoff run`` timing in mode ``bist`` (every B_DOUT and 1P A_DOUT to its collar), crossings with no unlisted entry, and bench run ``test=bist`` on all 11 macros.
   * - DR-2
     - 512 pairs in lockstep passes of 64 cycles leave a partial pass, so a snapshot took 10,944, 6,592 or 5,504 cycles at 3, 5 or 6 lanes, over 32,768/LANES.
     - high
     - Idle lanes of a partial pass start the next complete snapshot's pairs; two snapshots may be in flight; the coarse delay is 0 to 5 so the slot being written is never read.
     - Bench run ``test=workload`` (FIGURE snapshot_cycles and lanes) against the locked goal ``snapshot_lane_cycles``.
   * - DR-3
     - SCK idles low in mode 0, so a synchronizer on SCK released the SPI logic only on the second SCK edge of the first transfer, and the first write landed at a wrong address.
     - high
     - No synchronizer on SCK. The shift logic is reset while ``rst_n`` is low or ``spi_cs_n`` is high and released by ``spi_cs_n`` falling.
     - Bench run ``test=reset_chip`` (first transfer right after ``rst_n`` rises, and an aborted transfer); recovery timing in ``signoff run``.
   * - DR-4
     - After ``rst_n`` a beam with coarse delay 3 read a slot never written, and the correlator's first read-modify-write read an unwritten word, so X (or random data) entered the averages.
     - medium
     - The stave side clears all banks after its reset (256 stave cycles); the correlator clears its memory after a core reset (512 cycles); the beam table is cleared after ``rst_n``; the first snapshot after a ping loads instead of blending.
     - The four-state Icarus run (``make xcheck``) and bench runs ``test=reset_stave``, ``test=reset_core`` and ``test=reset_chip`` against the model.
   * - DR-5
     - Lane 2 reads stave 16 first; an accumulator starting at the base gave stave 16 a delay of 0 instead of 1.52 snapshots and staves 0 to 15 an extra 64 phase steps.
     - medium
     - Load base + 8k x step at t = 0 and reload the base at t = 64 - 8k.
     - Bench run ``test=workload``: steered beams on every lane with non-zero phase and delay steps and coarse delays spanning 0 to 5, against the model.
   * - DR-6
     - 50 ns from the last address bit to the first data bit at 10 MHz, against about 55 ns for synchronizer, arbitration, SRAM read and return.
     - medium
     - One turnaround byte on reads; the data come from a core-side holding register that is stable before the turnaround ends.
     - Bench run ``test=spi_load`` (beam-table reads at 10 MHz while all lanes read) and ``spi_miso`` timing in ``signoff run``.
   * - DR-7
     - Data and ``beam_clk`` leave on one edge through IOPadOut16mA into 10 pF; data falling against clock rising at the fast corner with 5% OCV gave -0.39 ns hold slack at the host.
     - medium
     - The data trail the forwarded clock at the pads by at least 0.5 ns at both corners.
     - ``signoff run`` output hold and setup of ``beam_*`` against ``beam_fwd_clk`` in func at the slow and fast corners.
   * - DR-8
     - The macros allow no access in the cycle before and after a BIST enable changes; BIST started mid-traffic hit a stave write in about 3 of 7 positions of the enable edge.
     - medium
     - Entry and exit handshake: the stave side stops at a snapshot boundary with A_MEN low and acknowledges, the core idles, then the enables switch.
     - Bench run ``test=bist_traffic``, with assertions in every SRAM wrapper that the functional enables are low in the cycle before, of and after a BIST enable change.
   * - DR-9
     - The cell estimate left out clock, reset and scan-enable trees and about 800 SRAM hold cells, so 4 lanes came to about 33,500 placed cells, not 32,000.
     - medium
     - The plan budgets about 3,500 cells added in placement, and LANES is chosen against the placed count.
     - The first synthesis and placement record in runs/ and the LANES decision in the plan.
   * - DR-10
     - Eleven 10 pF outputs switching together drew about 200 mA through one IOVSS pad on the right edge, about 0.2 V of bounce with 1 nH.
     - medium (estimate)
     - Right edge VDD 1, VSS 1, IOVDD 2, IOVSS 3; top edge VDD 4, VSS 4, IOVDD 3, IOVSS 1.
     - The pad list in doc/pads.rst, held by the floorplan check. The bounce itself is a package estimate that no run here measures.
   * - DR-11
     - Each pair needs at least ten real products, so one multiplier gives one pair per 10 cycles, not the 8 first assumed.
     - low
     - The plan counts 13 products and shares them over two multipliers (8 and 5), one pair every 8 cycles against the 10.7 that six lanes need.
     - Bench run ``test=workload`` against the model. With the three lanes of this chip the correlator sees one pair every 21 cycles, not its full rate of one every 8; the full rate is exercised only at unit level (see below).
   * - DR-12
     - A dropped snapshot left stale data in the slot, and the next six windows read it with no flag.
     - medium
     - Each slot carries its snapshot number; a snapshot starts only when its whole window holds the expected numbers, and is otherwise skipped and counted. A dropped snapshot keeps its number.
     - Bench run ``test=fast_arrivals`` (every frame equals the model's beams of one snapshot, skips and drops counted).
   * - DR-13
     - Four subbands of one beam with equal coherence stand at +179, +179, -179 and -179 degrees. A mean of the subband phases gives 0 degrees, while the beam points at 180.
     - medium
     - The phase is averaged as a vector. The correlator sums the subbands' averaged cross products weighted by their coherence and takes the phase of that sum with the vectoring CORDIC, which starts from -S and half a turn when S\ :sub:`re` is negative.
     - Bench run ``test=coherent,phase_wrap``, part ``phase_wrap``, on case ``phasewrap``: beam words bit-exact against the model, and every steered beam within 16 units of half a turn. It passed in ``signoff run --only lock,design,bench,coverage,mutants``.
   * - DR-14
     - A stave soft reset comes while the lanes are half way through snapshot 2. The stave side began to clear all eight banks as soon as the reset ended, so the second half of snapshot 2 read cleared slots, and its beams left the port with ``beam_valid`` high and wrong values.
     - medium
     - From the start of a stave reset the core starts no snapshot and discards those that have arrived but not started. It grants the banks to the stave side only when the snapshots in flight have finished, so their beams equal those of an undisturbed run, and the clear and the restart follow. A second reset during the wait or the clear starts the wait again.
     - Bench run ``test=reset_stave``: resets half way through a snapshot with the next one stored and a third arriving, a second pulse during the wait, a reset as a snapshot has just started, and one half way through a snapshot on an idle core. Every frame must equal the model and the frame count rules out a frame from a cleared window; after each clear the new snapshots 0 onwards must equal the model from zero history. It passed in ``signoff run --only lock,design,bench,coverage,mutants``.
   * - DR-15
     - The plan timed test mode in scan shift only. In the capture cycle the test clock multiplexers put ``core_clk`` on every tree, so the paths between the stave, SPI, beam and core trees are synchronous, and the asynchronous clock groups of the mission modes left their hold unchecked.
     - medium
     - A fourth timing mode, ``capture``, with ``test_mode`` at 1 and ``scan_en`` at 0, and hold repair in that mode after clock tree synthesis.
     - ``signoff run`` setup and hold in mode ``capture`` at the slow and fast corners. This is a timing matter in the constraints, so no bench run covers it. In the second whole sign-off run setup is met in capture and hold misses by 0.551 ns on one path, which signoff/pending lists.
   * - DR-16
     - A ping comes half way through snapshot 2 while snapshot 3 is already stored. The next snapshot to start, 3, loaded instead of blending although its samples were taken before the ping, and snapshot 4, the first received after it, blended.
     - medium
     - The stave side marks the first frame that starts after a ping. The mark goes with the arrival into the slot tag, and the marked snapshot loads for all 512 pairs. A marked snapshot that is dropped, abandoned, cut or skipped passes the load on.
     - Bench run ``test=ping,ping_queued``, part ``ping_queued``, on case ``ping_queued``: snapshot 4 loads, all six frames bit-exact against the model, ``PING_COUNT`` 1. It passed in ``signoff run --only lock,design,bench,coverage,mutants``.
   * - DR-17
     - BIST starts just after the beam frame of snapshot 3 begins, while the lanes and the correlator work on snapshot 4. If the enables switch before ``beam_tx`` has sent its last frame, March C- writes the result buffer while that frame is read from it, and its beams leave with ``beam_valid`` high and wrong values.
     - medium
     - The core reports idle for BIST only when no snapshot is in flight, the correlator has written its last word and ``beam_tx`` has sent its last frame. The enables switch two idle cycles later.
     - Bench run ``test=bist_busy``: frames 3 and 4 leave whole and bit-exact, the wrappers' assertions hold, beam-table reads return 0 and writes are ignored while BIST runs, and BIST passes on all 11 macros. It passed in ``signoff run --only lock,design,bench,coverage,mutants``.
   * - DR-18
     - Two chips of a dual-head system share MISO. With ``spi_miso`` driven to 0 while ``spi_cs_n`` is high, the chip not selected pulled down every 1 that the selected chip sent.
     - medium
     - ``spi_miso`` leaves through a tri-state pad (sg13g2_IOPadTriOut16mA), enabled while ``spi_cs_n`` is low or ``test_mode`` is high. The path from ``spi_cs_n`` to the pin is timed over two SCK cycles, so the pin is driven from the second rising SCK edge. The first bit is one of the 24 unused zeros.
     - The SPI host model of the bench checks in every run that ``spi_miso`` is z while ``spi_cs_n`` is high and driven from the second rising SCK edge. Bench run ``test=spi_release,test_mode``, part ``spi_release``, adds a select without SCK, transfers cut after one and two edges, SCK held low, a read at 1 MHz and ``rst_n`` low. It passed in ``signoff run --only lock,design,bench,coverage,mutants``. The two-cycle path is timed in ``signoff run`` mode ``func``, met in the second whole sign-off run.
   * - DR-19
     - The chains hold 1,023, 1,017, 1,017 and 1,018 flops. About 40 new ECO flops in one 1,017-flop chain make it 1,057, a spread of 3.8% against 1%, and the floorplan and scan target check fails on the ECO database. One chain can take about 10 at most.
     - high
     - The new flops are spread over all four chains, each into a chain that passes nearby, so that no chain exceeds the shortest by more than 1%.
     - The floorplan and scan target check and the scan flush on the ECO's final database, both inside ``make signoff``. The ECO script puts the 37 flops into all four chains (1,030, 1,024, 1,028 and 1,030 flops, 0.59%), each group ahead of the nearest chain member on its own tree, with lockup latches where chains 2 and 3 pass on the SPI and beam trees (runs/eco_1.rst). The release 1.3 figures are in runs/release_1_3.rst.
   * - DR-20
     - The ECO adds cells near ``beam_tx`` and reroutes incrementally. A shift of a few ps on the beam clock trunk fails the ``beam_data[7]`` output hold at fast, which is +0.001 ns in release 1.1. A new tag net of 1.5 to 2 mm from ``beam_tx`` to ``csr`` with no buffer or diode fails slew or the antenna check, and the ECO script ran no extraction, repair or antenna round.
     - high
     - The ECO ends with the base flow's post-route round, one corner a session on sign-off's extraction, adding cells only (repair of the new nets, antenna rounds, hold in every mode). The tag stays on the core-clock side of ``beam_tx``, off the beam clock tree.
     - The ECO configuration's ``signoff run`` (slack, electrical, antenna) in every mode and corner, in ``make signoff``. ``make eco-post_route`` runs the base flow's flow/post_route.tcl on the ECO's result, fast, slow and guard sessions, each on its own extraction. On the development build it buffered six reset and scan enable nets and one scan input for hold and resized nothing; slack passed 78 of 78 and the one new electrical miss, a lockup latch's ninth clock load, was fixed in the ECO script (runs/eco_1.rst). Release figures in runs/release_1_3.rst.
   * - DR-21
     - Sign-off's antenna check and the kit's deck both pass the seven SRAM gates that the stricter deck marks (``u_bank_5`` at 257.5). A diode rule that misses one still ends ``make signoff`` at exit 0, and the ECO's rerouted nets would be judged by nothing stricter.
     - medium
     - ``make strict-antenna`` runs the stricter deck on a release GDS, fails on any gate over 220 and lists the gates from 200 to 220 with their nets. It stays outside sign-off, as the project's own record of a known weakness, and its result goes into each release record.
     - The stricter deck's run on the release 1.2 GDS (runs/release_1_2.rst): no SRAM or pad gate marked, one hold cell's input at 200.7, so it passes. On the release 1.1 flow without the macro diodes it failed with six SRAM pins, the worst at 257.5. ``make strict-antenna-bad`` in CI fails on an inverter with 300 um of Metal2 on its input, as it must. ``make strict-antenna-eco`` runs it on the ECO's GDS: 200.7 on the development build, the same hold cell, and the release 1.3 result is in runs/release_1_3.rst.
   * - DR-22
     - CI runs the bench, coverage and mutants on the frozen RTL only, so an eco/ patch that breaks the workload run lands green and is first simulated by a three-hour ``make signoff``.
     - medium
     - Once eco/ exists, CI's function step and four-state check run on the ECO's configuration. The base RTL no longer changes, so CI's time stays the same.
     - CI itself: ``bash .ci/run`` on a clone whose eco/rtl.patch leaves ``ID`` at revision 1 (tests/cases/eco_break_bench.sed) failed its bench step on four runs and its four-state check, and ended ``ci: 12 passed, 2 failed`` (runs/eco_1.rst).
   * - DR-23
     - Ping k marks snapshot S, and ping k+1 comes 100 us later while S is processed and marks S+1. When S's frame is sent, ``PING_COUNT`` is k+1, so a register pairing the ping count with the frame read {k+1, frame of S}, while a second chip with other stave timing could read {k, frame of S} at the same moment.
     - low
     - The upper half of ``LOAD_FRAME`` counts loading frames instead and changes with the frame number in one core cycle. Pings that share one loading snapshot give one load, and the specification derives the ping spacing at which every ping gets its own.
     - Bench runs ``test=ping,ping_queued`` read ``LOAD_FRAME`` after each loading frame, with two pings inside one snapshot counting one load, and ``test=reset_core`` cuts a loading frame with a core reset so that the load never counts (eco/tb.patch). All twelve runs pass on the patched RTL, and six broken copies of it each failed at least one run. Wrap of either half, a read in the cycle of the change and a reset in that cycle are stated in doc/interface.rst and covered by the model's unit tests only.
   * - DR-24
     - Revision 2's bench fails ``reset_stave`` at four lanes. Its first stave reset comes half way through snapshot 2, and the SPI sequence after it (with the ``LOAD_FRAME`` read that eco/tb.patch added) reaches the guard that snapshot 2 is still in flight about 8,544 core cycles after frame 1, where frame 2 comes at 8,192.
     - high
     - The first reset comes 40% of the way through snapshot 2 (eco/tb.patch); every read, write and compare stays, in the same order, with the guard and the 35% to 65% window check. The bench is then locked for the derivative.
     - Bench run ``test=reset_stave`` at three and four lanes: with a probe line in a scratch copy the guard is reached 7,726 cycles after frame 1 at four lanes (466 before frame 2) and 8,817 at three (2,105 before). ``signoff run --only lock,design,bench,coverage,mutants`` passed all twelve runs (17 of 17 items) on chaffinch_eco1 and on chaffinch_lanes4, whose ``bench_snapshot_cycles`` is 8,192 and ``bench_lanes`` 4 (runs/lanes4_trial.rst). CI runs the bench on both. The release 1.4 run (runs/release_1_4.rst) passed the bench 17 of 17 items on chaffinch_lanes4 and on chaffinch_eco1, and gate simulation of all twelve runs on the derivative's synthesized and final netlists.
   * - DR-25
     - A second list of open items beside signoff/pending (a tb/pending) stops every sign-off run with "there are two lists of open items", for all three levels and for ``signoff lock``, so CI fails on every landing.
     - high
     - Open rows of every level go in signoff/pending, the one list; the project has no tb/pending. A fault of the locked bench is reported, not mended.
     - CI's lock step and every ``signoff run``; the derivative's rows (``chaffinch_lanes4:...``) stand in signoff/pending. In the release 1.4 run the lock check passed and every level's sign-off read the one list; the derivative's open rows are the three it shares with revisions 1 and 2.
   * - DR-26
     - The crossbar select path was budgeted at 2.6 ns, but it is the chip's worst path: +0.760 ns at slow in release 1.2 (+1.060 ns without the antenna repair buffer), from the one 3-bit ``data_rotation`` register to a lane's ``operand_i``. At four lanes that register drives 96 multiplexer inputs across a taller lane stack.
     - medium
     - The path is read at the four-lane global route; under +0.5 ns each lane gets its own select register, loaded a cycle early from the rotation plus the lane number and placed with its multiplexers (lanes4/select.patch), with no added stage. Repair puts no load or buffer on the select nets.
     - The trial's global route read +0.132 ns (``data_rotation[0]`` to ``g_lane[3]`` ``operand_i[5]``, a chain of six sg13g2_buf_1 fanout buffers at 2.2 ns of slew); with the patch the worst select path read +1.699 ns at global route (runs/lanes4_trial.rst). At sign-off of the first full pass the worst select path has +0.955 ns at slow, behind the tree stage's sg13g2_buf_1 fanout buffer; no antenna diode or post-route buffer is on the 150 select nets, although the rule's list of select nets was empty in that pass (escaped names, since mended). In the release 1.4 run the tree stage sized the select nets' drivers by slew (flow/lanes4/select.tcl) and the worst select path has +2.689 ns at global route and +2.335 ns at sign-off, 1.44 ns above the chip's worst path; the 0.35 ns between the two lie in lane 3's multiplexer gates, not on the select nets (runs/lanes4_closure.rst).
   * - DR-27
     - The derivative's fixes would change revision 1's database: antenna repair lives in the global route, route and post-route stage scripts and the SRAM clock leaf in the tree stage, every stage script reads its own setup, and the ECO reruns the post-route stage. A rule put there for the derivative would move the base DEF, ``make`` would no longer rebuild revision 1, and the ECO's [frozen] start would move.
     - medium
     - The derivative's settings and rules sit in flow/lanes4/, read only when its make rules set ``BLOCK_SETUP``; the base's stage scripts only call ``antenna_repair`` and ``block_hook``, which without a block setup are ``repair_antennas`` and nothing. ``make signoff-base`` compares the base's final DEF with release 1.2's SHA-256 (scripts/check_base_def) and fails on a difference. ``make signoff`` builds only revision 2 and the four-lane part and does not run the comparison.
     - The base rebuilt with the hooks in place, ``make final NUM_THREADS=8``, gave release 1.2's final DEF byte for byte (runs/lanes4_trial.rst). ``make base-def-check-bad`` in CI shows the comparison failing on another DEF. The release 1.4 run rebuilt the base with the derivative's hooks and the ``beam_slack_scale`` setting in place and printed ``BASE DEF PASS`` (SHA-256 cb9685c2...), and the ECO's [frozen] check passed on the database rebuilt from it. The base has not been rebuilt since the final stage took its source stage from FINAL_FROM and the tree stage gained its hook after the trees are placed, so the comparison has not been run on the present flow (README, listed misses).
   * - DR-28
     - The clock leaf fix repeated what the tree stage already does: the copied SRAM leaf already goes to the pin's centre, ``u_bank_0``'s ``A_BIST_CLK`` is mid-channel about 350 um from either mouth, and no cell but a tie may stay in a channel, so legalization takes it to a mouth, east or west almost equally (the 340 um move of revision 1).
     - low
     - The copy goes to the channel end nearer the tree, ranked by the distance to the first tree buffer with room, on a legal site, FIRM through legalization (flow/lanes4/clock.tcl).
     - The clock report on the derivative's tree stage: core_clk skew 0.992 ns at slow with placement estimates against 1.268 ns for revision 1's tree stage, the latest sinks crossbar ``bank_address`` registers at 3.197 ns where revision 1's was ``u_bank_0``'s ``A_BIST_CLK`` at 3.599 ns (runs/lanes4_trial.rst). Routed, on the first full pass's final database, the spread is 0.872 ns against revision 1's 0.737 ns: no SRAM pin is among the latest sinks, and the tail is now a BIST collar branch (``u_collar_bank_3`` ``read_word``), still to be read. The tree stage now moves registers off copied leaf paths to a nearer leaf of their own tree and removes empty clock buffers (flow/lanes4/clock.tcl); in the release 1.4 run the routed spread was 0.672 ns at slow and 0.351 ns at fast, with no collar register among the latest sinks (runs/lanes4_closure.rst). The delivered database, release 1.7's, misses the plan's target of 0.737 ns at slow; its routed spread, its latest sinks and what of its branch was traced are given once, in the plan's "Four-lane derivative", Clock paragraph (scripts/clock_report, runs/release_1_7.rst).

Results so far
--------------

- ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of the bank clear handshake and ping marks: all twelve bench runs pass, coverage is 99.2% of lines and 98.7% of branches, and 17 of 20 control mutants are caught. 25 of 30 mutants are caught, one under the locked minimum of 26, so the mutants check fails and stands in signoff/pending with the five survivors and why no test was found for them. FIGURE snapshot_cycles is 10,916 with three lanes (32,748 against 32,768) and bist_cycles 7,702.
- DR-1 at placement: runs/dr1_bist_timing.rst (worst setup +1.05 ns, hold +1.83 ns at the fast corner, ideal clocks).
- DR-9: runs/lanes.rst.
- The whole ``signoff run`` on the routed chip (runs/signoff_second.rst) covers the timing items of DR-1, DR-3, DR-6, DR-7, DR-15 and DR-18: setup is met in func, bist, shift and capture at every corner, and the port budgets pass the sdc check. Hold in shift and capture misses by 0.551 ns on one path (scan_in[2] to a stave flop's scan input), and ``spi_miso``'s tri-state pad sees 10.25 pF against its 10 pF tables; both stand in signoff/pending.
- Release 1.3 (runs/release_1_3.rst) covers DR-19 to DR-23 on the ECO's database: chains of 1,024 to 1,030 flops (0.59%) with the flush passing, slack 78 of 78 and antennas clean after the post-route round, the stricter deck at 200.7 on both GDS files, and all twelve bench runs passing on the patched RTL.
- The four-lane derivative's trial and first full pass (runs/lanes4_trial.rst) first covered DR-24 to DR-28; the whole sign-off run of the first pass failed on the accepted electrical and top-layer items, one output hold 1 ps short and one port skew 10 ps over, with the mutants open.
- Release 1.4 (runs/release_1_4.rst, runs/lanes4_closure.rst) answers DR-24 to DR-28 on the derivative's final database: SIGNOFF OPEN on only the three rows shared with revisions 1 and 2, every beam output at least +0.208 ns of hold at fast, port skew 1.0173 ns in shift and capture, core_clk spread 0.672 ns at slow, own checks 5 of 5, and the base's final DEF byte for byte release 1.2's.
- DR-11 at the full input rate: the correlator was run at unit level at 3, 4, 5 and 6 lanes against the model's arithmetic during design, but that unit bench is not part of the project, because the project's bench drives the chip only at its pins with the chip's own lane count.
