Top routing
===========

The top was taken through scan, the clock tree, repair, global and detailed routing, fill and GDS over several runs (commit 4d7fb4b holds the result, ``make route-top gds-top``, 78 s from placement on 8 threads).
Slack is in ps from the flow's own timing, with ``scan_en`` free so that shift paths count.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - placement (ideal clocks)
     - +54.6
     - -34.3
     -
     -
   * - clock tree and repair
     - +20.1
     - +23.3
     - +181.9
     - +10.0
   * - global route and repair
     - +53.5
     - +28.1
     - +168.4
     - +10.3
   * - final, extracted
     - +59.6
     - +31.6
     - +167.8
     - +10.3

The top holds 22,004 cells without fill and taps, of which 1,620 scan flops and 2,637 hold buffers, and the router left no violation.

Causes and fixes
----------------

Scan stitching moved the core reset synchronizer east, and setup at placement fell to -179.7 ps on ``rst_n`` running 550 ps to it and back west through the test bypass.
The synchronizer now sits in the middle region under the ``rst_n`` pin, and setup came back to +94.4 ps.

The first clock tree spread the top's registers from 541.7 to 687.1 ps, and the tiles' registers arrived 120 to 194 ps ahead of the top's mean, which cost 5,303 hold buffers and -215.8 ps of setup.
Two causes were found: each composer branch's clock gate (an ``ICGx1``) drove its branch with 161 ps of slew, and the tree builder held the tile pins early for their insertion.
The clock gates are now sized up, the skew limit is 60 ps with leaves of 15 um, and delay buffers ahead of each tile gate bring the tile's middle register arrival just after the top's mean.
The top's registers then spread from 472.3 to 547.1 ps, the tiles' registers stood -3.0 to +15.4 ps from the mean, and hold repair needed 1,875 buffers.

On the global routes the layout tool's wire estimate made the clock trunks 105 ps slower while the short tile branches hardly moved, and a rebalance on that estimate went wrong once extracted.
With the estimates read from the kit's extraction rules in every stage from placement on, the register mean reads 477.5 ps at placement, 491.6 ps on the routes and 490.8 ps extracted.
The same run showed design repair on the global routes inserting 29,016 buffers against switching neighbours, after which the incremental route overflowed, so that repair now runs only behind the tree.

The first detailed route left 318 violations, all but 7 at the SRAM's west edge, where the pins are 24 nm squares on M4 beside the macro's own M4 supply stripes.
An M5 obstruction over the pin column during detailed routing makes the router reach each pin along its own M4 track, and the route closed with 0 violations in 39 s.

Spine tracks
------------

Nets crossing each cut inside the spine at the first global route, against the free tracks of each layer (all crossing nets, a net on two layers counted twice)::

   cut           x (um)  M2         M4         M6         all three
   channel 0-1    80.87   55 / 540   99 / 506   69 / 379  223 / 1425 (16%)
   channel 1-2   161.51  270 / 540  250 / 506  156 / 379  676 / 1425 (47%)
   column 2      201.83  264 / 547  255 / 506  141 / 379  660 / 1432 (46%)
   channel 2-3   242.15   94 / 540  128 / 506   78 / 379  300 / 1425 (21%)

The cut between columns 2 and 3 carries 300 crossings against the plan's 230 long nets.
The busiest cuts lie in the middle, where the level-3 composer and the resolve sit, at under half of the tracks.
No gcell edge is over its real capacity, and the tightest area is at 95% of what detailed routing can fill.

Clock arrival
-------------

.. list-table::
   :header-rows: 1

   * - Extracted, ps
     - SS
     - FF
   * - top ``clk`` registers (1,538), late
     - 378.3 to 397.9
     - 225.9 to 244.8
   * - port registers from the mean
     - -13.3 to +6.2
     - -13.0 to +5.8
   * - SRAM clocks from the mean
     - +34.4
     - +18.7
   * - tiles' registers from the mean
     - +21.5 to +39.7
     - +3.7 to +15.7
