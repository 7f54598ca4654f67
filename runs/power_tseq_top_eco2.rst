.. Written by scripts/power_table.py from the power check's power.json, on whole sign-off with --record and make checks, layouts of commit 7b8ab61. Do not edit.

Power of the three workloads
============================

These are the power figures at TT from the power check (``make check-power``) on whole sign-off with --record and make checks, layouts of commit 7b8ab61.
The activity comes from the testbench's zero-delay runs on the final netlists with their extracted parasitics, so glitch power is left out.
The standard-cell total is the top's own cells and the eight tiles, and only that total is held to the limits.
The SRAM figures are estimates from the kit's typical-only Liberty of fakeregfile_128x64 with the run's activity on its pins.
They stay between 6.85 and 6.87 mW, because the Liberty charges the same energy at every edge of the SRAM's two clocks whether it is accessed or not.
The specification counts the SRAM at 2.85 mW.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top's own cells (mW)
     - Eight tiles (mW)
     - SRAM, estimate (mW)
     - Standard-cell total (mW)
     - Ratio to full load
     - Limit
   * - full load (``+test=workload +period_ns=0.8``)
     - 14.92
     - 64.04
     - 6.87
     - 78.95
     - 100.0%
     -
   * - idle (``+test=idle +period_ns=0.8``)
     - 6.53
     - 3.12
     - 6.85
     - 9.65
     - 12.2%
     - 15%
   * - two-tile (``+test=twotile +period_ns=0.8``)
     - 6.51
     - 16.40
     - 6.87
     - 22.92
     - 29.0%
     - 35%

Each tile copy on its own, in mW:

.. list-table::
   :header-rows: 1

   * - Workload
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - full load
     - 8.008
     - 8.018
     - 7.992
     - 8.006
     - 8.017
     - 7.991
     - 8.013
     - 7.989
   * - idle
     - 0.390
     - 0.391
     - 0.389
     - 0.392
     - 0.389
     - 0.393
     - 0.390
     - 0.390
   * - two-tile
     - 8.067
     - 8.071
     - 0.101
     - 0.033
     - 0.033
     - 0.033
     - 0.033
     - 0.033
