.. Written by scripts/power_table.py from the power check's power.json, on the layouts of commit 15bbbe1. Do not edit.

Power of the three workloads
============================

These are the power figures at TT from the power check (``make check-power``) on the layouts of commit 15bbbe1.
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
     - 15.04
     - 64.04
     - 6.87
     - 79.08
     - 100.0%
     -
   * - idle (``+test=idle +period_ns=0.8``)
     - 6.69
     - 3.12
     - 6.85
     - 9.82
     - 12.4%
     - 15%
   * - two-tile (``+test=twotile +period_ns=0.8``)
     - 6.53
     - 16.41
     - 6.87
     - 22.94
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
     - 8.028
     - 7.993
     - 8.000
     - 8.016
     - 7.988
     - 8.016
     - 7.988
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
     - 8.066
     - 8.080
     - 0.101
     - 0.033
     - 0.033
     - 0.033
     - 0.033
     - 0.033
