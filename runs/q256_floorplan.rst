256-record derivative: floorplan and placement
==============================================

The derivative's top keeps the grade's eight tiles at release 1.2's places and puts its two record
banks (``fakeram7_128x64``, 16.72 x 21.6 um) one above the other in a strip east of column 3.
All figures below come from ``make place-q256`` and ``make grt-q256`` on the netlist of
``make synth-q256`` (2,400,598 bytes), the last layout of ``runs/q256_route.rst``.

Outline as built
----------------

The width is the grade's sum with the wider strip, and the height is the grade's, so the tile
rows and the spine do not move. ``flow/q256/floorplan.tcl`` prints the outline it derives:

.. code-block:: text

   Outline 343.170 x 176.040 um (1.949:1, 60412 um2), tile 70.740 x 70.740 um, channel 9.900 um, spine 24.300 um
   Bank u_record_ram.u_bank0 R0 at 321.408, 66.048 um
   Bank u_record_ram.u_bank1 MX at 321.408, 88.632 um

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - As built
   * - Width
     - 5.184 + 3 x 80.64 + 70.74 + 20.29 + 5, up to the 0.054 um site
     - 343.17 um
   * - Height
     - 5.184 + 2 x 70.74 + 24.3 + 5, up to the 0.54 um row pair
     - 176.04 um
   * - Die area
     - goal at most 60,450 um2
     - 60,412 um2 (1.949:1)
   * - Bank x
     - column 3's east edge (317.844) + 20.29 - 16.72, down to the 0.576 um macro grid
     - 321.408 um, 3.564 um east of column 3
   * - Bank 0 (even records)
     - pair of 43.2 um plus a 0.96 um gap, centred on the spine's middle (88.074 um)
     - R0 at y = 66.048 um, 9.88 um below the spine
   * - Bank 1 (odd records)
     - 0.96 um above bank 0, then onto the M4 tracks
     - MX at y = 88.632 um, 10.01 um above the spine

Bank 0 stands in R0 and bank 1 in MX, so that the address, control and write data pins of both
banks lie along the spine, and only the 64 read data pins of each face tiles 6 and 7 across the
3.56 um gap. Mirrored about the x axis at a place on the macro grid, bank 1's pins fell half an
M4 pitch off the tracks, and the detailed router found no access point on 138 of them
(``DRT-0073``). The banks are now placed without ``-exact``, and ``place_macro`` moved bank 1 up
by 0.024 um onto the tracks. The gap between the banks is then 0.984 um.

The east ports stay on M6 at the spine's height, where they cross the strip over the banks,
which block M1 to M4 only. The bump array is 7 x 4 at 50 um across the new outline, with 230 VDD
and 240 VSS source points, and ``make bump-sources-q256`` copies them into
``signoff/tseq_top_q256.layout.toml``. The banks have the register file's halo of 1 um for rows
and taps, its grid halo of 0.5 um, and its M5 straps.

East end
--------

The first placement used the grade's regions unchanged. The queue's four record slots and the
second bank's control made the east end larger than the grade's, and the free half of column 3
filled to 57% of its box, against the placement density of 60%. About 150 um2 of cells more than
in the base with spare cells spilled into the die's margins under and over column 3 and into the
channel west of it, 102 ``u_record`` and 25 ``u_timestamp`` flops among them, and the global route
overflowed by 87 tracks in the south margin under column 3, among the sample pins and their
buffers.

Level 1 of column 3 filled only 28% of its box there. Its box now ends a third of the way across
the column (``column3_level1_share``), and the east end takes the rest, from x = 270.4 um to the
banks' halo. Level 1 of column 3 then fills about 42% of its box, and the spill into the margins
under and over column 3 went away (2 east-end flops there, against 132 before).

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 24,121 beside the 10 macros, of which 6,210 repair buffers, 1,749 taps and 365 spares in 9 clusters
   * - Own cells' area
     - 2,918 um2 (taps included), 27.0% of the 10,621 um2 of rows
   * - East end (x 270.4 to 320.4 um)
     - 56.5% of its rows
   * - Setup WNS at placement
     - +49.3 ps (flow, SS), TNS 0
   * - Nets across the channels
     - 362, 627 and 372, of which 83, 109 and 123 long
   * - Scan chains
     - 17, with 116 to 117 own flops on each core chain and 88 on the hclk chain
   * - Global route
     - overflow of 6 tracks on 5 gcell edges, 1 edge short of tracks, tightest spot 98%
   * - Setup and hold after global route
     - SS +4.2 ps, FF hold +10.3 ps (flow)

The spine's busiest cut is the middle channel, with 690 nets against 1,425 free tracks on M2, M4
and M6 (48%), where the base with spare cells had 576. ``make check-floorplan-q256`` passes all 24 checks on this
placement and catches every fault of the grade's, the base's and the derivative's lists:

.. code-block:: text

   PASS top.outline: 343.17 x 176.04 um, 1.949:1, 60412 um2 of at most 60450
   PASS top.sram: 2 banks (N, FS) at x = 321.408 um, 66.048 to 110.232 um up, 9.88 and 10.01 um beyond the spine
   PASS top.utilization: own cells 27.0% of 10621 um2 of rows; east end (x 270.4 to 320.4 um) 56.5% of 1106 um2
   PASS top.chains: 17 chains of 88 to 117 own flops, equal shares of 116 to 117 own flops
   15 passed, 0 failed

The picture ``tseq_top_q256.png`` is drawn from the routed top by ``make picture-q256``.

What was not checked: the east end's share was set once from the measured fills and not varied,
and no placement was judged at the fast corner alone.
