Tile routing
============

The placed tile was taken through the clock tree, repair, global and detailed routing, fill and GDS (commit d8ccbbb, ``make route-tile gds-tile``).
The run is deterministic, and three rebuilds from synthesis gave the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - Cell area (um2)
     - Utilization
   * - placement (ideal clock)
     - +136.0
     - -1.9
     -
     -
     - 2,899
     - 61.6%
   * - clock tree and repair
     - +88.1
     - +20.2
     - +216.6
     - +10.0
     - 3,053
     - 64.9%
   * - global route and repair
     - +58.3
     - +26.1
     - +206.4
     - +10.1
     - 3,080
     - 65.5%
   * - final, extracted
     - +85.8
     - +25.7
     - +239.6
     - +9.0
     - 3,080
     - 65.5%

Slack is in ps from the flow's own timing, with ``scan_en`` free so that shift paths count.

Clock tree
----------

One tree runs from the west ``clk`` pin through the 96 clock gates, with at most 24 registers a leaf and the skew bounded at 25 ps::

   [INFO CTS-0901]  Latency 186.0 - 210.4 ps, skew 24.4 ps, largest slew at a register 32.8 ps, wire 10758 um
   [INFO CTS-0018]     Created 398 clock buffers.

Once the constraints were read again with the tree built, hold failed on 941 endpoints (WNS -41.9 ps).
Two causes accounted for them: scan shift paths from one flop's output straight into the next one's scan input (744 below the 10 ps margin), and the sample and configuration input registers, which sit behind their stage gates about 45 ps after the reference register (199 below 0 ps).
Hold repair at SS and FF added 1,277 buffers (3.4% of the area).
We kept the 10 ps margin, because timing across the top reads hold inside a block a few ps worse.

Routing
-------

The first global routes overflowed 1,385 tracks on 1,004 edges, and four more rounds cleared them all::

   Layer   Resource   Demand   Usage   Overflow
   M2        108483    27719   25.6%   0
   M3        174263    60021   34.4%   0
   M4        130712    60537   46.3%   0
   M5        124654    39456   31.7%   0
   M6         79412    34742   43.8%   0

Repair on the global routes added 309 hold buffers, and their nets were rerouted incrementally, which prints no congestion table.
Detailed routing went from 3,725 violations to 0 in six rounds (4.4 s).
Fill at first stopped with ``DPL-0050 No fillers found for RVTN``, because the RVT clock gates need fill in their own implant, so fillers of all three thresholds are now listed.

What was not checked: congestion after the incremental reroute, and a scan flush of the routed netlist.
