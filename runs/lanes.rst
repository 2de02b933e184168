Trial synthesis and placement, four and three lanes
===================================================

Both runs took the full RTL through ``make place`` with eight threads: Yosys synthesis with clock gates in the lanes, correlator, BIST and beam port, the pad ring and macro placement of flow/floorplan.tcl, the power grid, scan replacement and chain stitching after global placement, timing-driven global placement, repair_design and detailed placement. Timing is func mode at the slow corner with ideal clocks, 5% derates and 0.26 ns of uncertainty, from flow/place.tcl's report. The four-lane run is the first full run of the chip; the three-lane run differs only in the default of ``LANES`` in ``chaffinch_core``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized (ABC buffers removed)
     - Added by placement
     - Placed
     - Cell area
     - Utilization with SRAMs
     - WNS
     - TNS
   * - 4
     - 46,911 (36,201)
     - 6,039
     - 42,240
     - 0.625 mm2
     - 51.5%
     - +1.045 ns
     - 0
   * - 3
     - 38,614 (29,773)
     - 5,539
     - 35,312
     - 0.537 mm2
     - 51.6%
     - +1.052 ns
     - 0

The core was sized by the floorplan script at 52% with a growth allowance of 1.10 for the trees and hold cells to come: 1826 x 1830 um in the four-lane run, in a die of 2553 um.

Diagnosis
---------

ABC's buffering (``buffer -c``) put in about 10,700 buffers (four lanes), which the flow removes before placement; repair_design then buffers the nets that need it. The worst paths at placement are reset recovery paths from the datapath reset synchronizer, which fans out to about 4,000 flops through a chain of placement buffers (5.55 ns arrival, +2.55 ns slack), and the correlator's multiplier stages. No register-to-register path is within 1 ns of the period.

A lane costs about 6,900 placed cells, and the correlator about 9,400 synthesized cells against the plan's 5,000.

Decision
--------

``LANES`` is 3: 35,312 placed cells lie 3,300 above the estimate of 32,000, where four lanes lie 10,200 above. Timing does not decide between them. The bench's workload at three lanes measures 10,916 cycles between frames (x 3 = 32,748, within the locked 32,768).

Not checked here
----------------

Clock tree, hold, routing and parasitics. The placement slack is with ideal clocks, and the flow notes that setup reads about 0.6 ns worse at global route on this kit.
