.. Written by scripts/power_table.py from the power check's power.json, on the final netlists of the layouts of commit 4b0472c. Do not edit.

Power of the three workloads
============================

These are the power figures at TT from the power check (``make check-power``) on the final netlists of the layouts of commit 4b0472c.
The activity comes from the testbench's zero-delay runs on the final netlists with their extracted parasitics, so glitch power is left out.
The standard-cell total is the top's own cells and the eight tiles, and only that total is held to the limits.
The SRAM figures are estimates from the kit's typical-only Liberty of fakeregfile_128x64 with the run's activity on its pins.
They stay between 6.05 and 6.06 mW, because the Liberty charges the same energy at every edge of the SRAM's two clocks whether it is accessed or not.
The specification counts the SRAM at 2.5 mW.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top's own cells (mW)
     - Eight tiles (mW)
     - SRAM, estimate (mW)
     - Standard-cell total (mW)
     - Ratio to full load
     - Limit
   * - full load (``+test=workload +period_ns=0.909``)
     - 13.19
     - 55.22
     - 6.06
     - 68.41
     - 100.0%
     -
   * - idle (``+test=idle +period_ns=0.909``)
     - 5.73
     - 3.00
     - 6.05
     - 8.73
     - 12.8%
     - 15%
   * - two-tile (``+test=twotile +period_ns=0.909``)
     - 5.79
     - 14.18
     - 6.06
     - 19.98
     - 29.2%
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
     - 6.908
     - 6.903
     - 6.901
     - 6.894
     - 6.915
     - 6.898
     - 6.913
     - 6.888
   * - idle
     - 0.374
     - 0.377
     - 0.373
     - 0.377
     - 0.373
     - 0.379
     - 0.374
     - 0.377
   * - two-tile
     - 6.973
     - 6.964
     - 0.100
     - 0.030
     - 0.030
     - 0.030
     - 0.030
     - 0.030
