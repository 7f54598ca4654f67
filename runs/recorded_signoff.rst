Recorded sign-off of both levels
================================

Both levels were run whole with ``--record`` on the layouts of commit 4b0472c, the tile first, since the top's ``levels`` check reads the tile's own run on the same GDS and RTL.
The run was ``make -j2 signoff-top SIGNOFF_FLAGS=--record``, which runs the tile's sign-off before the top's.
It wrote ``runs/signoff.csv``, which later runs are held to within 2%.
These layouts differ from the previous record (commit e62f9fe) by one hold buffer taken off the SRAM's read enable (``top_hold_trim.rst``), by GDS streams without a date stamp, and by the bench's two new parts.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - tile
     - ``SIGNOFF PASS tseq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
     - 22 minutes on 6 threads
   * - top
     - ``SIGNOFF PASS tseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 29 minutes on 8 threads

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - Setup slack (SS)
     - +125.3 ps
     - +68.7 ps (func and twotile)
     - 0
   * - Hold slack (FF)
     - +9.2 ps
     - +10.6 ps
     - 0
   * - Clock skew, port skew
     - 16.8 ps, 6.2 ps
     - 19.6 ps, 7.3 ps
     - port skew 45.5 ps
   * - Clock slew at TT
     - 22.5 ps
     - 22.7 ps
     - 60 ps
   * - IR drop, worst net
     - 0.40%
     - 1.07%
     - 0.8% and 1.6%
   * - Power at TT on test=workload
     - 6.77 mW
     - 71.0 mW (tiles at their own run's power, SRAM with its 2.5 mW)
     -
   * - Cell area, die area
     - 3,054 um2, 5,004 um2 (goal at most 5,005)
     - 2,723 um2 of its own, 58,948 um2 (goal at most 58,950)
     -

The per-check lines are in ``excerpts/tseq_tile_signoff.txt`` and ``excerpts/tseq_top_signoff.txt``, and the project's own checks on the same layouts in ``excerpts/checks.txt``.
The top's power includes the SRAM from its typical-only Liberty and the specification's 2.5 mW, so that part is an estimate.
What was not checked: the DRC deck ran on a sample of windows (36 of 64 in the tile, 123 of 612 at the top), as the command does for dies of this size.
