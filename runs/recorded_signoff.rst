Recorded sign-off of both levels
================================

Both levels were run whole with ``--record`` on the layouts of commit e62f9fe, the tile first, since the top's ``levels`` check reads the tile's own run on the same GDS and RTL.
The runs wrote ``runs/signoff.csv``, which later runs are held to within 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - tile
     - ``SIGNOFF PASS tseq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record``
     - 16 minutes on 8 threads
   * - top
     - ``SIGNOFF PASS tseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 22 minutes on 10 threads

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - Setup slack (SS)
     - +125.3 ps
     - +39.7 ps (func and twotile)
     - 0
   * - Hold slack (FF)
     - +9.2 ps
     - +8.6 ps
     - 0
   * - Clock skew, port skew
     - 16.8 ps, 6.2 ps
     - 18.1 ps, 7.0 ps
     - port skew 45.5 ps
   * - Clock slew at TT
     - 22.5 ps
     - 22.7 ps
     - 60 ps
   * - IR drop, worst net
     - 0.40%
     - 1.09%
     - 0.8% and 1.6%
   * - Power at TT on test=workload
     - 6.77 mW
     - 71.0 mW (tiles at their own run's power, SRAM with its 2.5 mW)
     -
   * - Cell area, die area
     - 3,054 um2, 5,004 um2
     - 2,715 um2 of its own, 58,948 um2
     -

The per-check lines are in ``excerpts/tseq_tile_signoff.txt`` and ``excerpts/tseq_top_signoff.txt``, and the project's own checks on the same layouts in ``excerpts/checks.txt``.
The top's power includes the SRAM from its typical-only Liberty and the specification's 2.5 mW, so that part is an estimate.
What was not checked: the DRC deck ran on a sample of windows (36 of 64 in the tile, 123 of 612 at the top), as the command does for dies of this size.
