Power with glitches: the derivative's top
=========================================

The runs of ``power_glitch.rst`` (full load, idle and two-tile at TT, each with and without the final layouts' cell and wire delays) on release 2.0's levels, the 1.25 GHz grade's tile and the derivative ``tseq_top_q256``, with the derivative's bench.

It was run as ``make check-power-glitch`` (the derivative is the shipped top) on the build of the clean-clone CI run of commit 9eeebf5, whose derivative GDS is the release 2.0 run's (sha256 dc2f0f4a...), and took 1,432 s with three threads for the delay session and one for each simulation, beside a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Without delays
     - With delays
   * - Full load (``workload``)
     - 80.72 mW
     - 87.82 mW (+8.8%)
   * - Idle, of full load
     - 12.6%
     - 11.6%
   * - Two-tile, of full load
     - 29.3%
     - 29.3%
   * - Limits of the ratios
     - idle 15%, two-tile 35%
     - the same

The verdict was ``PASS power_glitch: idle 11.6% with delays (12.6% without), twotile 29.3% with delays (29.3% without) of full load 87.82 mW (80.72 mW)``.
Release 1.4's top gave 86.52 mW with delays and 79.77 mW without (``power_glitch_eco3.rst``); the derivative's own cells add the four record slots and the second bank's control.
Only the verdict line of this run was read; the annotation counts and timing-check lines of its log were not copied here before the build was left.
