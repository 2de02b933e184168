Chaffinch-SAB pads
==================

The chip sits in a ring of 72 pads, 18 to a side, which keeps the pinout of the previous part's 72-lead QFN: 44 signal pads, 8 core VDD, 8 core VSS, 6 IOVDD and 6 IOVSS. Inputs are sg13g2_IOPadIn. Outputs are sg13g2_IOPadOut16mA, which drive 16 mA into the board load of 10 pF. ``spi_miso`` uses the tri-state sg13g2_IOPadTriOut16mA, so that chips sharing an SPI bus can each release it.

Pins are numbered counter-clockwise, seen from above, starting at the top of the left edge. Pin 1 is therefore the top pad of the left edge, pins 1 to 18 run down the left edge, 19 to 36 along the bottom edge from left to right, 37 to 54 up the right edge and 55 to 72 along the top edge from right to left. The pad-ring script reads the same order, edge by edge, from flow/pad_order.tcl. The four-lane derivative has the same 72 pads, cells and pin numbers in the same order; its pads are spread over the edges of its larger die (2,594 um against 2,530 um), and the tables below hold for both parts.

A signal pad is the instance ``u_pad_`` followed by its signal, with a bus bit as a suffix (``u_pad_stave_data_3``). A supply pad is ``u_pad_`` followed by its supply, its edge and its number along that edge from 0 (``u_pad_iovss_right_2``). rtl/chaffinch.sv instantiates the pads in pin order. The supply pads and the four ``scan_in`` pads carry ``(* keep *)``, because nothing reads them until the power grid and the scan chains are built.

Pads by group
-------------

Each pad appears once below. The drive column gives the output stage of the pad cell, and inputs have none.

Stave port
~~~~~~~~~~

===  ==================  ======  ===================  =========  =====
Pin  Signal              Side    Pad cell             Direction  Drive
===  ==================  ======  ===================  =========  =====
2    ``stave_frame``     left    sg13g2_IOPadIn       in
3    ``stave_data[11]``  left    sg13g2_IOPadIn       in
4    ``stave_data[10]``  left    sg13g2_IOPadIn       in
5    ``stave_data[9]``   left    sg13g2_IOPadIn       in
6    ``stave_data[8]``   left    sg13g2_IOPadIn       in
7    ``stave_data[7]``   left    sg13g2_IOPadIn       in
8    ``stave_data[6]``   left    sg13g2_IOPadIn       in
10   ``stave_clk``       left    sg13g2_IOPadIn       in
12   ``stave_data[5]``   left    sg13g2_IOPadIn       in
13   ``stave_data[4]``   left    sg13g2_IOPadIn       in
14   ``stave_data[3]``   left    sg13g2_IOPadIn       in
15   ``stave_data[2]``   left    sg13g2_IOPadIn       in
16   ``stave_data[1]``   left    sg13g2_IOPadIn       in
17   ``stave_data[0]``   left    sg13g2_IOPadIn       in
18   ``stave_valid``     left    sg13g2_IOPadIn       in
===  ==================  ======  ===================  =========  =====

Beam port
~~~~~~~~~

===  ==================  ======  ===================  =========  =====
Pin  Signal              Side    Pad cell             Direction  Drive
===  ==================  ======  ===================  =========  =====
37   ``beam_valid``      right   sg13g2_IOPadOut16mA  out        16 mA
38   ``beam_data[0]``    right   sg13g2_IOPadOut16mA  out        16 mA
40   ``beam_data[1]``    right   sg13g2_IOPadOut16mA  out        16 mA
41   ``beam_data[2]``    right   sg13g2_IOPadOut16mA  out        16 mA
43   ``beam_data[3]``    right   sg13g2_IOPadOut16mA  out        16 mA
45   ``beam_clk``        right   sg13g2_IOPadOut16mA  out        16 mA
47   ``beam_data[4]``    right   sg13g2_IOPadOut16mA  out        16 mA
49   ``beam_data[5]``    right   sg13g2_IOPadOut16mA  out        16 mA
51   ``beam_data[6]``    right   sg13g2_IOPadOut16mA  out        16 mA
52   ``beam_data[7]``    right   sg13g2_IOPadOut16mA  out        16 mA
54   ``beam_frame``      right   sg13g2_IOPadOut16mA  out        16 mA
===  ==================  ======  ===================  =========  =====

SPI
~~~

===  ==================  ======  ======================  ==========  =====
Pin  Signal              Side    Pad cell                Direction   Drive
===  ==================  ======  ======================  ==========  =====
65   ``spi_miso``        top     sg13g2_IOPadTriOut16mA  tri-state   16 mA
67   ``spi_sck``         top     sg13g2_IOPadIn          in
69   ``spi_mosi``        top     sg13g2_IOPadIn          in
70   ``spi_cs_n``        top     sg13g2_IOPadIn          in
===  ==================  ======  ======================  ==========  =====

``spi_miso`` is driven while ``spi_cs_n`` is low or ``test_mode`` is high, and is high impedance otherwise.

Reset and ping
~~~~~~~~~~~~~~

===  ==================  ======  ===================  =========  =====
Pin  Signal              Side    Pad cell             Direction  Drive
===  ==================  ======  ===================  =========  =====
58   ``ping_trigger``    top     sg13g2_IOPadIn       in
61   ``rst_n``           top     sg13g2_IOPadIn       in
===  ==================  ======  ===================  =========  =====

Core clock, test and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~

===  ==================  ======  ===================  =========  =====
Pin  Signal              Side    Pad cell             Direction  Drive
===  ==================  ======  ===================  =========  =====
19   ``scan_in[0]``      bottom  sg13g2_IOPadIn       in
20   ``scan_in[1]``      bottom  sg13g2_IOPadIn       in
21   ``scan_in[2]``      bottom  sg13g2_IOPadIn       in
22   ``scan_in[3]``      bottom  sg13g2_IOPadIn       in
23   ``scan_en``         bottom  sg13g2_IOPadIn       in
25   ``test_mode``       bottom  sg13g2_IOPadIn       in
27   ``core_clk``        bottom  sg13g2_IOPadIn       in
30   ``bist_done``       bottom  sg13g2_IOPadOut16mA  out        16 mA
32   ``scan_out[0]``     bottom  sg13g2_IOPadOut16mA  out        16 mA
33   ``scan_out[1]``     bottom  sg13g2_IOPadOut16mA  out        16 mA
35   ``scan_out[2]``     bottom  sg13g2_IOPadOut16mA  out        16 mA
36   ``scan_out[3]``     bottom  sg13g2_IOPadOut16mA  out        16 mA
===  ==================  ======  ===================  =========  =====

Core supply
~~~~~~~~~~~

===  ======  ======  ===============  ======================
Pin  Supply  Side    Pad cell         Instance
===  ======  ======  ===============  ======================
9    VDD     left    sg13g2_IOPadVdd  ``u_pad_vdd_left_0``
24   VDD     bottom  sg13g2_IOPadVdd  ``u_pad_vdd_bottom_0``
28   VDD     bottom  sg13g2_IOPadVdd  ``u_pad_vdd_bottom_1``
44   VDD     right   sg13g2_IOPadVdd  ``u_pad_vdd_right_0``
55   VDD     top     sg13g2_IOPadVdd  ``u_pad_vdd_top_0``
59   VDD     top     sg13g2_IOPadVdd  ``u_pad_vdd_top_1``
63   VDD     top     sg13g2_IOPadVdd  ``u_pad_vdd_top_2``
71   VDD     top     sg13g2_IOPadVdd  ``u_pad_vdd_top_3``
11   VSS     left    sg13g2_IOPadVss  ``u_pad_vss_left_0``
26   VSS     bottom  sg13g2_IOPadVss  ``u_pad_vss_bottom_0``
29   VSS     bottom  sg13g2_IOPadVss  ``u_pad_vss_bottom_1``
48   VSS     right   sg13g2_IOPadVss  ``u_pad_vss_right_0``
56   VSS     top     sg13g2_IOPadVss  ``u_pad_vss_top_0``
60   VSS     top     sg13g2_IOPadVss  ``u_pad_vss_top_1``
64   VSS     top     sg13g2_IOPadVss  ``u_pad_vss_top_2``
72   VSS     top     sg13g2_IOPadVss  ``u_pad_vss_top_3``
===  ======  ======  ===============  ======================

I/O supply
~~~~~~~~~~

===  ======  ======  =================  ========================
Pin  Supply  Side    Pad cell           Instance
===  ======  ======  =================  ========================
31   IOVDD   bottom  sg13g2_IOPadIOVdd  ``u_pad_iovdd_bottom_0``
42   IOVDD   right   sg13g2_IOPadIOVdd  ``u_pad_iovdd_right_0``
50   IOVDD   right   sg13g2_IOPadIOVdd  ``u_pad_iovdd_right_1``
57   IOVDD   top     sg13g2_IOPadIOVdd  ``u_pad_iovdd_top_0``
62   IOVDD   top     sg13g2_IOPadIOVdd  ``u_pad_iovdd_top_1``
68   IOVDD   top     sg13g2_IOPadIOVdd  ``u_pad_iovdd_top_2``
1    IOVSS   left    sg13g2_IOPadIOVss  ``u_pad_iovss_left_0``
34   IOVSS   bottom  sg13g2_IOPadIOVss  ``u_pad_iovss_bottom_0``
39   IOVSS   right   sg13g2_IOPadIOVss  ``u_pad_iovss_right_0``
46   IOVSS   right   sg13g2_IOPadIOVss  ``u_pad_iovss_right_1``
53   IOVSS   right   sg13g2_IOPadIOVss  ``u_pad_iovss_right_2``
66   IOVSS   top     sg13g2_IOPadIOVss  ``u_pad_iovss_top_0``
===  ======  ======  =================  ========================

Each cell of the next table gives the count of one supply on one edge and its pins.

======  ==================  ==================  ==============  ==============
Side    VDD                 VSS                 IOVDD           IOVSS
======  ==================  ==================  ==============  ==============
left    1 (9)               1 (11)              0               1 (1)
bottom  2 (24, 28)          2 (26, 29)          1 (31)          1 (34)
right   1 (44)              1 (48)              2 (42, 50)      3 (39, 46, 53)
top     4 (55, 59, 63, 71)  4 (56, 60, 64, 72)  3 (57, 62, 68)  1 (66)
total   8                   8                   6               6
======  ==================  ==================  ==============  ==============

Arrangement
-----------

- Each port keeps its clock pad in its middle. ``stave_clk`` has six data pads on either side and core supply pads as neighbours, so the stave capture registers sit on one short branch of the stave tree. ``beam_clk`` stands among the beam data with an IOVSS pad beside it. ``core_clk`` is at the bottom centre, next to the BIST controller and between core supply pads.
- The eleven beam outputs switch 10 pF together, so five of the seven supply pads on the right edge are I/O supplies, spread between them. Every beam output but ``beam_valid`` has an I/O supply pad next to it. The ground bounce that this limits is a package estimate that no run here measures.
- The top edge carries half of the core supply pads, in pairs across its length, to feed the core ring. The SPI pads sit at its left end, above the SPI logic and the register file, and ``spi_miso``, the edge's only output, has the IOVSS pad beside it.
- On the bottom edge the scan inputs fill the left end and the scan outputs the right end, together with ``bist_done`` and the edge's I/O supply pads.

Order along the edges
---------------------

The same pads, edge by edge, in the order in which the pad-ring script places them. The position counts along the edge in the direction of the pin numbers.

Left edge, top to bottom
~~~~~~~~~~~~~~~~~~~~~~~~

========  ===  ==================
Position  Pin  Pad
========  ===  ==================
1         1    IOVSS
2         2    ``stave_frame``
3         3    ``stave_data[11]``
4         4    ``stave_data[10]``
5         5    ``stave_data[9]``
6         6    ``stave_data[8]``
7         7    ``stave_data[7]``
8         8    ``stave_data[6]``
9         9    VDD
10        10   ``stave_clk``
11        11   VSS
12        12   ``stave_data[5]``
13        13   ``stave_data[4]``
14        14   ``stave_data[3]``
15        15   ``stave_data[2]``
16        16   ``stave_data[1]``
17        17   ``stave_data[0]``
18        18   ``stave_valid``
========  ===  ==================

Bottom edge, left to right
~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===  ==================
Position  Pin  Pad
========  ===  ==================
1         19   ``scan_in[0]``
2         20   ``scan_in[1]``
3         21   ``scan_in[2]``
4         22   ``scan_in[3]``
5         23   ``scan_en``
6         24   VDD
7         25   ``test_mode``
8         26   VSS
9         27   ``core_clk``
10        28   VDD
11        29   VSS
12        30   ``bist_done``
13        31   IOVDD
14        32   ``scan_out[0]``
15        33   ``scan_out[1]``
16        34   IOVSS
17        35   ``scan_out[2]``
18        36   ``scan_out[3]``
========  ===  ==================

Right edge, bottom to top
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===  ==================
Position  Pin  Pad
========  ===  ==================
1         37   ``beam_valid``
2         38   ``beam_data[0]``
3         39   IOVSS
4         40   ``beam_data[1]``
5         41   ``beam_data[2]``
6         42   IOVDD
7         43   ``beam_data[3]``
8         44   VDD
9         45   ``beam_clk``
10        46   IOVSS
11        47   ``beam_data[4]``
12        48   VSS
13        49   ``beam_data[5]``
14        50   IOVDD
15        51   ``beam_data[6]``
16        52   ``beam_data[7]``
17        53   IOVSS
18        54   ``beam_frame``
========  ===  ==================

Top edge, right to left
~~~~~~~~~~~~~~~~~~~~~~~

========  ===  ==================
Position  Pin  Pad
========  ===  ==================
1         55   VDD
2         56   VSS
3         57   IOVDD
4         58   ``ping_trigger``
5         59   VDD
6         60   VSS
7         61   ``rst_n``
8         62   IOVDD
9         63   VDD
10        64   VSS
11        65   ``spi_miso``
12        66   IOVSS
13        67   ``spi_sck``
14        68   IOVDD
15        69   ``spi_mosi``
16        70   ``spi_cs_n``
17        71   VDD
18        72   VSS
========  ===  ==================
