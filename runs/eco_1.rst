ECO 1: LOAD_FRAME on the release 1.2 database
=============================================

Revision 2 of the chip adds ``LOAD_FRAME`` at 0x000B and reads 0xC5AB0002 from ``ID`` (doc/interface.rst). It is made as a functional ECO on the routed release 1.2 database, so that the frozen RTL, bench and flow scripts still rebuild release 1.2 unchanged. This note covers how the ECO is built and what the development builds showed; the release figures are in runs/release_1_3.rst.

The change
----------

The load flag already travels from the sequencer's start decision through the lanes, where it restarts the averages. The ECO keeps a copy of it for each result buffer half and carries it with the frame to the sent pulse:

- ``beam_sequencer``: ``half_load[1:0]``, the load of the snapshot last started on each half, copied from the stream registers. The half is next overwritten when the snapshot after next starts, and the next snapshot's stream alone takes 512 pairs over the lanes, so the half's results are complete long before.
- ``beam_tx``, core side: ``queued_load`` beside ``queued_half``, ``frame_load`` taken at the frame start, and ``sent_load`` with ``sent``, since the next frame can start in the cycle that ends this one.
- ``csr``: ``load_frame_number`` and ``load_frame_count``, written in the cycle in which ``SNAPSHOT_COUNT`` counts the frame, and reset with the counters by ``datapath_reset_n``. The read multiplexer gains address 0x000B and the new ``ID`` revision.

That is 37 flip-flops. Nothing is added on the beam clock side and no new crossing is made.

How it is built
---------------

============================  ===========================================================================
Step                          Files and make target
============================  ===========================================================================
Patched copy                  eco/rtl.patch and eco/tb.patch on a copy of rtl/ and tb/ in build/eco/src (``make eco-src``, laid anew each time)
Resynthesis                   eco/design.json through flow/synth.tcl into build/eco/flow/synth (``make eco-synth``): 4,112 flops against 4,075
Patch gates                   eco/load_frame_patch.v, the new logic between registers of the release, mapped alone by flow/eco_patch.tcl with the base library and cells to avoid (148 cells); flow/eco_patch_cells.py writes them as a Tcl list
ECO                           flow/eco.tcl with eco/load_frame.tcl on build/flow/final/chaffinch.odb (``make eco``)
Post-route round              the base flow's flow/extract.tcl and flow/post_route.tcl, fast, slow and guard sessions (``make eco-post_route``)
Final and GDS                 flow/final.tcl and flow/stream.py (``make eco-final``)
Sign-off                      signoff/chaffinch_eco1.toml and the own checks (``make signoff``, with the base)
============================  ===========================================================================

The ECO script finds everything by query. The new registers are those of the resynthesized netlist that the release lacks, and they take its names, so that equivalence matches them register by register. The patch reads the release's registers at their Q pins and the next state of ``snapshot_count`` and ``read_data`` at their D pins; every ``read_data`` D pin is moved onto the patch, which passes the released value through except for ``ID`` and ``LOAD_FRAME``. Two names come from synthesis rather than the RTL: the csr state is one-hot with EXECUTE in bit 2, and ``beam_tx``'s ``active`` was merged into ``beam_valid``, which has the same next state.

Each new flop is placed beside an anchor register, clocked from the nearest leaf of the core register tree that drives fewer than eight loads, and given the nearest datapath reset and scan enable nets with a free load within 150 um (else the nearest, whose fanout the repair round buffers). All cells of the release are locked while the new ones are legalized, nets whose pins changed lose their wires, and global and detailed routing run incrementally, with up to three antenna rounds.

Scan chains
-----------

No chain may exceed the shortest by more than 1% (about 10 flops), so the 37 flops go into all four chains, each group ahead of the nearest chain member whose scan input comes from a register on its own tree:

=================================  ======  =====  ====================================================  =============
Group                              Flops   Chain  Inserted before                                       Lockups
=================================  ======  =====  ====================================================  =============
``half_load``                      2       1      ``u_beam_sequencer/stream_shift[0]``, 7 um            none
``queued_load``, ``frame_load``,   3       0      ``u_beam_tx/state[1]``, 3 um                          none
``sent_load``
``load_frame_count[11:0]``         12      3      ``u_beam_tx/shift[9]`` (beam tree), 10 um             2
``load_frame_count[15:12]``        4       0      ``u_correlator/result_word[14]``, 18 um               none
``load_frame_number[10:0]``        11      2      ``u_spi_slave/request_address[9]`` (SPI tree), 109 um  2
``load_frame_number[15:11]``       5       1      ``u_csr/snapshot_count[14]``, 14 um                   none
=================================  ======  =====  ====================================================  =============

Chains 2 and 3 pass the csr and ``beam_tx`` only on their SPI and beam tree segments, so those two groups get a lockup latch at each change of tree, as the base stitching does. The chains go from 1,023, 1,017, 1,017 and 1,018 flops to 1,030, 1,024, 1,028 and 1,030 (0.59%). The ECO writes the chain report with the new lengths for the scan flush.

Development builds
------------------

The development builds started from the release 1.2 final database (build/flow, copied from the release run) in build/eco/flow and build/eco2/flow, with ``NUM_THREADS=8``.

- The ECO stage took 422 to 562 s: 37 flops, 148 gates, four lockup latches with their ties, 320 nets to route and one antenna round with 5 diodes (40,884 to 41,082 cells).
- The post-route round buffered the six reset and scan enable nets that the new flops had taken over eight loads (17 buffers) and added one hold buffer in the fast session, on the scan input of ``load_frame_count[12]`` (-0.002 ns before repair). It resized and moved nothing. The slow session found nothing to repair, and the guard round kept the database. Setup reads +0.760 ns at slow, as in release 1.2.
- Sign-off's logic checks on build/eco2/flow's final database (out build/signoff/eq_eco2): equivalence 6 of 6 against the resynthesized netlist and frozen 5 of 5, with 211 cells added, none removed, resized or moved, and 541 nets rerouted.
- The first full ``signoff run`` of the ECO configuration (on build/eco/flow) passed slack 78 of 78, clocks, sdc, constrained, placement, grid, lvs, power and ir, and the stricter antenna deck on its GDS passed at 200.7, the same hold cell as in release 1.2. Electrical failed on ``spi_miso``'s load, as in the base, and on a fanout of 9 at ``clkbuf_leaf_260_core_clk_core_regs``: the exit lockup latch of the count group took its clock from the last flop's leaf, which the flops had already filled to eight. The latches now take a clock net with a free load. That run's equivalence failed on the 32 csr registers because its reference netlist had been synthesized from a deliberately broken copy of the patched RTL, made while the bench was being checked against mutations; ``make eco-src`` now lays the copy anew on every call, so that an edited copy cannot reach synthesis.

CI on a broken patch
--------------------

CI's function step and four-state check run on the ECO's configuration. To see it fail, a clone was given tests/cases/eco_break_bench.sed, which leaves ``ID`` at revision 1 in eco/rtl.patch, and ``bash .ci/run`` was run with four threads and an empty HOME. It ended ``ci: 12 passed, 2 failed`` with exit 1::

   FAIL  bench        13 of 17 items passed, 148 s
           fail run/test=workload: BENCH FAIL, after: [23501.0 ns] ERROR ID (0x0000) reads 0xc5ab0001, expected 0xc5ab0002
   ...
   ### bench: FAILED (164 s)
   xcheck: 2666 samples, 1 with an unknown output, ID c5ab0001
   XCHECK FAIL
   ### xcheck: FAILED (1 s)
