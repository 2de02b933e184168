First clock tree and routing pass (three lanes)
===============================================

The three-lane chip went through ``make cts`` and ``make global_route`` and then into detailed routing, with eight threads, in build/flow. Detailed routing did not converge and was stopped, so no final database, GDS or sign-off run exists yet.

Clock tree
----------

The tree builder had crashed in latency balancing on the beam_clk pad, so flow/cts.tcl now takes the 40 SRAM clock pins, the beam_clk pad and the beam clock divider off their nets, builds the register trees (clusters of 8, buffer distance 200 um), and hangs each SRAM clock pin on a copy of the nearest leaf buffer of its own tree, starting a level higher where the parent already drives 8 loads (54 buffers copied). The divider is clocked at the root of the core tree: on a leaf, the beam-domain registers sat 1.6 ns after the core registers and the core-to-beam word transfer missed hold by 2.35 ns. Hold on the beam pads is repaired by flow/beam_port.tcl with one corner loaded at a time, because with both corners in one session the forwarded clock's latency mixes them:

::

   (both corners, first CTS) beam_data[0] hold, fast: -6.15 ns,
   capture clock beam_fwd_clk with the slow corner's latency (5.13 ns pad)

The first CTS also missed setup on the scan path from ``scan_in[0]`` to a falling-edge SPI flop at the top of the die (-0.27 ns after a pad buffer); scan.tcl now starts every chain on core-clock flops near the scan_in pads.

Global route
------------

With the layer adjustments of flow/setup.tcl the global router never cleared its overflow in iteration, so flow/global_route.tcl runs three iterations with ``-allow_congestion``, then repair on the global routes and antenna repair:

::

   Layer    Resource  Demand  Usage   Max H / Max V / Total overflow
   Metal2     288609   71959  24.93%      0 /  1 /  232
   Metal3     519425  109778  21.13%      3 /  0 /   78
   Metal4     706022   73358  10.39%      1 /  2 / 2158
   Metal5     900236   53052   5.89%      4 /  1 /  595
   Total     2414292  308147  12.76%      8 /  4 / 3063

Setup before repair was -1.380 ns (crossbar data rotation into the lane operand, small gates driving 0.13 to 0.24 pF of wire); repair added 95 buffers and 86 hold buffers and left no setup violation. Antenna repair placed 119 diodes (106 violations to 0).

Detailed route
--------------

::

   iteration   0        1       2       3       4       5      (5, 80%)
   markers     18,832   7,224   7,237   5,150   4,948   4,806  4,625

Of the 4,806 markers after the fifth iteration, 4,328 involve VDD or VSS, almost all Metal4 shorts (3,896 shorts and 601 spacing on Metal4), over banks 3 to 6:

::

   Short  net:VSS net:u_core/u_stave_xbar/address_next[53]
          (509.18, 1423.66) - (509.39, 1423.95) on Metal4   (inside u_bank_5)

Diagnosis: the SRAMs' supply pins stand upright on Metal4, with the macro grid's Metal5 stripes and vias on them, but the macro obstruction leaves Metal4 tracks between them. The global router counts those tracks and plans vertical wiring between the bank channels straight across the macros, which is also where its Metal4 overflow lies; the detailed router then meets the supply pins and via stacks.

Three changes were then judged at global route, each from the same CTS database unless stated:

- A region adjustment of 1.0 on Metal4 over every macro, and then a Metal4 obstruction over every macro: both gave resources and overflow identical to the table above. The global router already gives the macros' Metal4 no capacity, so the Metal4 shorts come from the detailed router leaving its guides, not from the plan. Both changes were withdrawn.
- The congestion report puts most overflowing gcells (capacity 0, usage 1) at y 1,000 to 1,200 um across the bank column, in the narrow gaps between bank pairs. Widening the pinless gaps from 20 to 40 um (flow/setup.tcl, floorplan onwards) lowered the overflow from 3,063 to 2,437 (Metal2 408, Metal3 65, Metal4 1,642, Metal5 322), with setup at -1.246 ns and hold at -0.391 ns before repair. The change is kept; the remaining overflow still sits at y 1,000 to 1,200 um and needs its cause found (the nets crossing the column there, and whether they should leave through the channels' mouths) before detailed routing is started again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (worst)
     - Hold (worst)
     - Overflow or markers
     - Utilization
     - Time
   * - place
     - 35,274
     - +1.057 ns (ideal clocks)
     - 
     - 
     - 51.7%
     - 187 s
   * - cts
     - 37,300
     - +0.876 ns slow, +3.143 ns fast
     - +0.052 ns slow, +0.018 ns fast
     - 
     - 53.1%
     - 155 s
   * - global route
     - 37,659
     - +0.143 ns after repair
     - at the 0.05 ns margin
     - 3,063 overflow
     - 53.3%
     - about 6 min
   * - detailed route
     - 
     - 
     - 
     - 4,625 markers, stopped
     - 
     - 35 min

Not run: final extraction, GDS, seal ring and fill on a routed chip (the GDS, seal ring, fill and picture steps of flow/stream.py ran once on a placed database), and sign-off.
