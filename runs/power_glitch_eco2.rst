Power with glitches: release 1.3's top
======================================

The runs of ``power_glitch.rst`` (full load, idle and two-tile at TT, each with and without the final
layouts' cell and wire delays) on release 1.3's levels, the 1.25 GHz grade's tile and late change 2's
top (``tseq_top_eco2``). This was the one own check that release 1.3's record left out.

It was run as ``make check-power-glitch SHIPPED_TOP=tseq_top_eco2`` at commit 8672ee4, with the script
of commit 69c0b15, on the development databases whose GDS equal release 1.3's checksums
(``eco/release-1.3.sha256``). It took 23 min 41 s with three threads for the delay session and one
for each simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Without delays
     - With delays
     - Change
   * - Full load (``workload``)
     - 78.95 mW
     - 84.88 mW
     - +7.5%
   * - Idle
     - 9.65 mW, 12.2%
     - 9.65 mW, 11.4%
     - +0.0%
   * - Two-tile
     - 22.92 mW, 29.0%
     - 24.51 mW, 28.9%
     - +7.0%
   * - Limits of the ratios
     - idle 15%, two-tile 35%
     - the same
     -

The verdict was ``PASS power_glitch: idle 11.4% with delays (12.2% without), twotile 28.9% with
delays (29.0% without) of full load 84.88 mW (78.95 mW)``.
Release 1.2's top gave 84.92 mW with delays, idle 11.6% and two-tile 28.9% (``power_glitch_g125.rst``),
so the spare cells and late change 2 moved the full load by less than 0.1%.

Annotation: 165,164 of 165,164 cells and 680,211 of 680,216 wires, the five left out being the port
wires below the simulation's 1 ps precision that the check lists (``xtr_state[3:0]``, 0.098 to
0.405 ps, and ``xtr_trig``, 0.414 ps); 1,103 inputs with the clock arrival added (``clk`` 282.0 ps,
``hclk`` 52.9 ps). The simulator reported timing-check violations on one instance in each run with
delays (2 at full load, 6 idle, 4 two-tile), read from the runs' violation listings in
``build/checks/power_glitch_runs``: every one is a setup check missed by 11 ps on the first stage of
``u_regs.u_request_sync``, the synchronizer that brings the bus side's request into the core clock's
domain, where a miss is expected. Every run passed against the model.
