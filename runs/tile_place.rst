Tile placement
==============

The tile was floorplanned square at 62% and placed with its scan flops and 96 clock gates in (commit de7f117, ``make place-tile``).
The outline is 70.74 um square with 252 rows and 764 taps, and the placed utilization is 61.6%.
Two scan chains of 1,855 flops were stitched by location after a first global placement.

Setup met with ideal clocks, and the four tightest groups were all in the tile's own logic:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Where the time goes
   * - 4, event code to column select
     - +136
     - 377 ps of logic, 161 ps of buffers on the event code's fan-out, 95 ps of wire
   * - 3, code lookup
     - +154
     - 134 ps of wire across the 1,024 code-table flops
   * - 2, pattern match
     - +213
     -
   * - ``map_out``
     - +228
     -

No RTL change was needed.
The tile's port budgets were set from the top's floorplan wires (samples 54%, configuration and reset 22%, map output 55% of the period), and the early sign-off on the placed DEF ended PARTIAL with lock, sdc, constrained, exceptions and taps passing.
