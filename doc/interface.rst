Chaffinch-SAB interface
=======================

Chaffinch-SAB receives four subbands of 64 staves on the stave port, forms 128 beams for every snapshot, and sends amplitude, phase and coherence of each beam on the beam port. A host configures it and reads its status over an SPI slave. This note gives everything that can be seen at the pins and in the registers. The arithmetic behind the beam words is in the plan, section "Arithmetic". Pin numbers and pad cells are in the pad list, and board and host matters in the integration notes.

Pins
----

All 44 signal pins are 3.3 V pads. Inputs are sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA into a board load of 10 pF, except ``spi_miso``, which uses the tri-state sg13g2_IOPadTriOut16mA.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``stave_clk``
     - in
     - 
     - stave clock from the front end, 50 MHz
   * - ``stave_data[11:0]``
     - in
     - stave_clk
     - I or Q word, two's complement
   * - ``stave_valid``
     - in
     - stave_clk
     - ``stave_data`` holds a word
   * - ``stave_frame``
     - in
     - stave_clk
     - first word of a snapshot (with ``stave_valid``)
   * - ``beam_clk``
     - out
     - 
     - forwarded clock, core clock divided by 2 (57.5 MHz)
   * - ``beam_data[7:0]``
     - out
     - beam_clk
     - beam byte, 0 while ``beam_valid`` is low
   * - ``beam_valid``
     - out
     - beam_clk
     - ``beam_data`` holds a byte
   * - ``beam_frame``
     - out
     - beam_clk
     - first byte of a snapshot's beams
   * - ``spi_sck``
     - in
     - 
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - spi_sck
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - spi_sck
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - spi_sck
     - SPI data out, changes on the falling edge, high impedance while ``spi_cs_n`` is high outside test mode, driven from the second rising edge after ``spi_cs_n`` falls
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``ping_trigger``
     - in
     - async
     - transmit trigger, rising edge, high and low for at least 45 ns each, restarts the averages (see "Collisions and order")
   * - ``core_clk``
     - in
     - 
     - core clock, 115 MHz (25 MHz in scan shift)
   * - ``test_mode``
     - in
     - static
     - 1 for scan test, 0 in operation
   * - ``scan_en``
     - in
     - core_clk
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - core_clk
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - core_clk
     - scan chain outputs, 0 while ``test_mode`` is low
   * - ``bist_done``
     - out
     - static
     - memory BIST finished; stays high until the next BIST start or ``rst_n``

The supply pads are 8 core VDD, 8 core VSS, 6 IOVDD and 6 IOVSS. ``test_mode`` and ``scan_en`` must be low in operation.

Stave port
----------

The front end sends one snapshot as 512 words on consecutive or spaced ``stave_valid`` cycles. A snapshot is 64 staves by 4 subbands, and each sample is two words, I then Q. Word *w* of a snapshot carries stave ``w / 8``, subband ``(w / 2) mod 4``, and I when *w* is even, Q when it is odd. ``stave_frame`` is high together with ``stave_valid`` on word 0 only. Inputs are sampled on the rising edge of ``stave_clk`` and are valid from 13.0 ns after one rising edge until 2.0 ns after the next (measured at the pins).

- Words with ``stave_valid`` low are ignored. ``stave_frame`` without ``stave_valid`` is ignored.
- A frame that starts before the previous snapshot has its 512 words abandons that snapshot, which counts in ``FRAME_ERRORS`` and gets no snapshot number. Its slot is written again by the next snapshot. Frames that start fewer than four stave cycles apart may go uncounted.
- Valid words after word 511 and before the next frame are ignored.
- Each complete snapshot is an arrival and takes the next snapshot number. It is written to the banks if its slot is free (see the plan, "Slots and snapshot numbers"); otherwise it is dropped and counted in ``DROP_COUNT``. A dropped snapshot still takes its number, so that no later window uses stale data.
- While the stave side is in reset, waits for the core to free the banks, clears them, or is stopped for memory BIST, frames are ignored and not counted. ``STATUS.stave_ready`` is 1 once the clear has ended. A frame that starts in the first cycle after the reset ends is therefore ignored.

The front end must not send more than one snapshot every 32,768/LANES core cycles on average; with the three lanes of this chip that is every 10,923 core cycles (10.5k snapshots/s at 115 MHz), and with the four lanes of the derivative every 8,192 core cycles (14.0k snapshots/s). In the release 1.4 run the bench's workload took 10,916 core cycles a snapshot on revision 2 and 8,192 on the derivative, the figures that sign-off's snapshot check compares with 32,768/LANES. ``STATUS`` gives the number of lanes, and it is how the host tells the two parts apart: both read ``ID`` 0xC5AB0002. Faster arrivals are dropped or skipped and counted, and processing continues with the snapshots that remain.

Beam port
---------

For each snapshot that is processed, the chip sends 128 words of 32 bits in beam order 0 to 127, each as four bytes, most significant byte first. The 512 bytes leave on 512 consecutive cycles of ``beam_clk`` with ``beam_valid`` high. ``beam_frame`` is high on the first byte. ``beam_valid`` is low between frames, and frames never overlap.

.. list-table:: Beam word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:18
     - amplitude
     - unsigned, square root of the beam's averaged power times 256
   * - 17:8
     - phase
     - two's complement, split-aperture phase in units of 2π/1024
   * - 7:0
     - coherence
     - unsigned, mean coherence of the four subbands, 255 for 1

Data and ``beam_clk`` leave on the same rising edge of the divided clock. The host samples on the rising edge of ``beam_clk``. Data are valid from 7.8 ns before that edge (setup budget of the host and board) and held until 0 ns after it; the chip delays the data to trail the clock at the pads by at least 0.5 ns. ``beam_clk`` runs whenever ``core_clk`` runs and ``rst_n`` is high. Its divider is reset with the core, so ``beam_clk`` is held low while ``rst_n`` is low and resumes within three core cycles after ``rst_n`` rises; the beam outputs are 0 from then until the first frame.

A core datapath reset in the middle of a frame ends it on the next rising edge of ``beam_clk``: ``beam_valid`` falls, and the host discards a frame of fewer than 512 bytes. The first frame after any reset starts with ``beam_frame``.

SPI
---

The SPI slave works in mode 0 (clock idles low, data sampled on the rising edge, changed on the falling edge). Each access is one transfer framed by ``spi_cs_n`` low, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Access
     - MOSI bits
     - MISO bits
   * - write
     - 0, address[14:0], data[31:0] (48 bits)
     - 0
   * - read
     - 1, address[14:0], 8 turnaround bits (ignored), 32 don't-care bits
     - 0 for 24 bits, then data[31:0]

- A write takes effect after its 48th rising edge. A write whose transfer ends earlier does nothing. Bits after the 48th (or after the 56th of a read) are ignored.
- A read fetches the word after the 16th rising edge through the core clock domain; the turnaround byte gives the fetch 8 SCK periods, which at 10 MHz is 800 ns against a worst fetch of about 120 ns (toggle synchronizer, up to 8 cycles of waiting for a lane fetch, the SRAM read and the holding register).
- A word that is not ready at the 24th rising edge is sent as 0. At up to 10 MHz with ``core_clk`` running, every word is ready in time. A read never returns the word of an earlier read.
- ``spi_cs_n`` must stay high for at least 100 ns between transfers, and ``core_clk`` must run during an access.
- ``spi_cs_n`` rising in mid-transfer aborts it: the SPI logic is held in reset while ``spi_cs_n`` is high, and a write that has not reached its 48th bit is discarded.
- The SPI logic is also held in reset while ``rst_n`` is low, and is released by ``spi_cs_n`` falling after ``rst_n`` has risen. A transfer whose ``spi_cs_n`` fell before ``rst_n`` rose is ignored to its end, and the next transfer is received. A transfer may start in the first SCK period after ``rst_n`` rises; its first bit is received.

Registers
---------

Addresses are word addresses. Unused addresses read as 0, and writes to them or to read-only registers are ignored, as are writes to the bits that the table leaves out, which read as 0. Every register takes the reset value below at ``rst_n``, except that the chip clears the beam table in the 512 core cycles that follow. The counters at 0x0003 to 0x0007 are 16 bits, wrap around, and are also cleared by the core soft reset, as is ``LOAD_FRAME``. ``BIST_CYCLES`` keeps its value. No read has a side effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 16 7 10 36

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning and side effects
   * - 0x0000
     - ``ID``
     - 31:0
     - identity
     - RO
     - 0xC5AB0002
     - Revision 2. Revision 1 (0xC5AB0001) has no ``LOAD_FRAME`` and reads 0 at 0x000B.
   * - 0x0001
     - ``CONFIG``
     - 2:0
     - ``average_shift``
     - RW
     - 0
     - Sampled at each snapshot start. Each snapshot moves the average by 2\ :sup:`-average_shift` of the difference, and 0 means no averaging.
   * - 
     - 
     - 8
     - ``stave_soft_reset``
     - RW
     - 0
     - Holds the stave side in reset while 1 (see "Soft resets"). The banks are cleared after it returns to 0.
   * - 
     - 
     - 9
     - ``core_soft_reset``
     - RW
     - 0
     - Holds the core datapath and the beam port in reset while 1 and clears the counters. The correlator memory is cleared after it returns to 0.
   * - 0x0002
     - ``STATUS``
     - 0
     - ``stave_ready``
     - RO
     - 0
     - 1 once the stave side has cleared its banks after a reset or BIST and accepts frames. It is seen through a synchronizer, up to three core cycles late. It is 0 from the stave side's stop for BIST until the clears after the run end.
   * - 
     - 
     - 1
     - ``core_ready``
     - RO
     - 0
     - 1 once the correlator memory and the beam table are cleared and, after BIST, the stave side has restarted. It is 0 from a BIST start until the clears after the run end.
   * - 
     - 
     - 2
     - ``busy``
     - RO
     - 0
     - 1 while a snapshot is processed or its beams are sent
   * - 
     - 
     - 3
     - ``bist_active``
     - RO
     - 0
     - 1 from a BIST start until the BIST request is withdrawn at its end
   * - 
     - 
     - 15:8
     - lanes
     - RO
     - 3
     - number of beam lanes: 3 in this chip, 4 in the four-lane derivative
   * - 0x0003
     - ``SNAPSHOT_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - snapshots processed and sent
   * - 0x0004
     - ``SKIP_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - snapshots skipped because their window was incomplete
   * - 0x0005
     - ``DROP_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - arrivals dropped because their slot was in use
   * - 0x0006
     - ``FRAME_ERRORS``
     - 15:0
     - count
     - RO
     - 0
     - snapshots abandoned by an early frame
   * - 0x0007
     - ``PING_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - rising edges of ``ping_trigger``
   * - 0x0008
     - ``BIST_CONTROL``
     - 0
     - ``start``
     - W1
     - 0
     - Writing 1 starts a BIST run unless one is running. Reads 0.
   * - 
     - 
     - 11:8
     - ``inject_macro``
     - RW
     - 0
     - Macro that gets the injected fault (numbers below), taken at the start. The values 11 to 15 inject nothing.
   * - 
     - 
     - 12
     - ``inject_enable``
     - RW
     - 0
     - 1 injects one fault in the next run, taken at the start. It is written even when the start in the same write is ignored.
   * - 0x0009
     - ``BIST_STATUS``
     - 10:0
     - ``fail``
     - RO
     - 0
     - One bit per macro, 1 for a failure, cleared at the start and loaded at the end of a run.
   * - 
     - 
     - 16
     - ``done``
     - RO
     - 0
     - falls at the start and rises at the end of a run, as the ``bist_done`` pin does
   * - 
     - 
     - 17
     - ``running``
     - RO
     - 0
     - 1 from the start to the end of a run
   * - 0x000A
     - ``BIST_CYCLES``
     - 15:0
     - count
     - RO
     - 0
     - Cleared at the start, counts core cycles while the run lasts and then holds the run's length. It stops at 65,535.
   * - 0x000B
     - ``LOAD_FRAME``
     - 15:0
     - ``frame``
     - RO
     - 0
     - The value that ``SNAPSHOT_COUNT`` took when it counted the latest beam frame of a loading snapshot.
   * - 
     - 
     - 31:16
     - ``loads``
     - RO
     - 0
     - Beam frames of loading snapshots counted, wrapping at 65,536. Both fields change in the core cycle in which ``SNAPSHOT_COUNT`` counts such a frame.
   * - 0x4000 to 0x41FF
     - ``BEAM_TABLE``
     - 31:0
     - entry of pair *p* = 4 x beam + subband at 0x4000 + *p*
     - RW
     - 0
     - Cleared to 0 after ``rst_n`` and after BIST, in 512 core cycles. The core soft reset leaves it alone. During the clear a read returns 0 and a write waits for the clear to end. During BIST a read returns 0 and a write is ignored. Lane fetches go first, so an access waits at most 8 core cycles.

Access RO is read-only, RW read and write, and W1 a bit that acts when 1 is written and always reads 0.

``SNAPSHOT_COUNT`` counts a snapshot once its beam frame has been sent in full, so a frame cut by a core reset is never counted. A loading snapshot is one that loads its averages after a ping instead of blending them (see "Collisions and order"). Right after its frame is counted, ``LOAD_FRAME.frame`` equals ``SNAPSHOT_COUNT``, which tells the host which beam frame is the first of the new averaging period. A host that keeps the last ``LOAD_FRAME.loads`` it read sees each new load once.

Each beam table entry holds, for one beam and subband:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:20
     - ``phase_step``
     - phase added per stave, unsigned, units of 2π/4096
   * - 19:10
     - ``delay_step``
     - delay added per stave, two's complement, units of 1/128 snapshot
   * - 9:0
     - ``delay_base``
     - delay of stave 0, unsigned, units of 1/128 snapshot

A cleared table steers every beam broadside with no delay. ``STATUS`` reads 0x00000300 just after ``rst_n`` and 0x00000303 on an idle chip that is ready (0x00000400 and 0x00000403 on the four-lane derivative). After a stave reset ``stave_ready`` rises once the core has finished the snapshots it was processing and the 256 stave cycles of the clear have passed (see "Soft resets").

While the beam table is cleared after ``rst_n`` or BIST, a table write waits until the clear ends and then takes effect. The register file serves the requests of later transfers meanwhile, each with its own transfer's address and data. A further beam-table access before the waiting write is done is refused: a read of the table is sent as 0 and a write to it is ignored. The host therefore loads the table only when ``STATUS.core_ready`` is 1.

Memory numbers
~~~~~~~~~~~~~~

``BIST_STATUS.fail`` bit *n* and ``BIST_CONTROL.inject_macro`` = *n* name the same macro. The instance names are those of the RTL under the top level ``chaffinch``. Each wrapper holds its macro as ``u_ram`` and has a collar ``u_core.u_collar_*`` beside it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Instance
     - Macro
     - Contents
     - March group
   * - 0
     - ``u_core.u_bank_0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 0, staves 0 to 7
     - first
   * - 1
     - ``u_core.u_bank_1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 1, staves 8 to 15
     - first
   * - 2
     - ``u_core.u_bank_2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 2, staves 16 to 23
     - first
   * - 3
     - ``u_core.u_bank_3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 3, staves 24 to 31
     - first
   * - 4
     - ``u_core.u_bank_4``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 4, staves 32 to 39
     - first
   * - 5
     - ``u_core.u_bank_5``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 5, staves 40 to 47
     - first
   * - 6
     - ``u_core.u_bank_6``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 6, staves 48 to 55
     - first
   * - 7
     - ``u_core.u_bank_7``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stave bank 7, staves 56 to 63
     - first
   * - 8
     - ``u_core.u_result_buf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - result buffer
     - first
   * - 9
     - ``u_core.u_beam_table``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - beam table
     - second
   * - 10
     - ``u_core.u_corr_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - correlator averages
     - second

Registers in the bench
~~~~~~~~~~~~~~~~~~~~~~

The twelve bench runs of sign-off are named by the value of their ``+test`` argument. Every register is written or read by at least one of them, so no register goes untouched. A write to a read-only register counts as a write here, because the run then reads back that it was ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Register
     - Written by
     - Read by
   * - ``ID``
     - ``spi_load`` (ignored)
     - ``workload``, ``reset_chip``, ``spi_load``, ``spi_release,test_mode`` (also in test mode)
   * - ``CONFIG``
     - every run but ``bist,bist_inject`` and ``spi_release,test_mode``, with ``stave_soft_reset`` only in ``reset_stave`` and ``core_soft_reset`` only in ``reset_core``
     - ``workload``, ``bist_traffic``, ``reset_stave``, ``reset_chip``, ``spi_load``
   * - ``STATUS``
     - none
     - every run, with ``busy`` checked in ``workload`` and ``spi_load``, ``bist_active`` in ``bist,bist_inject``, and one side ready without the other in ``reset_stave`` and ``reset_core``
   * - ``SNAPSHOT_COUNT``
     - ``spi_load`` (ignored)
     - every run but ``bist,bist_inject`` and ``spi_release,test_mode``
   * - ``SKIP_COUNT``
     - none
     - the same runs, non-zero in ``fast_arrivals`` and ``reset_core``
   * - ``DROP_COUNT``
     - none
     - the same runs, non-zero in ``fast_arrivals``
   * - ``FRAME_ERRORS``
     - none
     - the same runs, non-zero in ``reset_core``
   * - ``PING_COUNT``
     - none
     - the same runs but ``fast_arrivals``, non-zero in ``ping,ping_queued``, ``reset_stave``, ``reset_core`` and ``spi_load``
   * - ``BIST_CONTROL``
     - ``bist,bist_inject`` (injection into each of the 11 macros, a start while running), ``bist_traffic``, ``bist_busy``
     - ``workload`` (reset value), ``bist,bist_inject``
   * - ``BIST_STATUS``
     - none
     - ``workload`` (reset value), ``bist,bist_inject``, ``bist_traffic``, ``bist_busy``
   * - ``BIST_CYCLES``
     - none
     - ``bist,bist_inject``, ``bist_traffic``, ``bist_busy``
   * - ``BEAM_TABLE``
     - every run but ``spi_release,test_mode``
     - ``workload``, ``bist,bist_inject``, ``bist_traffic``, ``bist_busy`` (also during BIST), ``reset_core``, ``reset_chip``, ``spi_load``
   * - ``LOAD_FRAME``
     - ``spi_load`` (ignored, at 0 and after a load)
     - ``workload`` (0 without a ping), ``ping,ping_queued`` (after every loading frame, two pings with one load, a second load), ``reset_stave`` (kept through every stave reset, a discarded load passed on), ``reset_core`` (a load cut by the reset), ``reset_chip``, ``spi_load``, in the three reset runs as the first read after each reset
   * - unused addresses
     - ``spi_load`` (0x000C, 0x4200)
     - ``spi_load`` (0x000C, 0x3FFF, 0x4200, 0x7FFF)

Only the values 0, 1 and 2 of ``average_shift`` reach processing in these runs, ``inject_macro`` values 11 to 15 are never written, and only ``read_stale``, ``request_wait_read`` and ``request_wait_write`` write to the beam table during its clear.

The table names the runs as they stand without fixes/tb.patch. With it, as in revision 2's and the four-lane part's bench lists, eight tests join existing runs, which then carry their names too:

- ``spi_reset_select`` (run ``reset_chip,spi_reset_select``) writes ``CONFIG`` and ``BIST_CONTROL`` in transfers that ``rst_n`` cuts, and requires that none takes effect, while transfers started after ``rst_n`` rises are received.
- ``read_stale`` (run ``bist,bist_inject,read_stale,request_wait_read,request_wait_write,read_slow_core``) reads ``ID`` and ``STATUS`` ahead of a ``BEAM_TABLE`` write that waits for the clear after BIST, then ``CONFIG`` and ``BIST_STATUS``, and requires 0 or the register's value, never the earlier word.
- ``read_slow_core`` (same run) reads ``ID`` and then ``CONFIG`` with ``core_clk`` at 800 ns, one core cycle per turnaround, and requires 0 for both, then their values at the normal clock.
- ``request_wait_read`` (same run) reads ``ID`` before a ``BEAM_TABLE`` write that waits for the clear after BIST, cuts a ``STATUS`` read after 16 edges and reads ``CONFIG`` inside the clear, and requires 0 or ``CONFIG``'s value, then the written entry, ``ID`` and ``CONFIG`` after the clear. With ``core_clk`` at 50 MHz it also requires that a second table write during the wait is ignored and a table read is sent as 0.
- ``request_wait_write`` (same run) does the same with a write of ``BIST_CONTROL`` = 0 after the cut read, and requires that no BIST run starts, ``BIST_CONTROL`` reads 0 and later reads return their registers.
- ``test_mode_soft_reset`` (run ``spi_release,test_mode,test_mode_soft_reset,test_mode_bist,beam_reset_edge``) writes ``CONFIG`` = 0x00000003 and then 0x00000303 in test mode and requires four beam frames for four snapshots each time, equal word for word.
- ``test_mode_bist`` (same run) writes ``BIST_CONTROL`` in test mode in the first transfer after ``rst_n``, and requires ``bist_done`` to rise.
- ``beam_reset_edge`` (same run) sets ``core_soft_reset`` eight times in beam frames and requires every change of the beam outputs on a rising edge of ``beam_clk``, the cut frames' words and whole frames after each release.

Soft resets
-----------

``CONFIG.stave_soft_reset`` and ``CONFIG.core_soft_reset`` are levels: the side is held in reset while its bit is 1. Registers, counters' readout and the beam table stay accessible over SPI during either soft reset (the core soft reset clears the counters).

- Stave side alone: the snapshot being received is lost, and the snapshot numbers restart at 0. From the start of the reset the core starts no new snapshot, and snapshots that have arrived but not started are discarded without being counted. The snapshots already being processed finish normally, and their beams are sent and equal those of an undisturbed run. Only then does the stave side clear all eight banks (256 stave cycles) and tell the core, which treats the cleared slots as the eight snapshots before snapshot 0, so the first snapshot after the clear is processed with zero history. The wait for the core adds up to one snapshot's processing time, 10,923 core cycles with three lanes (8,192 with four), and at most one pass of 64 cycles more when the next snapshot had just started. Every beam frame therefore comes from a complete window that no clear has touched.
- Core alone: the snapshot being processed and its beam frame are abandoned (``beam_valid`` falls on the next rising edge of ``beam_clk``), and the counters and ``LOAD_FRAME`` are cleared. The counters read 0 while the bit is 1 and count nothing meanwhile. The stave side's last message of the reset may still be delivered after the release. A frame error is then counted, and an arrival is skipped and counted, and also counted as a drop when the stave side dropped it. After release the core clears the correlator memory (512 core cycles) and forgets which snapshots the banks hold. It takes the number of the next arrival as its next snapshot, and skips snapshots until six consecutive arrivals since its reset are in the banks, so the first snapshot processed is the sixth arrival after release. The stave side goes on receiving throughout. The beam table keeps its contents.
- Both together: the first snapshot after them is processed with zero history or as the sixth arrival after the core release. Which of the two is free.
- ``rst_n`` resets both sides, the SPI logic and the registers. Its synchronizers release the core and beam sides a few core cycles, and the stave side a few stave cycles, after ``rst_n`` rises.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SPI access to the beam table while lanes fetch entries
     - Lane fetches take priority; the SPI access waits at most 8 core cycles. An entry written before a pair's fetch is used by that pair; a pair that has already fetched keeps the old entry. The host cannot tell which pass fetched first, so the order against processing is free.
   * - SPI read and write of one register
     - Accesses are serial on the bus; each completes before the next transfer starts.
   * - SPI write of ``CONFIG.average_shift`` during processing
     - Takes effect at the next snapshot start.
   * - Snapshot arriving while its slot is in use
     - The arrival is dropped and counted in ``DROP_COUNT``; it keeps its number, so every window that contains it is skipped and counted in ``SKIP_COUNT``.
   * - Snapshot arriving while another is processed
     - Written to its slot (the spare slot allows one early arrival); processed next if its window is complete.
   * - ``ping_trigger`` during a snapshot
     - Snapshots whose frame started before the ping keep blending, whether they are being received, stored or processed. The first snapshot whose frame starts after the ping loads its products instead of blending them, for all 512 pairs. A frame whose first word is sampled up to 40 ns after the rising edge of ``ping_trigger`` counts as started before it, one sampled more than 60 ns after it as started after it, and one in between as either. If that snapshot is dropped, abandoned by an early frame or cut by a stave reset, the next written snapshot loads instead. If the core skips it, or discards it for a stave reset, the next snapshot processed loads. Several pings before the loading snapshot's frame count once, and ``PING_COUNT`` counts every rising edge. A core reset forgets a load that the core has received and not yet made. A loading snapshot that completes while the core is held in reset may keep or lose its load.
   * - Two or more pings before the frame of one loading snapshot
     - One load. ``LOAD_FRAME.loads`` rises by one when that snapshot's beam frame is counted, and ``PING_COUNT`` by the number of pings.
   * - Pings in close succession
     - Each ping gets a load of its own when the pings are more than one frame interval (the longest time between two frame starts at the stave port) plus 60 ns apart, and every snapshot is written and processed. The first frame that starts more than 60 ns after a ping has then started before the next ping. With frames every 10,923 core cycles this is 95.04 us. A loading snapshot that is dropped, abandoned, skipped or discarded passes its load on, and two loads passed to the same snapshot give one.
   * - Loading snapshot dropped, abandoned by an early frame, skipped, discarded, or cut by a stave reset
     - ``LOAD_FRAME`` counts the frame of the snapshot that loads in its place, as in the row on ``ping_trigger``. It never counts a frame that blended.
   * - Core reset after a load decision and before its frame is counted
     - The load is lost and ``LOAD_FRAME`` is cleared, so it reads 0 until a later loading frame is counted. A frame cut by the reset is never counted. When the reset comes in the cycle in which the frame would be counted, the reset wins and ``LOAD_FRAME`` reads 0.
   * - Stave reset
     - ``LOAD_FRAME`` keeps its value.
   * - SPI read of ``LOAD_FRAME`` while a loading frame is counted
     - The read takes all 32 bits from one core cycle, before or after the change, so the two fields always belong to the same load. A read of ``SNAPSHOT_COUNT`` in another transfer may be newer.
   * - ``SNAPSHOT_COUNT`` or ``LOAD_FRAME.loads`` wrapping
     - ``LOAD_FRAME.frame`` wraps with ``SNAPSHOT_COUNT``, so a load on the 65,536th frame after a reset sets it to 0. ``LOAD_FRAME.loads`` wraps from 65,535 to 0.
   * - BIST start during processing
     - The core finishes the snapshot in progress and its beam frame, the stave side finishes the snapshot it is receiving (or stops at once between frames); then BIST runs. BIST waits until the frame being received ends or a new frame starts. A stave soft reset ends the wait. Frames during BIST are ignored. That last frame is counted, and ``LOAD_FRAME`` with it if it loads. BIST itself changes neither field of ``LOAD_FRAME``.
   * - SPI beam-table access during BIST
     - Reads return 0 and writes are ignored.
   * - SPI beam-table access during the table's clear after ``rst_n`` or BIST
     - A read returns 0. A write waits until the clear ends and then takes effect. Register accesses meanwhile are served at once, and a further table access before the write is done is refused (a read returns 0, a write is ignored).
   * - Stave reset while the core processes a snapshot
     - The snapshot finishes from the banks as they were and its beams are sent; the clear waits for it (see "Soft resets"). A second stave reset at any point of that wait or of the clear starts the wait again, and no snapshot is read while the banks are cleared.
   * - Reset of one side while the other runs
     - As under "Soft resets".
   * - ``BIST_CONTROL.start`` while BIST runs
     - Ignored.

Memory BIST
-----------

One controller runs March C- on the eleven macros through their BIST ports: the nine 256-word macros together (2,560 cycles), then the two 512-word macros together (5,120 cycles). A host runs it over SPI:

1. Write ``BIST_CONTROL`` with ``start`` = 1. To check the comparators, set ``inject_enable`` and ``inject_macro`` in the same write or an earlier one.
2. The start reaches the core a few core cycles after the 48th rising SCK edge. ``bist_done`` and ``BIST_STATUS.done`` fall, ``BIST_STATUS.running`` and ``STATUS.bist_active`` rise.
3. The chip enters BIST by handshake. The stave side stops at a snapshot boundary, the core finishes the snapshot in flight and its beam frame, and two idle cycles later the macros are switched to their BIST ports. BIST waits until the frame being received ends or a new frame starts. A stave soft reset ends the wait.
4. March C- runs. At the end the macros are switched back, ``BIST_STATUS.fail`` is loaded, ``running`` falls, and ``done`` and ``bist_done`` rise together with ``BIST_CYCLES`` holding the run's length.
5. The host polls ``BIST_STATUS`` until ``done`` is 1, or watches ``bist_done``. ``fail`` = 0 means that every macro passed.
6. BIST destroys the memory contents, so both sides then clear their memories as after a reset (the stave banks, the correlator memory and the beam table). The host waits until ``STATUS.stave_ready`` and ``STATUS.core_ready`` are both 1 and reloads the beam table. ``CONFIG`` and the counters keep their values.

With ``inject_enable`` set at the start, the controller flips bit 0 of the data in the first write of the second March element (⇑r0w1, address 0) to the macro ``inject_macro``, so that macro must be reported as failing and no other. ``stave_clk`` must run for BIST to start, because the stave side acknowledges the stop in its own clock domain.

``BIST_CYCLES`` counts from the core cycle after the start to the end of the run. On an idle chip 7,692 of them are fixed: one to see that the previous stop acknowledge has fallen, two before and two after the BIST enables rise, 7,680 of March C-, five until the last read has passed its compare, and two after the enables fall. The rest is the stop handshake with the stave side, which crosses into the stave clock domain and back. The bench run ``bist,bist_inject`` of the release run (runs/release_1_0.rst) started BIST on an idle chip and measured ``bench_bist_cycles`` = 7,702, within the specification's limit of under 40,000. Started while the chip is busy, a run also waits for the snapshot in flight, which adds up to one snapshot's processing time (10,923 core cycles on average with three lanes, 8,192 with four).

Test mode
---------

``test_mode`` = 1 sets the chip up for scan test. The test clock multiplexers then clock every part of the chip from ``core_clk``: ``stave_clk`` and ``spi_sck`` are ignored, the stave and SPI inputs are sampled on the rising edge of ``core_clk``, and ``beam_clk`` is ``core_clk`` itself rather than half of it. ``rst_n`` drives every reset directly, without the synchronizers, and the soft reset bits of ``CONFIG`` reset nothing.

``spi_cs_n`` no longer holds the SPI logic in reset, so the SPI logic counts bits from the first rising edge of ``core_clk`` after ``rst_n`` rises, whatever ``spi_cs_n`` does. One access can be made after each ``rst_n`` pulse: its first ``spi_mosi`` bit is set up before that edge and each further bit before the next edge, and ``spi_miso`` changes on the falling edge of ``core_clk``. The bit sequence is the same as in operation, so a read of ``ID`` returns 24 zeros and then 0xC5AB0002. Every access begins just after a reset and sees the registers as ``rst_n`` leaves them, and ``spi_miso`` may be 1 while ``spi_cs_n`` is high.

With ``scan_en`` = 0 the chip otherwise works as in operation, on the single clock. ``scan_out`` then shows the last flip-flop of each scan chain.
