BIST-mode timing of the memory read data (DR-1), at placement
=============================================================

We timed every read-data pin that BIST checks (the B_DOUT pins of the nine two-port macros and the A_DOUT pins of the beam table and correlator memory, 384 pins) in mode ``bist`` on the three-lane placed database of CI's flow (build/ci/place), with constraints/bist.sdc, placement parasitics, ideal clocks, 5% derates and the slow and fast corners loaded together. The script loaded the stage with the flow's own ``load_stage`` and ran ``report_checks -through`` those pins.

Every such path is timed from the core clock to a core-clock register, so none of them is a crossing. The tightest is the beam table's read register, where the 6.73 ns clock-to-DOUT of the 512x32 macro leaves 1.05 ns:

::

   u_core/u_beam_table/u_ram/A_DOUT[28] (RM_IHPSG13_1P_512x32_c2_bm_bist)   6.73   6.73 ^
   _42502_/Y (sg13g2_nand3_1)                                              0.16   6.90 v
   _42503_/Y (sg13g2_o21ai_1)                                              0.12   7.01 ^
   u_core/u_beam_table/read_word[28]$_DFFE_PN0P_/D                                7.01
   data required time                                                             8.07
   slack (MET)                                                                    1.05

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Worst endpoint
     - Slack
   * - setup
     - slow
     - u_beam_table/read_word[28]
     - +1.05 ns
   * - hold
     - slow
     - u_collar_bank_0/read_word[27]
     - +5.08 ns
   * - setup
     - fast
     - u_beam_table/read_word[28]
     - +5.71 ns
   * - hold
     - fast
     - u_collar_bank_0/read_word[27]
     - +1.83 ns

Not covered here: clock skew (ideal clocks), routed parasitics and the typical corner. The full ``signoff run`` in mode ``bist`` covers those once the chip is routed.
