Runs
====

One row per run that reached a stage of the flow. Timing is func mode at the slow corner, with 5% derates and 0.26 ns of setup uncertainty; placement figures use ideal clocks and estimated wires. Cells leave out pads, macros and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - trial, four lanes
     - 4
     - placement
     - +1.045
     - 0
     - not timed
     - not routed
     - not run
     - 42,240
     - 0.625
     - lanes.rst
   * - trial, three lanes
     - 3
     - placement
     - +1.052
     - 0
     - not timed
     - not routed
     - not run
     - 35,312
     - 0.537
     - lanes.rst
   * - first routing pass
     - 3
     - detailed route, stopped
     - +0.143 (global route)
     - 0
     - +0.018 (CTS, fast)
     - 3,063
     - 4,625 router markers
     - 37,659
     - 
     - route_first.rst
   * - pinless gaps 40 um
     - 3
     - global route
     - -1.246 (before repair)
     - 
     - -0.391 (before repair)
     - 2,437
     - not routed
     - 
     - 
     - route_first.rst
   * - channel blockages and mouth split, trial netlist
     - 3
     - global route
     - not read
     - 
     - not read
     - 584
     - not routed
     - 
     - 
     - route_channels.rst
   * - channels aligned to routing tiles, trial netlist
     - 3
     - detailed route
     - +0.123 (global route, before repair)
     - 0
     - -0.067 (global route, before repair)
     - 0
     - 0 router markers, 17 antenna nets
     - 38,792
     - 0.601
     - route_channels.rst
   * - first full build, frozen outline (2c53e81)
     - 3
     - GDS and whole sign-off
     - +0.495 (func, slow, signoff)
     - 0 in func
     - -0.010 (func, fast, signoff)
     - 0
     - 0 router markers; 20 DRC (metal density windows)
     - 39,210
     - 0.604
     - signoff_first.rst
   * - second full build (380513c and later)
     - 3
     - GDS and whole sign-off
     - met in every mode and corner
     - 0
     - -0.551 (shift and capture, slow); -0.022 (func, fast)
     - 0
     - 0 router markers; DRC in signoff_second.rst
     - 39,424
     - 0.611
     - signoff_second.rst
   * - development build (build/flow2): tree fixes, static scan inputs in the mission modes, post-route stage
     - 3
     - final, sign-off timing only
     - +0.917 (func, slow, signoff)
     - 0
     - +0.041 (fast, signoff)
     - 0
     - 0 router markers; density clean with gap fill on the second build's GDS
     - 39,563
     - 0.614
     - closure.rst
   * - release 1.0 (4fbb7bd, clean rebuild)
     - 3
     - GDS and whole sign-off
     - +0.931 (func, slow, signoff)
     - 0
     - +0.001 (beam output, fast); +0.051 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 39,484
     - 0.611
     - release_1_0.rst
   * - release 1.1 (4bb7f46, clean rebuild)
     - 3
     - GDS and whole sign-off
     - +0.930 (func, slow, signoff)
     - 0
     - +0.001 (beam output, fast); +0.051 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 39,496
     - 0.612
     - release_1_1.rst
   * - release 1.2 (6687e05, clean rebuild)
     - 3
     - GDS, whole sign-off and the own checks
     - +0.760 (func, slow, signoff)
     - 0
     - +0.024 (beam output, fast); +0.053 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill; stricter antenna deck worst 200.7
     - 40,884
     - 0.620
     - release_1_2.rst
   * - release 1.3, ECO 1 (0c06dd3, clean rebuild of the base and the ECO)
     - 3
     - ECO on the release 1.2 database, GDS, whole sign-off of both and the own checks
     - +0.760 (func, slow, signoff)
     - 0
     - +0.024 (beam output, fast); +0.053 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill; stricter antenna deck worst 200.7; 211 cells added, 541 nets rerouted
     - 41,100
     - 0.625
     - release_1_3.rst, eco_1.rst
   * - derivative trial, four lanes without the select patch (build/lanes4/trial)
     - 4
     - global route
     - +0.132 on core_clk, the crossbar select path (flow, slow); -0.147 on a beam_div_clk shift path
     - not read
     - not timed
     - 0
     - not routed
     - 47,075
     - 0.703
     - lanes4_trial.rst
   * - derivative first full pass (e7d695d, build/lanes4/flow)
     - 4
     - GDS with seal ring and fill, whole sign-off in four modes, own checks
     - +0.905 (func, slow, signoff); select path +0.955
     - 0
     - -0.001 (beam_frame trail, fast); +0.055 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 47,989
     - 0.714
     - lanes4_trial.rst
   * - release 1.4, four-lane derivative (2f5b866, clean rebuild from synthesis at 7 threads beside the base and the ECO)
     - 4
     - GDS with seal ring and fill, whole sign-off in four modes, own checks, stricter antenna deck, hand-off views and their model check
     - +0.898 (func, slow, signoff); select path +2.335 (+2.689 at global route)
     - 0
     - +0.039 (fast, inside the chip); beam outputs at least +0.208
     - 0
     - 0 router markers; DRC clean with seal ring and fill; stricter antenna deck no marker
     - 47,934
     - 0.712
     - release_1_4.rst, lanes4_closure.rst
   * - release 1.4, revisions 1 and 2 (2f5b866, clean rebuild of the base and the ECO at 8 threads)
     - 3
     - the same databases as releases 1.2 and 1.3 (final DEFs byte for byte), whole sign-off of both and the own checks
     - +0.760 (func, slow, signoff)
     - 0
     - +0.024 (beam output, fast); +0.053 inside the chip
     - 0
     - 0 router markers; DRC clean with seal ring and fill; stricter antenna deck worst 200.7 (ECO)
     - 41,100
     - 0.625
     - release_1_4.rst
   * - release 1.5, revision 2 with the fixes (built from synthesis at 8 threads in the working checkout, then the beam_hold ECO)
     - 3
     - GDS with seal ring and fill, whole sign-off in four modes, hand-off views and their model check
     - +0.595 (func, slow, signoff); +0.322 in capture (scan_en)
     - 0
     - +0.048 (lockup latch to a scan input, fast); beam outputs at least +0.066
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 40,983 (flow's count)
     - 0.622
     - fixes.rst
   * - release 1.5, four-lane derivative with the fixes (built from synthesis at 7 threads beside revision 2)
     - 4
     - GDS with seal ring and fill, whole sign-off in four modes, hand-off views and their model check
     - +0.971 (func, slow, signoff); +0.025 in capture (scan_en); select path +2.693 (+2.591 at global route)
     - 0
     - +0.054 (crossbar to bank 0, fast); beam outputs at least +0.059
     - 0
     - 0 router markers; DRC open on one Metal3 fill polygon (2 markers)
     - 47,356 (flow's count)
     - 0.706
     - fixes.rst
   * - release 1.6, revision 2 (clean clone of 84e747e, one make signoff, 8 threads)
     - 3
     - GDS with seal ring and fill, whole sign-off in four modes
     - +0.429 (func, slow, signoff); +0.205 in capture (scan_en)
     - 0
     - +0.054 (bank 1 data input, fast); beam outputs at least +0.113
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 40,914 (flow's count)
     - 0.622
     - release_1_6.rst
   * - release 1.6, four-lane derivative (same run, 7 threads)
     - 4
     - GDS with seal ring and fill, whole sign-off in four modes
     - +0.715 (func, slow, signoff); +0.524 in capture (scan_en)
     - 0
     - +0.099 (bank 6 address input, fast); beam outputs at least +0.125
     - 0
     - 0 router markers; DRC clean with seal ring and fill
     - 48,250 (flow's count)
     - 0.720
     - release_1_6.rst
   * - release 1.7, revision 2 (clean clone of 22e0c8c, one make signoff, 8 threads; rings 5.0 um apart)
     - 3
     - GDS with seal ring and fill, whole sign-off in four modes, TM2.bR check
     - +0.250 (func, slow, signoff); +0.046 in capture (scan_en)
     - 0
     - +0.053 (bank 0 address input, fast); beam outputs at least +0.112
     - 0
     - 0 router markers; DRC clean with seal ring and fill; TM2.bR no marker
     - 40,921 (flow's count)
     - 0.622
     - release_1_7.rst
   * - release 1.7, four-lane derivative (same run, 7 threads)
     - 4
     - GDS with seal ring and fill, whole sign-off in four modes, TM2.bR check
     - +0.823 (func, slow, signoff); +0.017 in capture (scan_en)
     - 0
     - +0.058 (bank 2 address input, fast); beam outputs at least +0.131
     - 0
     - 0 router markers; DRC clean with seal ring and fill; TM2.bR no marker
     - 48,224 (flow's count)
     - 0.720
     - release_1_7.rst
