Power levers of release 2.1
===========================

The levers of the breakdown (``power_breakdown_2.0.rst``, section "Levers"), each built into a trial tile and judged by the sign-off's power check run alone on the routed trial (``signoff run signoff/tseq_tile_lp.toml --only power``, full load, zero-delay activity from the derivative's bench, TT), beside the flow's own timing of the routed tile.
The trials ran from the flow of commits 09b4cc5 to bd51b06, each in a build folder of its own outside ``build/``, with the settings named in the table on top of release 2.0's tile settings; they are not rebuilt by make, and their figures stand here as read from their reports.
Idle and two-tile, and full load with the layouts' delays, were not run on the trials: a trial's power check took 35 to 50 minutes beside the others, and these three runs would have tripled it.
Release 2.1's tile is trial k's settings (commit bd51b06 and later), whose whole sign-off gives its own figures in ``runs/release.rst``.

The tile
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Levers
     - Full load (mW)
     - Change
     - Clock network, sequential, combinational (mW)
     - Setup SS, hold FF (ps, flow)
     - Tree buffers
     - Insertion at SS, fastest to slowest pin (ps)
     - Placed area (um2)
   * - release 2.0
     - none
     - 7.971
     -
     - 0.944, 2.398, 4.629
     - +11.78, +8.14
     - 386
     - 143.8 to 210.1
     - 3,027
   * - a
     - one clock gate above the 89 word gates (RTL)
     - 7.947
     - -0.3%
     - 0.776, 2.402, 4.769
     - +5.84, +9.55
     - 480
     - 185.7 to 252.5
     - 3,068
   * - b
     - a, and setup slack to smaller and regular-threshold cells (sizing)
     - 7.888
     - -1.0%
     - 0.773, 2.375, 4.740
     - +5.26, +9.67
     - 480
     - 185.5 to 253.1
     - 3,061
   * - c
     - sizing alone
     - 7.791
     - -2.3%
     - 0.935, 2.268, 4.587
     - +4.65, +5.64
     - 386
     - 145.0 to 211.4
     - 3,015
   * - d
     - b, and the full-load test priced in placement and repairs
     - 7.980
     - +0.1%
     - 0.785, 2.366, 4.828
     - +4.24, +10.53
     - 501
     - 191.9 to 253.4
     - 3,128
   * - f
     - sizing and the priced test
     - 7.945
     - -0.3%
     - 0.938, 2.260, 4.747
     - +8.38, +11.41
     - 390
     - 145.9 to 220.1
     - 3,061
   * - g
     - f, and the tree built of buffers up to x6
     - 7.956
     - -0.2%
     - 0.975, 2.254, 4.727
     - +1.40, +12.79
     - 537
     - 159.5 to 216.5
     - 3,069
   * - h
     - f, and a hold margin of 5 ps in place of 10
     - 7.891
     - -1.0%
     - 0.937, 2.254, 4.700
     - +6.48, +9.06
     - 390
     - 146.5 to 220.8
     - 3,056
   * - k
     - sizing, and synthesis weighing power by the full-load activity at the tile's ports (release 2.1)
     - 7.658
     - -3.9%
     - 1.093, 2.240, 4.326
     - +6.73, +7.01
     - 476
     - 161.0 to 223.3
     - 3,124

What the trials show:

- The clock gate above the configuration's word gates (a) took the 0.23 mW of the word gates' clock pins and their buffers away, as estimated, but the tree balanced the 2,800 table registers one gate deeper: 94 more buffers on the busy branches, 41 ps more insertion, and 0.13 mW more hold cells at the sample inputs. With its later insertion the top's mean clock arrival moved 38 ps (the flow's clock report of a top built on that tile), against a limit of 10 ps. Not taken; with ``-no_insertion_delay`` the tree left a setup miss of 69 ps on the global route, and with gate copies allowed the tree made none.
- The priced test (d, f) and the smaller tree buffers (g) cost power by the sign-off's figure; the priced test counts glitches, which the sign-off leaves out. Not taken.
- Sizing (c) gained 2.3%, mostly in the registers' clock and data pins; synthesis weighing power (k against c) another 1.7%, in the logic's switching, for 3% more placed area: the tile's utilization is 62.4% of its core, inside the band of 60% to 64% (floorplan check). Both taken.
- The hold margin (h against f) gained 0.7%, against 5 ps of flat hold inside the tile (+9.9 ps in release 2.0). Not taken, since it leaves the target missed.
- The levers taken give 7.66 mW, 3.9% below release 2.0's 7.97 mW, short of the goal of 7.17 mW. At full load every stage loads every cycle, and its registers (2.2 mW) and its logic on random samples (4.3 mW) are what the tile does; the breakdown leaves no lever of the size of the gap within the band and the frozen pipeline. The goal stays in the pending list.

The top
-------

Release 2.1's tile has release 2.0's abstract byte for byte (``tseq_tile.lef``), so the top keeps release 2.0's netlist, placement, clock tree and routes, and takes the new tiles' timing in the ECO stage (``flow/q256/eco.tcl`` with ``flow/lp/top.tcl``).
In the flow's timing of the routed top this leaves setup +10.64 ps at SS and hold +3.74 ps at FF, the latter at three sample inputs of tiles 1 and 6, whose tiles clock their registers 8 to 17 ps later than release 2.0's; no swap of the same footprint is timed on those hold cells, so the ECO's hold floor is 3 ps for release 2.1.
The clock arrival at the top's registers is release 2.0's: each corner's timing view against release 2.0's gives a mean change of +0.00 ps for ``clk`` (91 outputs) and ``hclk`` (35 outputs) at SS, TT and FF (``make check-arrival-lp``), and the abstract matches release 2.0's in size and all 1,237 pins (``make check-lef-lp``).
Regular-threshold twins on the routed top, first by the repair's power recovery with same-footprint cells, found no setup slack beyond the ECO's target of 12 ps (worst +10.7 ps) and changed no cell; its hold repair behind it left 131 new buffers unrouted, so it was dropped.
The own check then gave idle 10.24 mW, 0.07 mW over release 2.0's 10.17 mW, from the new tiles' larger sample pin loads.
Register by register instead (``eco_recover_power`` in ``flow/lp/top.tcl``), a register away from the ports takes its twin where setup keeps the ECO's target and hold its floor: 1,937 took theirs at first, and the clock-to-output arcs of the top's timing views moved by +26 ps on average, since port registers were among them; with the 230 registers at the functional and scan data ports kept, 1,720 took theirs, 6 kept theirs, and the views moved by 0.31 ps or less.
That took idle from 10.24 to 10.21 mW and full load from 78.56 to 78.47 mW in the own check, with the flow's setup at +10.3 ps; idle stays 0.04 mW over release 2.0's.
The top's own cells otherwise draw as in release 2.0, and its total falls by eight times the tile's gain and this.
The samples into the tiles, 3.95 mW at idle in the top's own cells (breakdown), could be held still while no group is valid; it changes no full-load figure and needs logic on the samples' path across the spine, and was not built.
