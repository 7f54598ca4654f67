Power with glitches: release 1.4's top
======================================

The runs of ``power_glitch.rst`` (full load, idle and two-tile at TT, each with and without the final
layouts' cell and wire delays) on release 1.4's levels, the 1.25 GHz grade's tile and late change 3's
top (``tseq_top_eco3``), with release 1.4's bench. Release 1.4's record left this check open.

It was run as ``make check-power-glitch SHIPPED_TOP=tseq_top_eco3 CHECKS=build/checks_glitch_eco3`` at
commit 6fc6c63, on the development databases whose GDS equal release 1.4's checksums
(``eco/release-1.4.sha256``, held by the release GDS check on this machine). It took 20 min 52 s with
three threads for the delay session and one for each simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Without delays
     - With delays
     - Change
   * - Full load (``workload``)
     - 79.77 mW
     - 86.52 mW
     - +8.5%
   * - Idle
     - 9.64 mW, 12.1%
     - 9.64 mW, 11.1%
     - +0.0%
   * - Two-tile
     - 22.77 mW, 28.5%
     - 24.48 mW, 28.3%
     - +7.5%
   * - Limits of the ratios
     - idle 15%, two-tile 35%
     - the same
     -

The verdict was ``PASS power_glitch: idle 11.1% with delays (12.1% without), twotile 28.3% with
delays (28.5% without) of full load 86.52 mW (79.77 mW)``.
Release 1.3's top gave 84.88 mW with delays on release 1.3's bench (``power_glitch_eco2.rst``). The
full-load run of release 1.4's bench is longer and busier, as its figure without delays shows
(79.77 against 78.95 mW), and its glitch share grew from +7.5% to +8.5%.

Annotation: 165,164 of 165,164 cells and 680,211 of 680,216 wires, the five left out being the port
wires below the simulation's 1 ps precision that the check lists; the clock arrival added to the
inputs was ``clk`` 282.0 ps and ``hclk`` 52.9 ps. The simulator reported timing-check violations on
one instance in each run with delays (2 at full load, 6 idle, 4 two-tile): each is a setup check
missed by 11 ps on the first stage of ``u_regs.u_request_sync``, the synchronizer of the bus side's
request into the core clock's domain, where a miss is expected. Every run passed against the model.
