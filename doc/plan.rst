Chaffinch-SAB plan
==================

Chaffinch-SAB is the receive beamformer of a multibeam survey sonar. It takes four subbands of 64 staves from the front end on the stave port, forms 128 beams per snapshot with a split-aperture correlator, and sends amplitude, phase and coherence for each beam to the host on the beam port. The chip is built flat in IHP SG13G2 as the level ``chaffinch``, with a 72-pad ring, eleven SRAMs and about 32,000 placed cells, and runs its core at 115 MHz. What the pins and registers show is in doc/interface.rst; this note is the specification of the inside.

We keep one flat level. The one-cycle crossbar paths run from the bank column to every lane, so a lane partition would split the tightest budget of the chip across two levels, and 32,000 cells fit one flat run of a few hours.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``stave_rx``
     - stave
     - pad capture, I/Q pairing, bank request and clear, snapshot numbers, ping marks, BIST stop
   * - ``stave_bank`` x8
     - stave (A), core (B)
     - wrapper of one 256x32 two-port bank memory
   * - ``stave_xbar``
     - core
     - bank address rotation, bank address and data registers, data rotation
   * - ``beam_sequencer``
     - core
     - slot table, window check, pair stream, beam table prefetch, lane start, bank grant, ping loads and count, clears
   * - ``beam_lane`` x LANES
     - core
     - phase and delay accumulators, sine table, complex multiply, subaperture sums
   * - ``beam_table``
     - core
     - wrapper of the 512x32 memory, prefetch and SPI arbitration, clear
   * - ``correlator``
     - core
     - cross-product and powers, average in the 512x64 memory, coherence, beam word
   * - ``result_buffer``
     - core
     - wrapper of the 256x32 two-port memory, two snapshot halves
   * - ``beam_tx``
     - core, beam
     - result reads, byte serializer and output registers, frame timing
   * - ``spi_slave``
     - spi
     - mode 0 shift logic, request toggles, read data load
   * - ``csr``
     - core
     - register file, counters, beam table window, soft resets
   * - ``mbist_ctrl``
     - core
     - BIST handshake, March C- sequencer, fail registers, cycle count
   * - ``mbist_collar`` x11
     - core
     - one register stage of BIST address, data and compare at each macro
   * - ``clock_reset``
     - all
     - divider, test clock muxes, reset synchronizers

``LANES`` (3 to 6) is the sizing parameter of ``chaffinch_core``. Synthesis wrappers hide every SRAM, clock gate, clock mux and synchronizer, so that the flow finds them by module and cell name.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``u_bank_0`` .. ``u_bank_7``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, stave clock
     - read, core clock
   * - ``u_beam_table``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - core clock
     -
   * - ``u_corr_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - core clock
     -
   * - ``u_result_buf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, core clock
     - read, core clock

Bank *b* holds staves 8b to 8b+7. Its word address is ``{slot[2:0], stave[2:0], subband[1:0]}`` and its word is ``{8'b0, Q[11:0], I[11:0]}``. The beam table and the correlator memory are addressed by the pair number *p* = 4 x beam + subband. The correlator word is ``{cross_re, cross_im, power_a, power_b}``, 16 bits each, most significant first. The result buffer's address is ``{half, beam[6:0]}``, where ``half`` is the parity of the processed-snapshot count.

The kit's Liberty times A_DOUT only from A_CLK and B_DOUT only from B_CLK. Every read that BIST checks is therefore made through a port whose functional clock is the core clock: the banks and the result buffer are written through port A and read through port B. Every BIST clock pin is on the core clock, and A_DLY and B_DLY are tied to 1.

Slots and snapshot numbers
--------------------------

The banks hold eight slots of one snapshot each. Snapshot numbers are 8 bits and wrap; snapshot *m* always goes to slot *m* mod 8. The coarse delay of a stave ranges over 0 to 5 snapshots, so snapshot *n* is processed from the window of slots *n*-5 to *n*. While *n* is processed, slot *n*+1 can be written, and slot *n*+2 is spare for one early arrival.

The two sides keep their own state and exchange two kinds of message, each a held register qualified by a toggle that crosses through a synchronizer, and one pair of levels for the bank clear (see "Clears"):

- Arrival (stave to core): ``{kind, number, mark}``, with kind *written*, *dropped*, *frame error* or *restart*. The stave side sends one per complete snapshot, one per abandoned frame, and a restart after each clear. ``mark`` is set on a written snapshot that loads after a ping (see "Processing schedule"). The register's reset value is *restart*, so a toggle seen during a stave reset reads as a restart, which is harmless because restarts repeat safely.
- Release (core to stave): ``{valid, release}``, where ``release`` is the lowest snapshot number that the core may still read. The core sends its release number whenever the mailbox is free, changed or not, so that a message the stave side drops while it restarts is replaced within one round trip. The stave side thus sees an older, lower value, which protects more than needed and never less.

The stave side writes arrival *m* only if release is invalid or (*m* - release) mod 256 < 8; otherwise it drops it. It stops advancing its number while (*m* - release) mod 256 reaches 128, so that the modular compare stays unambiguous during a long stall of the core; drops are still counted.

The core keeps a tag per slot (number and valid). A *written* arrival sets the tag of its slot, a *dropped* one sets nothing, and each moves the latest arrival number. A *restart* sets slot *s* to snapshot *s* - 8 (the cleared banks stand for the eight snapshots before 0), sets the next snapshot to 0 and the latest arrival to none (255), takes snapshots already in flight out of the release number. The stave side ignores release messages from its reset until its restart is acknowledged, because earlier ones carry the old numbering. The core starts snapshot *n* when *n* has arrived and the tags of slots *n*-5 to *n* hold exactly those numbers; if *n* has arrived and the window is incomplete it skips *n*, counts it, and goes on with *n*+1. Release is the oldest snapshot in flight minus 5, or the next snapshot minus 5 when none is in flight. After a core reset every tag is invalid, release is invalid until the first arrival, and the first arrival's number becomes the next snapshot.

The sizes follow from this. With one snapshot in flight the window and the slot being written take seven slots, which leaves the spare. With LANES other than 4 two snapshots can be in flight; their windows span *n*-5 to *n*+1, and *n*+2 can still be written.

Processing schedule
-------------------

A snapshot is 512 (beam, subband) pairs of 64 staves, and the pairs of successive snapshots form one stream. The lanes run in lockstep passes of 64 cycles. At the start of a pass, lane *k* takes the stream's next pair after those of lanes 0 to *k*-1. With four lanes, lane *k* processes subband *k* of one beam in each pass, and a snapshot takes exactly 128 passes, 8,192 cycles. With 3, 5 or 6 lanes the last pass of a snapshot is partial, and its idle lanes take the next snapshot's first pairs if that snapshot's window is already complete at the pass start; otherwise they idle. A snapshot then takes 32,768/LANES cycles on average.

In cycle *t* of a pass (0 to 63), lane *k* reads stave (8k + t) mod 64 from bank (k + t div 8) mod 8. No two lanes read one bank in the same cycle for any LANES up to 8. The accumulators follow the same order: at *t* = 0 the phase accumulator loads 8k x phase_step and the delay accumulator loads delay_base + 8k x delay_step; at *t* = 64 - 8k (lane *k* > 0), where the stave index wraps to 0, they reload 0 and delay_base. Each cycle they add their step.

The read path from lane address to lane operand takes exactly four core cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed at
   * - t
     - lane address (slot, stave, subband)
     - lane
   * - t+1
     - bank address, after the address rotation
     - bank channel
   * - t+2
     - SRAM address capture
     - macro
   * - t+3
     - bank data, at the DOUT pins
     - bank channel
   * - t+4
     - lane operand, after the 8:1 data rotation
     - lane

The sine and cosine lookups run beside this path and are delayed to meet the operand. The beam table entry of each lane's pair is fetched during the previous pass, so that it is ready at *t* = 0.

A ping restarts the averages with the first snapshot whose frame starts after it, so that no echo of the previous ping is blended into the new one. ``ping_trigger`` is synchronized into the stave domain, and the stave side marks the first frame that starts after the synchronized edge. A frame whose first word is sampled up to 40 ns after the rising edge at the pin is therefore unmarked, one sampled more than 60 ns after it is marked, and one in between can be either. The mark goes with the snapshot's *written* arrival, and the core keeps it in the slot's tag. When the snapshot starts, its stream carries the load flag to all 512 pairs, and the correlator writes the products instead of blending them.

- A marked frame that is dropped, abandoned by an early frame or cut by a stave reset leaves the mark pending, and the next frame to start is marked. So does a marked arrival that a stave reset or the BIST stop removes before the core has acknowledged it. The pending mark and its synchronizer are reset by ``rst_n`` alone.
- A ping during the marked frame marks the next frame as well. Several pings before a marked frame starts count once.
- The core passes the load on to the next snapshot that starts when the marked snapshot is skipped, or when its slot is emptied for a bank clear or a restart.
- A core reset forgets the marks that the core holds. A marked arrival sent while the core is held in reset is dropped by the core's mailbox alignment, while one still waiting for the mailbox is delivered after the reset, so whether such a mark survives is left free.

The core's own synchronizer of ``ping_trigger`` only counts edges for ``PING_COUNT``.

Arithmetic
----------

Every value below is an integer, and every shift of a signed value is arithmetic (``>>>``, rounding toward minus infinity). The reference model (model/) computes exactly this.

Lane, for pair (beam, subband *u*) of snapshot *n*, with entry fields ``phase_step``, ``delay_step`` (signed) and ``delay_base``:

- Stave *s* has phase θ\ :sub:`s` = (s x phase_step) mod 4096 and delay D\ :sub:`s` = delay_base + s x delay_step. Its coarse delay is c\ :sub:`s` = D\ :sub:`s` div 128 (floor), limited to 0 to 5.
- Its sample is the bank word of stave *s*, subband *u*, in slot (*n* - c\ :sub:`s`) mod 8: I = word[11:0], Q = word[23:12], both signed.
- The sine table holds S[i] = round(1023 x sin(2π(i + 0.5)/1024)) for i = 0 to 255 (S[0] = 3, S[255] = 1023). With q = θ\ :sub:`s` >> 2, quadrant h = q[9:8] and i = q[7:0], sin = S[i], S[255-i], -S[i], -S[255-i] for h = 0, 1, 2, 3. The cosine is the sine of quadrant (h + 1) mod 4 with the same i.
- y\ :sub:`re` = (I x cos + Q x sin) >>> 10 and y\ :sub:`im` = (Q x cos - I x sin) >>> 10, each within 14 bits.
- A = sum of y over staves 0 to 39, B = sum over staves 24 to 63 (the two subapertures), exact in 20 bits.
- The lane's result is a = A >>> 3 and b = B >>> 3, each part 16 bits signed.

Correlator, for each pair in stream order:

- x\ :sub:`cr` = (a\ :sub:`re` b\ :sub:`re` + a\ :sub:`im` b\ :sub:`im`) >>> 15, x\ :sub:`ci` = (a\ :sub:`im` b\ :sub:`re` - a\ :sub:`re` b\ :sub:`im`) >>> 15, x\ :sub:`pa` = (a\ :sub:`re`\ :sup:`2` + a\ :sub:`im`\ :sup:`2`) >> 15, x\ :sub:`pb` = (b\ :sub:`re`\ :sup:`2` + b\ :sub:`im`\ :sup:`2`) >> 15, each within 16 bits signed.
- Each term's average *m* is read from the correlator memory and written back as m + ((x - m) >>> average_shift), or as x in a snapshot that loads after a ping (see "Processing schedule"). The result stays between *m* and *x*, so it fits 16 bits. ``average_shift`` is sampled at the snapshot start.
- c2 = m\ :sub:`cr`\ :sup:`2` + m\ :sub:`ci`\ :sup:`2` and pp = m\ :sub:`pa` x m\ :sub:`pb`, from the new averages. The subband's coherence is g = 0 if pp = 0, 255 if c2 ≥ pp, and otherwise floor(256 x c2 / pp).
- Over the four subbands of a beam: S\ :sub:`re` = sum of g x m\ :sub:`cr`, S\ :sub:`im` = sum of g x m\ :sub:`ci`, P = sum of (m\ :sub:`pa` + m\ :sub:`pb`), G = sum of g.
- The beam word carries amplitude = floor(sqrt(256 x P)), coherence = G >> 2, and the phase of S from the vectoring CORDIC below.

The CORDIC starts from X = S\ :sub:`re`, Y = S\ :sub:`im`, Z = 0, or from X = -S\ :sub:`re`, Y = -S\ :sub:`im`, Z = 32768 when S\ :sub:`re` < 0. For i = 0 to 13 it sets, when Y ≥ 0, X, Y, Z to X + (Y >>> i), Y - (X >>> i), Z + T[i], and otherwise to X - (Y >>> i), Y + (X >>> i), Z - T[i], all from the old values. T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (round(65536 atan(2\ :sup:`-i`)/2π)), and Z is 16 bits modulo 65536. The phase is ((Z + 32) mod 65536) >> 6. Note that S = 0 takes the Y ≥ 0 branch at every step, so a beam whose four coherences are 0 reads phase 284, not 0.

A pair needs 13 products: four for the cross term, four for the powers, two for c2, one for pp and two for the weighted sum. Two 16x16 multipliers share them as 8 and 5, so the correlator accepts one pair every 8 cycles, within the 10 cycles that six lanes need (64/6 = 10.7) and the 16 that four lanes need. The division (8 quotient bits) is sequential and runs once per pair within its 8 cycles. The square root and the CORDIC are sequential too, one step a cycle, and run once per beam, which leaves 32 cycles or more per beam. Lane results are held for a whole pass, so the correlator can take them in turn.

Beam output
-----------

The correlator writes each beam word to the result buffer half of its snapshot. When a snapshot's 128 words are written, ``beam_tx`` reads them in beam order on the core clock and moves each word to the beam clock domain, where four bytes leave on four cycles of ``beam_div_clk``. A frame takes 1,024 core cycles, well inside one snapshot period, so a half is always sent before the correlator writes it again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Source
     - Period
     - Loads
   * - ``core_clk``
     - pad ``core_clk``
     - 8.695 ns (func, bist), 40 ns (shift)
     - core logic, bank read ports, every BIST clock pin
   * - ``stave_clk``
     - pad ``stave_clk``
     - 20 ns
     - ``stave_rx``, bank write ports
   * - ``spi_clk``
     - pad ``spi_sck``
     - 100 ns
     - ``spi_slave``
   * - ``spi_select``
     - falling edge of pad ``spi_cs_n``, on a multiplexer output
     - 100 ns
     - ``spi_armed``
   * - ``beam_div_clk``
     - core_clk / 2, on a gate after the divider register
     - 17.39 ns
     - ``beam_tx`` serializer and output registers
   * - ``beam_fwd_clk``
     - generated on output ``beam_clk``
     - 17.39 ns
     - the host

Core, stave and SPI clocks are mutually asynchronous. The beam clock is synchronous to the core clock. In test mode the test clock muxes put ``core_clk`` on every domain.

``rst_n`` is asserted asynchronously and released through one synchronizer per domain for the core, the stave and the beam clocks, and through a second one on the stave clock for the pending ping mark. The soft resets act on clock edges. The core soft reset bit is a core register and gates the datapath reset directly, and the beam side of ``beam_tx`` takes it as a synchronous clear, so the beam outputs change only on rising edges of ``beam_clk`` and both sides leave the reset within one beam cycle. The stave soft reset crosses to the stave clock through a two-flop synchronizer and clears the stave side synchronously, so the bank write registers change only on stave clock edges, where their paths to the banks are timed. The SPI shift logic has no synchronizer, because SCK runs only during a transfer. It is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and after ``rst_n`` only the falling edge of ``spi_cs_n`` releases it: ``spi_armed``, cleared by ``rst_n`` and clocked by that edge (clock ``spi_select``, ``core_clk`` in test mode), keeps a transfer that was under way when ``rst_n`` rose in reset to its end, and the release always comes half an SCK period before the first rising edge. In test mode every synchronizer is bypassed so that ``rst_n`` drives each reset directly, and both soft reset bits, being scan flops, are masked wherever they are used. Revision 1 releases the SPI logic with ``rst_n`` itself and asserts both soft resets asynchronously; fixes/rtl.patch gives revision 2 and the four-lane part the behaviour above.

Clears
------

Every memory is written before it is read.

- Stave side, after its reset and after BIST: once the core grants the banks, all eight banks are cleared at once, one address per stave cycle (256 cycles), then the restart message goes to the core.
- Core datapath, after its reset and after BIST: the correlator memory is cleared (512 cycles) before processing starts.
- Beam table, after ``rst_n`` and after BIST: cleared in the same 512 cycles. The core soft reset leaves it alone.
- The snapshot that carries a ping mark loads the new products into the correlator memory instead of blending them.

A stave reset can come while the lanes read a snapshot, so the stave side clears the banks only after a request and grant handshake with the core. Both signals are levels from a register, each crossing through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Reset value
     - High
   * - ``bank_request``
     - ``stave_rx``
     - 1
     - from the stave reset or the BIST stop until the core has acknowledged the restart after the clear
   * - ``bank_grant``
     - ``beam_sequencer``
     - 1
     - from the first cycle with the request seen and nothing in flight until the request is seen low

The handshake runs in this order:

1. The stave side raises ``bank_request`` when its reset starts or when it stops for BIST, and frames are ignored from then on.
2. The sequencer sees the request two to three core cycles later. From then on it starts and skips no snapshot. A snapshot that started before, including one whose first pairs went to idle lanes of a partial pass, finishes normally.
3. With nothing in flight (the stream empty, no pass planned or running, and the last lane results taken at cycle 16 of the following pass), the sequencer marks every slot tag invalid, passes on any mark of a snapshot not yet started, and raises ``bank_grant``. Arrived snapshots that have not started are thereby discarded, without being counted as skips.
4. The stave side sees the grant, clears the banks and sends its restart. The core takes the restart as usual.
5. Once the restart is acknowledged, the stave side drops the request, and the sequencer drops the grant when it sees that. Snapshot 0 of the new numbering can start from then on.

A core in reset has nothing in flight, so the grant resets high and the stave side can clear at once. A second stave reset during the wait or the clear keeps the request high, and since the grant is high or still to come, the clear restarts from address 0. The grant synchronizer of the stave side is held in reset with the rest of that side, and a soft reset lasts at least one SPI transfer (4.8 us), so the stave side never takes a grant that is left over from the previous handshake. After BIST the grant is already high, because the request stayed high through the stop.

The wait adds at most one snapshot's processing time, plus one pass of 64 cycles for a snapshot that started within the request's synchronizer delay. With three lanes that is about 11,000 core cycles.

Memory BIST
-----------

One controller runs March C- (⇑w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇑r0: 10 operations a word) on all eleven macros through their BIST ports. The nine 256-word two-port macros run together, written through port A and read through port B (2,560 cycles); then the two 512-word macros run together (5,120 cycles). A collar beside each macro holds one register stage of address, data and control, registers the macro's read data and compares it. The controller reaches each collar through one register stage, so reads are checked three cycles after they are issued.

BIST is entered and left by handshake, because the macros allow no access in the cycle before and after a BIST enable changes. The request is synchronized into the stave domain; ``stave_rx`` stops at a snapshot boundary with A_MEN low and acknowledges through a synchronizer; the sequencer finishes the snapshot in flight, the correlator and ``beam_tx`` finish, and B_MEN and the core memories' enables stay low. Only then do the BIST enables rise, two idle cycles later. Leaving reverses the order: the enables fall, two idle cycles pass, and the request is withdrawn, after which both sides clear their memories. Assertions in the memory wrappers check in simulation that every functional enable is low in the cycle before, the cycle of and the cycle after a change of a BIST enable, sampled on the clock of its port.

Started on an idle chip, a run takes the 7,680 March cycles and at most 80 more for the pipeline and the handshake. The wait for the snapshot in flight adds at most one snapshot's processing time. Both are within the limit of 40,000.

Functional address, write-data and read-data pins carry no added logic: the macros' own BIST multiplexers select the BIST ports, and the collars tap only the DOUT of a core-clock port.

Floorplan
---------

The data flow runs from left to right, as the pads do: stave pads on the left, beam pads on the right, SPI and resets on top, clock and test pins at the bottom.

- The eight banks stand in a column on the left as four mirrored pairs (R0 puts the pins at the bottom, MX at the top). Each pair's pin edges face a shared channel of at least 80 um, and pinless edges are at least 40 um apart. Each pin edge lies 0.4 to 2 um past a boundary of the global router's 7.2 um tiles, so that the tile beside the pins is channel and not macro; on the row grid this sets the channels at 112.5 um. The column is about 1.75 mm tall and 0.70 mm wide.
- The macros block Metal1 to Metal4 over their whole area and leave only Metal5, which runs across. No wire can cross a bank from top to bottom, so every net that reaches into a channel enters through one of its two mouths.
- A strip of 80 um between the core's left edge and the column holds the stave capture registers and carries the vertical write bus to the left mouths.
- The channels hold only the banks' tie cells. The address, write and data registers and the BIST collars stand outside the mouths, the write side on the left and the crossbar on the right, and the lanes stand in the centre beside the crossbar. Where a net joins a channel to anything outside it, a buffer just outside the mouth drives the channel's pins on a net of their own, and buffers that repair or the tree builder leave inside a channel are moved to its mouth (flow/bank_fanout.tcl, after each repair).
- The correlator memory (top right, pins down) and the result buffer (bottom right, pins up) face the correlator logic. The beam table stands in the right column between them, pins down.
- Soft placement blockages cover the channels and hard ones the pinless gaps, so that global placement puts no logic there.
- The floorplan script finds macros and pads by query and computes every position from the core size.
- The core supply ring is a 10 um VDD ring and a 10 um VSS ring on TopMetal1 (left and right sides) and TopMetal2 (top and bottom), 5 um outside the core, with 4 um stripes on both layers at a 75.6 um pitch. In revision 2 and the four-lane part the two rings are 5.0 um apart, as the kit's recommended rule TM2.bR asks of TopMetal2 lines beside one wider than 5.0 um over a run of more than 50 um; revision 1 and ECO 1 keep 3 um, which breaks it (flow/setup.tcl, ``pdn_ring_spacing``).

The macros take 1.096 mm\ :sup:`2` (nine of 702.83 x 136.97 um, one of 416.64 x 191.34 um, one of 784.48 x 191.34 um). The core outline is frozen at RTL freeze from the first routed pass, whose cells took 0.601 mm\ :sup:`2` at global route: at 52% utilization with the SRAMs the core is 1806.72 x 1806.84 um (site and row grid). The pad ring, bond pads and seal ring add 361.6 um a side, so the die is 2,530 x 2,530 um (6,400,900 um\ :sup:`2`); 18 pads of 80 um fit a side with about 110 um pitch.

RTL freeze
----------

The RTL is frozen at the commit that added the bank clear handshake, the ping marks and the tri-state ``spi_miso`` (a91c0fb). A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Timing budgets
--------------

- Crossbar paths: about 0.45 ns clock to output, 0.9 ns of rotation multiplexer, up to 1.8 mm of buffered wire (0.7 ns), setup, 0.26 ns uncertainty and 5% OCV come to about 2.6 ns of the 8.695 ns period.
- SRAM read: clock to DOUT is 5.6 ns (256x32) and 6.7 ns (512-word macros) at the slow corner at 64 fF. A bank's DOUT runs along its channel (up to 0.7 mm) to one buffer at the mouth and on to its register there.
- SRAM inputs need 0.70 to 0.98 ns of hold at the slow corner against about 0.35 ns of register clock to output. The SRAM clock pins are balanced with their registers, and hold repair adds a delay cell on each of about 800 SRAM input nets, at the channel mouths.
- Stave inputs: 13.0 ns of the 20 ns period is off chip, which leaves about 6.7 ns after uncertainty for pad and capture; the capture registers sit beside the stave pads on a short branch of the stave tree, so that the 2.0 ns hold is met without a long insertion.
- Beam outputs: the pad takes about 4.3 ns into 10 pF at the slow corner against 9.6 ns of room (17.39 - 7.8). The data trail the forwarded clock by at least 0.5 ns at the pads for the host's hold.
- SPI: inputs and output have 40% of 100 ns each; ``spi_miso`` is launched on the falling edge.

Scan
----

Every flip-flop is a scan flop, in four chains balanced within 1%, stitched by placement after global placement, from ``scan_in`` to ``scan_out`` on the bottom edge. A lockup latch (sg13g2_dllrq_1) sits wherever a chain passes from one clock tree to another. No chain ends on a synchronizer's first stage. Clock gates are sg13g2_slgcp_1 with the scan enable on SCE. ``scan_out`` is gated by ``test_mode``.

Cell budget
-----------

Placement adds about 3,500 cells to the synthesized count: clock, reset and scan-enable trees under the kit's fanout limit of 8, hold delay cells at the SRAM input nets, and ties. ``LANES`` is chosen after the first synthesis and placement so that the placed count comes nearest 32,000.

We synthesized and placed the whole chip at four and at three lanes with the same scripts (runs/lanes.rst). Cell counts leave out the buffers that ABC inserts and the flow removes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Added in placement
     - Placed cells
     - Worst setup slack after placement
   * - 4
     - 36,201
     - 6,039
     - 42,240
     - +1.045 ns
   * - 3
     - 29,773
     - 5,539
     - 35,312
     - +1.052 ns

A lane costs about 6,900 placed cells, about 2,400 more than first estimated, and the correlator about 9,400 cells against 5,000, because its two 16x16 multipliers and the CORDIC alone take 5,200. We therefore set ``LANES`` to 3, whose placed count lies 3,300 above 32,000 where four lanes lie 10,200 above. A snapshot then takes 32,768/3 = 10,923 cycles on average, which is 10.5k snapshots/s at 115 MHz. The front end must send no faster than that; faster snapshots are dropped or skipped and counted as the interface describes. Placement added more than the 3,500 cells of the first estimate, mostly repair buffers on the long crossbar and reset nets; the clock tree and hold repair come on top.

Four-lane derivative
--------------------

The derivative is revision 2 (``LOAD_FRAME``, ``ID`` 0xC5AB0002) with ``LANES`` = 4, for a front end that sends snapshots faster. Its function, register map, pads and pinout, clocks, modes and port budgets are revision 2's; ``STATUS[15:8]`` reads 4, which is how the host tells the parts apart. Where the figures differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes (revision 2)
     - Four lanes (derivative)
   * - Core cycles per snapshot
     - 32,768/3 on average, 10,916 measured by the bench
     - exactly 8,192 (128 passes of 64 cycles), measured by the bench
   * - Arrival limit at 115 MHz
     - one snapshot every 10,923 cycles, 10.5k snapshots/s
     - one snapshot every 8,192 cycles, 14.0k snapshots/s
   * - Synthesized cells, sign-off's logic count (buffers and ties aside) and its whole count
     - 30,040 and 39,026 (revision 1)
     - 36,553 and 47,583
   * - Core outline, 52% with the SRAMs
     - 1806.72 x 1806.84 um
     - 1871.04 x 1871.10 um
   * - Die
     - 2,530 x 2,530 um (6,400,900 um\ :sup:`2`)
     - 2,594 x 2,594 um (6,728,836 um\ :sup:`2`)
   * - Placed and routed cells, cell area
     - 41,100, 0.625 mm\ :sup:`2` (release 1.3)
     - 47,989, 0.714 mm\ :sup:`2` (first full pass)
   * - Power on the workload, typical corner
     - 35.97 mW (release 1.3)
     - 39.66 mW (first full pass)

The derivative's sources are a copy laid by make under build/lanes4/src: the frozen rtl/ with eco/rtl.patch, lanes4/lanes.patch (``LANES`` = 4) and lanes4/select.patch. No frozen file changes.

Crossbar select. The crossbar path budget of "Timing budgets" (2.6 ns) did not hold: in release 1.2 the worst path of the chip runs from the one 3-bit ``data_rotation`` register of ``u_stave_xbar`` through the 8:1 multiplexer of every lane to its operand registers, at +0.760 ns at the slow corner (about 7.6 ns used). At four lanes that register drives a third more multiplexer inputs across a taller lane stack, and the trial's global route read the path at +0.132 ns. The derivative therefore gives each lane its own 3-bit select register (lanes4/select.patch). Lane *k*'s register is loaded on the edge that loads the bank data register, from the rotation one stage earlier plus *k*, so the sum is formed a cycle early and no stage is added to the four-cycle read path; each register drives only its own lane's multiplexers, which lay up to 750 um from it on the first full pass. Lane *k* selects bank (*k* + rotation) mod 8 in the same cycle as before. Antenna and fanout repair put no load or buffer on the select nets. The tree stage's ``repair_design`` buffers them with its smallest cells, which made the path hang on wire estimates: on the first full pass the path that was worst at sign-off, +0.955 ns at slow, had +1.907 ns at global route (runs/lanes4_trial.rst, runs/lanes4_closure.rst). The derivative therefore sizes up every buffer and inverter on the select nets whose slew at slow is over 0.4 ns, after the tree stage's repair and again at global route (flow/lanes4/select.tcl). In the release 1.4 run the worst select path has +2.689 ns at the slow corner at global route and +2.335 ns at sign-off (scripts/select_report.tcl); the select nets' drivers cost the same at both, and the 0.35 ns between them lies in the lane's multiplexer gates after the select nets (runs/lanes4_closure.rst).

Floorplan. The banks, the crossbar, the lanes, the correlator memory, the beam table and the result buffer keep revision 1's arrangement, and the pad ring keeps its 72 pads in the same order on each edge, spread over the longer edges. The square core at 52% with the SRAMs is derived by the floorplan script from the four-lane netlist (its cell area after scan replacement, 587,554 um\ :sup:`2`, grown by revision 1's growth of 1.232 to the global route) and then frozen in the derivative's block setup, flow/lanes4/setup.tcl.

Clock. Each bank SRAM clock pin's copied leaf stands at the channel mouth nearer the tree, chosen by the distance from the mouth to the first tree buffer on the leaf's path with room for a load, and is fixed there through legalization (flow/lanes4/clock.tcl). After the base's leaf rule, every register that it put on a copied leaf path moves to the nearest leaf of its own tree with room when that leaf is nearer to it than the copy is to its parent, and clock buffers left without loads are removed; a copy 735 um from its parent had made ``u_collar_bank_3``'s read registers the core clock's routed tail on the first full pass. Every inverter that drives a tree root is sg13g2_inv_4, which brings the SPI output register ``output_shift[31]`` back into the shift-mode port window. Once the trees are placed, a clock gate left inside a bank channel moves with the root of its gated tree to the channel end nearer the buffer that drives the gate, so that the clock crosses the channel once. Revision 2 takes the same leaf rules, without the gate rule, through flow/rev2/setup.tcl. The target for the routed core clock spread is revision 1's 0.737 ns at slow. In the release 1.7 run it is 0.645 ns at slow and 0.314 ns at fast on revision 2, and 0.961 and 0.542 ns on the four-lane part, which misses it (scripts/clock_report, runs/release_1_7.rst). The four-lane part's latest sinks are the crossbar's ``bank_address[53]`` to ``[63]`` at 2.916 ns at slow. On the release 1.6 database, where they were also the tail, one level of the main tree stood at the east end of a bank channel between its parent and its child at the west end (runs/release_1_6.rst); the release 1.7 database's branch was not traced.

Beam port. The tree stage's delay-cell rounds at the beam pads stop at ``beam_hold_margin`` on the derivative. Revision 1's rounds read the slack with a wrong scale and stopped at zero, which the base keeps so that its database stays release 1.2's (``beam_slack_scale`` in flow/setup.tcl); on the derivative's first full pass that left ``beam_frame`` 1 ps short at fast. In the release 1.4 run every beam output has at least +0.208 ns of hold at fast (runs/lanes4_closure.rst).

Antennas. Antenna repair adds no load to a net that already drives 8, the kit's fanout limit, and none to the crossbar select nets (flow/lanes4/antenna.tcl). At global route a diode that would break that is taken out again, and the net is split so that the sinks it was to guard sit behind a buffer among them; after detailed routing a diode stays only where a net still breaks the rule, and such a net is reported. Every SRAM clock pin on a net wider than 60 um gets a diode beside it before the routes are planned, as the base gives every macro signal input, because the bank clock copies stand at the channel mouths.
