Power with glitches: release 2.1
================================

The runs of ``power_glitch.rst`` (full load, idle and two-tile at TT, each without and with the final layouts' cell and wire delays) on release 2.1's levels, ``tseq_tile_lp`` and ``tseq_top_lp``, with the derivative's bench.
It was run as ``make check-power-glitch`` on the development build of commit 8552924 (the top's routes are release 2.0's, with 1,720 registers on regular-threshold twins), beside the levels' whole sign-offs; the lines below are copied from its ``power.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Without delays
     - With delays
     - Release 2.0 with delays (``power_glitch_q256.rst``)
   * - Full load
     - 78.47 mW (tiles 62.68, top 15.80)
     - 84.99 mW (tiles 67.95, top 17.04), +8.3%
     - 87.82 mW
   * - Idle
     - 10.21 mW, 13.0%
     - 10.21 mW, 12.0%
     - 11.6% of 87.82 mW
   * - Two-tile
     - 22.97 mW, 29.3%
     - 25.00 mW, 29.4%
     - 29.3% of 87.82 mW

Every cell and all but five port wires below the simulation's 1 ps took their delays, with no timing-check violation.
The verdict was ``PASS power_glitch: idle 12.0% with delays (13.0% without), twotile 29.4% with delays (29.3% without) of full load 84.99 mW (78.47 mW)``.
Full load with delays is 2.83 mW (3.2%) below release 2.0's.
Without delays, the own check's idle figure, 10.21 mW, is 0.04 mW over release 2.0's 10.17 mW (``make check-power``, which fails there); the tiles' share is release 2.0's to the microwatt, and the top's own cells draw 0.04 mW more, from the larger loads at the tiles' sample pins (``power_levers_2.1.rst``).
