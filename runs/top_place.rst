Top placement
=============

The top was floorplanned from the tile's abstract and placed with the tiles and the SRAM fixed (commit 25a103e, ``make place-top``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 334.85 x 176.04 um (1.90:1)
   * - Column pitch
     - 80.64 um (tile 70.74 um, channel 9.90 um)
   * - Spine
     - 24.3 um, y = 75.92 to 100.22 um
   * - SRAM
     - R0 at (321.41, 71.23), pins facing west, 3.56 um east of column 3
   * - Bumps
     - 7 x 4 at 50 um, alternating VDD and VSS, 230 source points per net
   * - Placed cells
     - 25,388, of which 9,000 repair buffers
   * - Setup WNS, TNS
     - +58.7 ps, 0
   * - Hold WNS (ideal clocks, unrepaired)
     - -40.5 ps

Cause and fix
-------------

The first placement used a region for every group of units along the spine.
Setup came out between -73 and -410 ps over four placer seeds, because the placer takes a region as a fence, the regions filled the spine, and the glue logic between them was pushed out to the channels.
With the east-end region dropped it came out between +70 and +85 ps, and with no regions at all between +70 and +128 ps.
We kept the regions of the composers and the resolve, which hold the data-flow order of the plan, and let the record, BIST, AHB-Lite and register logic settle at the east end by their connections.
The floorplan check confirms where they land.

Global routing overflowed at first where repair buffers split nets across a tile and over the strip beside the SRAM.
The channels now keep rows only within 6 um of each tile's clock pin, and the SRAM strip has none.

A trial global route of this placement (not part of the flow) had no overflow, with its tightest spot at 110% in the south margin under column 1.
The cut between columns 2 and 3 carried 284 nets against the plan's 230, using 104 of about 675 M2 tracks, 135 of 506 on M4 and 81 of 379 on M6.

What was not checked: no clock tree, hold repair or routing, and the 9,000 repair buffers were not yet traced to their causes.
